Run 05: first complete placement
================================

Run 05 took the full RTL through detailed placement with every flow check
passing. It synthesized to 112,195 cells (19,961 um\ :sup:`2` with the
macros), and the floorplan step removed one clock gate with a constant
enable, swapped 16,676 flops and sized the die at 286.20 x 143.10 um for
54.4%. Global placement took 825 s and stopped at an overflow of 0.195.
The stitch made 31 chains of 519 or 520 flops on ``link_clk`` and one of
572 on ``fab_clk``, and kept 30 synchronizer pairs together. Repair after
placement took the slow corner from -145 ps on 1,269 endpoints to +0.08 ps
on placement parasitics, with 0.8% SLVT::

       0* | ... | -145.010 |   -32105.8 |   -31702.5 |   1269
    final | ... |    0.078 |   -12840.0 |        0.0 |      0
    Corner slow: setup WNS -4.4 ps, TNS -15.0 ps, hold WNS -4.1 ps
    Corner fast: setup WNS 178.0 ps, TNS 0.0 ps, hold WNS -8.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed placement
   * - Instances
     - 118,452
   * - Design area
     - 21,920 um\ :sup:`2` (56% of the core)
   * - Slow setup WNS, TNS
     - -4.4 ps, -15.0 ps
   * - Fast setup WNS
     - +178.0 ps
   * - Hold WNS (ideal clocks, before hold repair)
     - -4.1 ps slow, -8.4 ps fast
   * - SLVT share
     - 0.8%

The worst setup paths all lie in receive steering. The longest runs from
``u_rx_steer.u_staging.head_tag[10]`` through 24 cells into the output
stage's ``u_rx_steer.u_output.g_slot[1].flit_q[8]`` (-4.4 ps). The next
groups are ``u_rx_steer.u_staging.class_count`` into
``u_rx_steer.u_pool.stage_bits``, ``u_rx_steer.u_pool.free_any`` into
``u_rx_steer.u_output.planned_count`` and the queue read banks, and
``u_rx_steer.ready_early`` into ``u_rx_steer.u_pool.head``.

In this run the flow still timed the raw ``link_rst_n`` through the reset
bypass with ``scan_mode`` free, which put three ``class_wait`` endpoints
at -1.1 ps in the path-delay group. The flow now holds ``scan_mode`` at 0,
as functional sign-off does. Timing the same database with that change
gave the same worst path and slack.

Not checked in this run: the clock tree, routing, and anything that needs
extracted parasitics. Hold is repaired only once the tree exists.
