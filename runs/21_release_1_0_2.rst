Run 21: release 1.0.2, eight detailed passes and hold on the global route
========================================================================

Run 21 is the third release run: ``make signoff NUM_CORES=10`` in a fresh
clone with an empty build folder, of the frozen RTL (commit ``1da3de0``)
with the flow of the commits since release 1.0.1: the three barred cells
and the M5 straps on the M3 grid (run 18), eight detailed passes instead
of two (run 19), and hold repaired on the global route's wires in rounds
(commit ``6b9b9dd``).

How the run went
----------------

It was started on commit ``3badd09`` at 17:45 UTC. The tree stage ended
with hold at FF at -17.7 ps on placement estimates (run 18's tree, at the
same margin: +4.5 ps), after its padded legalization failed
(``DPL-0036``, 75 cells) and the cells were legalized without padding,
and the global route's wires read -29.2 ps at FF. The release of
``3badd09`` would then have repeated release 1.0.1's routed hold miss.
The global route's hold repair of commit ``6b9b9dd`` was tried on run
18's global route beside the run (see below), the run was stopped in its
global-route stage, the clone was brought to ``6b9b9dd`` with ``git
pull``, and ``make signoff NUM_CORES=10`` was started again in the same
clone at 18:51 UTC. It went on from the tree's results: the two commits
differ only in ``flow/lunette_ll/route_repair.tcl`` (an input of the route
stage alone), ``scripts/ir_*`` and ``mk/views.mk`` (the ``IR_MACRO_BASIS``
option of ``make ir``, whose default is the earlier behaviour), a trial
script and the records. So every stage has the inputs of commit
``6b9b9dd``, but the release is two commands, as release 1.0.1 was.

Once the final database was written, ``make own-checks`` and ``make
views``, ``make ir`` and ``make views-check`` were started by hand in the
same clone while sign-off ran, so that their figures would be in before
the session's end; when sign-off had ended, ``make signoff`` was stopped
before its own loop ran the same targets again. So the sign-off figures
come from ``make signoff`` and the rest from those targets, all on the
same final database of commit ``6b9b9dd``.

Hold on the global route: the trial
-----------------------------------

On run 18's global route (``5_1_grt.odb`` of commit ``35fc79f``), in a
scratch session at 4 threads with the flow's libraries and constraints,
hold read -25.9 ps at FF on the global route's wires. A repair at a
margin of 15 ps fixed every endpoint but one within 200 moves, then went
on to its bound of 2% (2,688 buffers) with the worst endpoint stuck at
-7.6 ps: ``wdata_in[16]`` of pool macro 4, whose clock comes 53 ps after
the flop that feeds it, where the repair had put two buffers. Three
``BUFx2`` put there by hand took it from -7.6 to +2.6, +12.2 and +21.7
ps, so the pin is not beyond repair; the repair stalls. The loop that the stage now runs (a bounded round, then a buffer
by hand at each endpoint below zero, then again) put 1,076 buffers and one by hand in its first round and
1,007 in its second, which ended by itself::

    GRT fast: setup WNS 197.5 TNS 0.0 hold WNS -25.9 TNS -490.0
    round 1: repair stopped: RSZ-0060, 96 s
    round 1 (1 by hand) fast: setup WNS 197.5 TNS 0.0 hold WNS 2.6 TNS 0.0
    round 2: repair ended, 301 s
    end slow: setup WNS -125.0 TNS -123738.7 hold WNS 20.6 TNS 0.0
    end fast: setup WNS 197.5 TNS 0.0 hold WNS 10.0 TNS 0.0

Setup at SS stayed at -125.0 ps.

Global route and its repair
---------------------------

No overflow (M2 64.47%, M3 61.66%, M4 49.76%, total 41.34%, 1,621,862
um). The stage's repair::

    Before global-route repair, corner slow: setup WNS -152.2 ps, hold WNS 3.6 ps
    Before global-route repair, corner fast: setup WNS 219.2 ps, hold WNS -29.2 ps
    Before global-route repair: 134 slew and 3 capacitance violations
    [INFO RSZ-0038] Inserted 107 buffers in 77 nets.
    [INFO RSZ-0032] Inserted 1079 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Hold round 1: repair stopped at its buffer bound, 13 buffers by hand
    [INFO RSZ-0032] Inserted 747 hold buffers.
    Hold round 2: repair ended, 0 buffers by hand
    After global-route repair, corner slow: setup WNS -154.0 ps, hold WNS 13.3 ps
    After global-route repair, corner fast: setup WNS 219.2 ps, hold WNS 7.0 ps
    After global-route repair: 7 slew and 0 capacitance violations
    Vt mix: 136629 cells, LVT 95.6%, SLVT 4.4%, RVT 0.0%

