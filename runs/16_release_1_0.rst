Run 16: release 1.0, built from a clean checkout
=================================================

Run 16 is the release run: the frozen RTL (commit ``1da3de0``) built by
``make signoff NUM_CORES=10 SIGNOFF_ARGS="-j 14 --record"`` in a fresh
clone with an empty build folder, on commit ``fd390c8``. Against run 15
it adds the reset synchronizers beside their pins after global placement
(commit ``4f2b153``), the scan order's own buffer for each moved
``scan_out`` port (commit ``aaf92be``) and the ECO's net renaming (commit
``419486c``), all untried in the flow before this run.

The run did not reach the end in one command. The ECO stage of
``fd390c8`` repaired the routed design and then routed the changed nets
in a second process, which routed every net again (below); it was
stopped. The ECO was rewritten to swap thresholds only (commit
``b2087be``), and its first run crashed the global router (commit
``61d4396`` fixes it). The clone was brought to each of those commits
with ``git pull``, and ``make signoff`` went on from the routed database
each time: synthesis to detailed routing are ``fd390c8``'s, the ECO,
the finishing steps, sign-off, the own checks and the views ``093efd9``'s
(the third ECO, after a second whose database had lost wires, below).
Commit ``b2087be`` also took two dead variables out of
``flow/route.mk``, an input of the route stage, so the route results
were dated after the tree's and the route stage's stamp recorded again
by hand, after a restart had begun global routing again and was stopped
within a minute (the routing arguments are unchanged).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Peak memory, GB
   * - synthesis
     - 1
     - 5:45
     - 0.7
   * - floorplan (with the grid)
     - 10
     - 2:32
     - 2.4
   * - global placement
     - 10
     - 14:08
     - 2.4
   * - placement repair
     - 10
     - 8:51
     - 1.5
   * - detailed placement
     - 10
     - 4:06
     - 3.2
   * - clock tree, scan order and repair
     - 10
     - 16:08
     - 3.6
   * - global route
     - 10
     - 6:20
     - 3.9
   * - detailed route, two passes
     - 10
     - 1:54:49
     - 49.0 (with swap)

Placement and tree
------------------

Global placement gives the same positions as runs 13 to 15. The reset
synchronizers then move beside their pins (``flow/lunette_ll/place_sync.tcl``)::

    Reset synchronizer of link_rst_n: u_link_reset.rst_n_meta$_DFF_P_ from (267.1, 5.7) to (2.9, 2.4), 2 um from the pin
    Reset synchronizer of fab_rst_n: u_fab_reset.rst_n_meta$_DFF_P_ from (285.7, 119.0) to (285.1, 141.8), 5 um from the pin

The tree stage's scan order::

    Scan order by clock leaf: 12451 steps between leaves before, 3538 after; 2 repeaters between flops taken out; 32 scan outputs on buffers of their own

and on placement parasitics, against run 15:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before repair, ps
     - Hold WNS before repair, ps
     - Setup WNS after, ps
     - Setup TNS after, ns
     - Hold WNS after, ps
   * - SS
     - -203.2 (run 15: -138.0)
     - -53.2
     - -29.3 (run 15: -110.7)
     - -1.7 (run 15: -12.0)
     - +15.1
   * - FF
     - +33.0
     - -67.7
     - +116.7
     - 0.0
     - +4.8

with 7,457 hold buffers, 133,226 cells and SLVT 3.9%. The synchronizer
beside its pin took the worst setup endpoint of runs 14 and 15 away.

Global route: no overflow, 1,559,983 um (run 15: 1,616,755)::

    M2  63.16%   M3  59.71%   M4  48.08%   Total 39.74% (run 15: 41.22%), overflow 0

(The stage's log was overwritten by the stopped restart; these lines
were read from it before.)

Detailed route
--------------

``scripts/route_passes.py`` on the stage's log::

    pass  violations  minutes  peak GB (router)
    0     62,066      42.6     45.7
    1     13,413      67.0     46.7