The 13 by hand were at ``D`` pins of ``u_tx_credit.checked_flit``
(-8.8 to -0.3 ps). Hold at FF ends at +7.0 ps after legalization and the
incremental global route, 3 ps under the margin; setup at SS lost 1.8 ps.

Detailed route
--------------

Eight passes at 10 threads, by the router's lines (``DRT-0199``,
``DRT-0267``); run 19's figures on run 18's global route beside them:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
     - Run 19
   * - 1
     - 61,696
     - 43.2
     - 60,553 in 42.8
   * - 2
     - 12,038
     - 64.4
     - 11,521 in 66.0
   * - 3
     - 10,073
     - 55.0
     - 9,581 in 53.8
   * - 4
     - 424
     - 33.2
     - 421 in 32.9
   * - 5
     - 37
     - 6.7
     - 38 in 5.9
   * - 6
     - 16
     - 1.6
     - 17 in 7.6
   * - 7
     - 16
     - 1.4
     - 16 in 4.6
   * - 8
     - 15
     - 5.0
     - 16 in 4.4

The router took 3:30:38 and the stage 3:32:38, with a peak of 47,813 MB
by the router's count and 48,960,512 KB resident by the stage's
(``Peak memory``); the machine's 48 GB were full and 6 GB were in swap
after pass 2. The
route of 2,000 more hold buffers than run 19's converged the same way.

All 15 violations left are M5 rectangle-only markers on the two nets
that carry the tree's trunk rule of double width and spacing on M5 to M7
(``Trunk nets with double width and spacing: link_clk, net38967`` in the
tree stage's log): three on ``link_clk`` at its pin (2.39 to 2.44, 0.29
to 0.34 um) and twelve on ``net38967`` at five places between (83.9,
46.7) and (107.2, 54.2) um. Run 19's nine markers of this kind were on
the same two nets. So the rest of the route's misses come from the wide
rule on M5, which the router cannot draw there as plain rectangles; the
trunk rule on M6 and M7 only is the fix that this points to, untried.

Routed timing
-------------

The ECO stage's extraction of the routed wires, before its swaps::

    Routed, corner slow: setup WNS -198.9 ps, TNS -117974.2 ps, hold WNS 6.5 ps, TNS 0.0 ps
    Routed, corner fast: setup WNS 224.6 ps, TNS 0.0 ps, hold WNS -3.5 ps, TNS -39.5 ps

Hold at FF is -3.5 ps against release 1.0.1's -9.5 ps, and hold at SS
passes; setup at SS is 71.4 ps worse than release 1.0.1's -127.5 ps. The
tree stage had ended at -102.1 ps (run 17: -54.2 ps) and the global route
at -154.0 ps.

The threshold swaps of the ECO::

    [INFO RSZ-0051] Resized 3180 instances: 0 up, 0 up match, 0 down, 3180 VT
    After the swaps (routed parasitics), corner slow: setup WNS -8.2 ps, TNS -175.6 ps, hold WNS 6.6 ps, TNS 0.0 ps
    After the swaps (routed parasitics), corner fast: setup WNS 224.6 ps, TNS 0.0 ps, hold WNS -3.5 ps, TNS -39.4 ps

recover 190.7 ps: setup at SS ends at -8.2 ps (release 1.0.1: -27.3 ps
after 3,534 swaps), with no wire changed. The SLVT share after the swaps
is given by ``make slvt`` below.

Whole sign-off run
------------------

``signoff run signoff/lunette_ll.toml -j 10 --record`` on the final
database, 58 minutes (3,489 s to its last group, routing)::

    SIGNOFF FAIL lunette_ll (not signed off): 21 passed; failed: lvs, clocks; open: routing, drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- lvs: 7 of 8 items; the one that failed is the pending row for shorts,
  under which nothing fails any more (``nothing fails under the pending
  row lunette_ll:lvs:shorts: remove the row``). The row was taken out
  after the run.
- clocks: clock pins' slew at TT in both modes, 30 of 16,977 pins over
  60 ps, worst 103.35 ps at ``u_tx_credit.checked_flit[277]$_DFF_P_/CLK``
  (release 1.0.1 passed). A pending row was added after the run.