against 63,402 and 14,573 in run 15. The second pass left, by type and
layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    365      0    254      0     22      0     14      0
    EOL                  0    915      0    226      0    230      0     29      0      2      0      0
    Metal Spacing      418    307      0   1683      0    412      0    109      0     18      0      1
    Recheck             20    457      0    282      0     36      0      1      0      0      0      0
    Rect Only            0      0      0      0      0      0      0     17      0      0      0      0
    Short                0    587     21    386      5    356      1     26      0      2      0      2
    eolKeepOut           0   4176      0    768      0   1135      0    123      0      6      0      0

The routed ECO: a second router routes everything
-------------------------------------------------

The ECO of commit ``fd390c8`` read, on the extracted routed wires::

    Routed, corner slow: setup WNS -86.4 ps, TNS -60835.9 ps, hold WNS 2.5 ps, TNS 0.0 ps
    Routed, corner fast: setup WNS 152.5 ps, TNS 0.0 ps, hold WNS -19.2 ps, TNS -256.3 ps

Its repair then buffered 104 nets for slew (116 buffers, 17 resized
cells), took setup to -20.8 ps at SS (3,398 resized cells, 3,280 of them
to SLVT, 2 clones; 36 endpoints left) and put 316 hold buffers in, and
wrote the database with the wires of 8,587 nets taken off. The second
process, ``eco_route.tcl``, read it with no timing data and started the
router, which did not take the routed wires as its own: its region query
had the sizes of an unrouted design, track assignment placed 1.2 million
wires, as in a full route, and at 30% of the pass it counted 2,207,611
violations, at 45 GB resident and 11 GB of swap after 33 minutes. It was
stopped. The trial on a small design (``gcd``) that had passed this
process had not shown it, because a full route of that design from the
same guides gives the same wires again.

So on this design any ECO that adds or resizes a cell costs a full
detailed route, and the ECO now swaps thresholds only, which leaves
every outline, pin and wire as it is (commit ``b2087be``).

The threshold swap (commit ``61d4396``; its first run, of ``b2087be``,
crashed the global router at the first swap, without the router's
incremental mode) gave::

    Resized 3477 instances: 0 up, 0 up match, 0 down, 3477 VT
    ECO: 3477 cells swapped to a faster threshold, no wire changed
    After the ECO (routed parasitics), corner slow: setup WNS -9.4 ps, TNS -114.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
    After the ECO (routed parasitics), corner fast: setup WNS 152.5 ps, TNS 0.0 ps, hold WNS -19.2 ps, TNS -256.0 ps

Setup at SS goes from -86.4 ps (3,261 endpoints) to -9.4 ps (31
endpoints, worst ``u_rx_steer.u_pool.stage_bits[96]``) with no wire
changed; hold at FF stays at -19.2 ps, since hold needs buffers.

The database that this ECO wrote had lost the wires of the swapped
cells' nets: 8,063 signal nets had no wire in ``eco/5_route.odb`` and in
the final database, against none in the routed database (a count of
nets with two or more pins and no wire). The global router's incremental
mode, which the swaps needed to run at all, took them off. Sign-off on
that GDS was stopped after its timing groups, with ``parasitics``
failed on those 8,063 nets, LVS failed and hold at -45.7 ps at SS on the
nets without parasitics; its figures are not used. The ECO now chooses
the swaps in one process and makes them in a second one that reads the
routed database alone, with neither timing nor the global router
(``flow/lunette_ll/eco_apply.tcl``, commit ``093efd9``), and stops if any
net has fewer wires after the swaps than before. On a list of five
swaps it kept every wire, and on a list whose cell name was wrong it
stopped.

The third ECO (commit ``093efd9``) chose the same 3,477 swaps, and its
second process made them on the routed database::

    ECO: 3477 cells swapped to a faster threshold; nets without wires: 0 before and after

Whole sign-off run
------------------

``signoff run signoff/lunette_ll.toml -j 14 --record`` on the final
database, 32 minutes::

    SIGNOFF FAIL lunette_ll (not signed off): 21 passed; failed: lvs, clocks, electrical; open: routing, drc, slack

Passed: size, placement, structure, design, grid, bench, coverage,
crossings, equiv (against the synthesised netlist and, in ``rtl``, the
RTL; 203 of 52,794 compare points rest on 20,000 random cycles), mutants
(29 of 30 and 20 of 20; the survivor is the inverted clock into one queue
row's gate), macros, parasitics, corners, gatesim (24 of 24), power
(144.6 mW at the workload, an estimate), ir (1.85% VDD and 1.98% VSS at
the workload against 2.4%), rtl, exceptions, constrained, sdc and goals.
The figures are in ``runs/signoff.csv``.

- slack: setup -9.4 ps at SS (32 endpoints, TNS -0.11 ns; worst
  ``u_rx_steer.u_staging.class_count[12]`` to
  ``u_rx_steer.u_pool.stage_bits[96]``); hold -1.0 ps at SS (1
  endpoint), -10.1 ps at TT (5) and -19.2 ps at FF (67 endpoints, worst
  ``u_rx_steer.u_output.g_slot[3].flit_q[36]`` into the scan input of
  ``u_rx_steer.u_pool.stage_bits[123]``), in both modes.
- electrical: 1,152 pins over slew at SS (1,968 at FF), worst 0.85 ns at
  ``scan_out_buffer_scan_out_10/A``: the scan order's port buffers stand
  at the ports on the east edge, and the wire from the chain's last flop
  to the buffer is long; 3 flop outputs over capacitance (worst 62.8 fF
  against 46.1 fF). The ``scan_out`` port-buffer rule, which failed in
  run 15, passes, and its pending row is removed.
- clocks: 9 of 16,977 clock pins over 60 ps of slew at TT (worst
  66.3 ps), and the port skew of ``link_clk`` at TT 47.4 ps and at FF
  50.9 ps against 47.05 ps, at ``u_tx_assemble.assembled_flit``.
- lvs: 619 shorts (run 15: 667); the GDS now carries every wire of the
  database, and the pending row for missing wires is removed.
- routing and drc: the open route.

Own checks (``make own-checks``): scan shift passes on 32 of 32 chains
(16,977 flops), the four-state reset check passes (no unknown control
output in 532 link cycles), the SLVT share is 6.8% of 127,849 instances,
and the floorplan targets pass (utilization 59.7% from a start of 54%);
``make clock-skew`` fails::

    corner clock       pins    min ps   mean ps    max ps   skew ps
    slow   link_clk   16420     317.8     359.6     410.3      92.5
    slow   fab_clk      572     252.2     273.2     287.3      35.1
    fast   link_clk   16420     222.1     256.9     314.2      92.2
    fast   fab_clk      572     170.2     186.9     201.6      31.4

Scaled drop and views
---------------------

``make ir`` at 1.25 times the workload's power (180.8 mW, an estimate
that rests on the SRAM figure): worst 14.94 mV (2.13%) on VDD at
``clkbuf_sram_5`` (91.2, 87.2) um and 16.10 mV (2.30%) on VSS at
(76.2, 67.0) um, against 3% (``runs/ir_run16.tsv``; run 15: 2.32% and
2.35%).

``make views`` wrote every view from the final database. ``make
views-check`` (read-back of commit ``acd9c78``, run after ``make
signoff`` in the same clone) read the abstract and the netlist back and
compared 8,284 port slacks of the four timing models with the block's:
13 differ by more than 10 ps, the two reset inputs' setup in every corner
and mode (93 to 416 ps, which Liberty cannot carry, see the integration
notes) and output hold at ``scan_out[24]``, ``scan_out[27]`` and
``ahb_hreadyout`` (10.1 to 12.8 ps). Run 15's views had 1,993 over the
tolerance before the read-back's fix and 114 after it. ``make
views-check-selftest`` was not run on these views. ``make pin-table``
on them gives the same pin order as before (``doc/pin_order.rst``, only
its source line changes).

``make signoff`` (the last of its runs, from the ECO on) took 1:10:25 and
ended ``make signoff: FAIL: signoff own-checks``: sign-off failed and
``make clock-skew`` failed; the views and the scaled drop passed. The
whole release, counted stage by stage, took about 4 hours 15 minutes of machine
time without the stopped ECO attempts: synthesis to global route 58
minutes, detailed route 1:55, the ECO 10 minutes, the finishing steps 8,
sign-off 32, the own checks, views and scaled drop 33.