- routing: ``Rect_Only/M5`` 15 (``link_clk`` at its pin, ``net38967``),
  ``Lef58EolKeepOut/M4`` 1 and ``Metal_Spacing/M4`` 1, both between VDD
  and ``_015143_`` at (132.204, 110.955) um.
- drc: ``M5.AUX.3`` ('M5 may not bend') 4 and ``M5.W.3`` ('M5 horizontal
  width may not be an even integer multiple of its minimum width') 2, at
  (102.8, 54.2) and (107.1, 54.2) um on ``net38967``, in the 87 of 435
  windows that the deck ran on.
- slack: setup -8.2 ps at SS (51 of 34,889 endpoints, TNS -0.1756 ns;
  ``u_rx_steer.g_queue[9].u_queue.read_bank[1]`` to
  ``u_rx_steer.u_output.g_slot[3].flit_q[34]``); hold -3.5 ps at FF in
  both modes (25 endpoints, ``u_rx_check.remote_vna_value[5]`` to the
  scan input of ``u_rx_check.held_payload[39]``).
- electrical: slew, 30 pins over 0.32 ns at SS (worst 0.4872 ns at
  ``_107431_/A``), 25 at TT and 114 at FF (worst 0.3436 ns at the scan
  enable of ``u_rx_steer.g_queue[9]`` rows); capacitance passes.

Passed: size, structure, placement, design, grid, bench, equiv (200 of
52,794 compare points rest on 20,000 random cycles), coverage, crossings,
gatesim (24 of 24), parasitics, power (146.2 mW at the workload, an
estimate), corners, macros, mutants (the same survivor, the inverted
clock into one queue row's gate), ir (1.84% VDD and 1.76% VSS at the
workload against 2.4%), rtl, exceptions, constrained, sdc and goals. The
figures are in ``runs/signoff.csv``.

Own checks
----------

``make own-checks`` in the same clone, beside the sign-off run: scan
shift passes on 32 of 32 chains (16,977 flops), the four-state reset
check passes (no unknown control output in 532 link cycles), the SLVT
share is 7.0% of 131,252 instances, the floorplan targets pass
(utilization 60.3% from a start of 54%), and ``make clock-skew`` fails::

    corner clock       pins    min ps   mean ps    max ps   skew ps
    slow   link_clk   16420     317.0     363.8     409.9      92.9
    slow   fab_clk      572     225.7     244.6     254.9      29.2
    fast   link_clk   16420     226.8     264.9     319.4      92.6
    fast   fab_clk      572     152.3     164.8     171.1      18.8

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
     - 6:11
     - 0.7
   * - floorplan (with the grid)
     - 10
     - 2:42
     - 2.4
   * - global placement (beside run 20's trial)
     - 10
     - 11:12
     - 2.4
   * - placement repair
     - 10
     - 6:54
     - 1.5
   * - detailed placement
     - 10
     - 4:02
     - 3.3
   * - clock tree, scan order and repair
     - 10
     - 26:00
     - 3.7
   * - global route and its repair (after the pull)
     - 10
     - 26:17
     - 5.5
   * - detailed route, eight passes
     - 10
     - 3:32:38
     - 49.0 (the machine's 48 GB full, 6 GB of swap)
   * - sign-off
     - 10
     - 58
     -

Peak memory is the stage's own ``Peak memory`` line in KB, given here in
GB of 10^6 KB. From the first start to the end of sign-off the run took
6 hours 28 minutes of wall time, of which about 15 minutes were the
stopped global-route stage and the pull.

Scaled drop and views
---------------------

``make ir`` at 1.25 times the workload's power (182.7 mW, an estimate
that rests on the SRAM figure): worst 15.27 mV (2.18%) on VDD at
``clkbuf_sram_5`` (91.2, 87.2) um and 14.12 mV (2.02%) on VSS at pool
macro 1 (83.7, 72.0) um, against 3% (``runs/ir_run21.tsv``; run 17: 2.16%
and 2.65%).

``make views`` wrote every view from the final database; the pin list is
byte for byte release 1.0.1's, so ``doc/pin_order.rst`` is unchanged.

``make views-check`` read the abstract back under a top (1,403 pins
joined) and linked the netlist (131,252 instances), and compared 8,280
port slacks of the four timing models with the block's: 9 differ by more
than 10 ps, the two reset inputs' setup in every corner and mode (101.6
to 355.1 ps, which Liberty cannot carry, see the integration notes) and
output hold at ``ahb_hreadyout`` in ``shift`` at SS (10.65 ps).
``make views-check-selftest`` was not run on these views.
