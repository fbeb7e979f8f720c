Run 27: the same RTL again, with the failed legalization's moves undone
======================================================================

Run 27 lays out the RTL of commit ``f94eaf9`` again, from an empty build
folder (the machine and its build folder were new), in the clone
``/work/integ``. It started with ``make cts NUM_CORES=14`` at 23:46 UTC
on the flow of commit ``3cce20e``, which calls the global route's hold
step on the short branch of the hold path (``lunette_hold_branches``) in
the tree stage too, ahead of the flow's hold repair.

Synthesis and placement
-----------------------

Synthesis gave the same netlist as run 26: 20,675 um2. On this machine
synthesis and floorplan took 10 minutes, global placement 12 minutes
(run 26: 22), placement repair 11 minutes and detailed placement 4.
Placement repair started from 1,058 endpoints under setup (as in run
26), and detailed placement ended at -3.6 ps of setup at SS and -6.1 ps
of hold at FF (ideal clocks). ``make early`` on its ``3_3_place_gp.odb`` passed
lock, placement, exceptions, constrained and sdc
(``SIGNOFF PARTIAL``, 5 passed, the rest not run, as ``--early``
intends).

Tree stage, first attempt
-------------------------

The tree stage took 22 minutes at 14 threads::

    Before repair, corner slow: setup WNS -213.3 ps, hold WNS -65.6 ps
    Before repair, corner fast: setup WNS 26.0 ps, hold WNS -68.9 ps
    setup repair: 3,754 endpoints, -29.6 ps after it
    Hold branches, round 1: 2895 endpoints under 5.0 ps at FF, 838 with setup at SS under 250.0 ps, 766 branch pins, 2091 buffers
    Hold branches, round 2: ... 943 buffers
    Hold branches, round 3: ... 428 buffers
    Hold branches, round 4: ... 288 buffers
    Inserted 4794 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.   (210 cells, padded)
    After repair, corner slow: setup WNS -146.7 ps, TNS -9689.9 ps, hold WNS 9.8 ps
    After repair, corner fast: setup WNS 103.8 ps, TNS 0.0 ps, hold WNS 1.5 ps

The worst setup paths at SS, written after the setup repair and after
the hold repair (``4_tree_setup_after_*_repair.rpt``), stood at -29.6
and -28.6 ps: with the short-branch step, the 8,544 hold buffers cost
no setup. The loss came after them. The padded legalization failed on
210 cells next to the protocol-layer transmit pins (the credit check's
``input_flit`` registers, their input buffers and hold buffers), and the
cells that it had placed before it stopped stayed where it put them; the
unpadded pass after it moved no cell more than 18.4 um. Between the
tree stage's database before repair (``4_1_cts_tree.odb``) and its final
one, 835 cells had moved more than 5 um and 232 more than 20 um. The
worst path at SS (-156.3 ps with the stage's SDC read again) ran from
``u_link_ctrl.init_tx[3]`` to ``u_tx_assemble.assembled_flit[56]``
through two placement buffers that had moved 33.8 um (``place31945``)
and 53.7 um (``place30338``, fanout 7).

Commit ``00e300d`` records every placed cell before the padded attempt
and undoes its moves and flips when it fails
(``flow/lunette_ll/clock_legalize.tcl``), for the tree stage and for the
global route's repair. A stand-in for ``detailed_placement`` that moves
50 hold buffers, flips one and fails left no cell moved or flipped on
the tree stage's database; with the undo cut short after one cell, 97.
The same commit has the stage stamps date the results of a stage whose
inputs changed, and of the later ones, before every source, so that
the flow's make, which does not follow hook scripts, runs them again.

Tree stage
----------

With commit ``00e300d``, ``make cts`` found synthesis, floorplan and
placement unchanged and ran the tree stage again (23 minutes)::

    Tree stage: legalization with padding failed: DPL-0036
    Tree stage: the failed attempt's moves of 11751 cells undone
    max displacement           28.0 u
    Tree stage: legalized without padding
    After repair, corner slow: setup WNS -28.7 ps, TNS -3230.2 ps, hold WNS 9.8 ps
    After repair, corner fast: setup WNS 104.0 ps, TNS 0.0 ps, hold WNS 4.6 ps
    Vt mix: 137251 cells, LVT 95.1%, SLVT 4.9%, RVT 0.0%

Run 25 ended the same stage at -35.2 ps (TNS -6,705.4 ps) and +3.6 ps.
The stage's skew report at SS reads a link_clk setup skew of 218.9 ps
(source latency 405.9 ps at ``u_link_reset.rst_n_sync``, target 204.7 ps
at the configuration clock gate).

Global route, first attempt
---------------------------

``make route NUM_CORES=14 ROUTE_UNTIL=0`` from 01:43 UTC. The global
route needed extra iterations; the stage's repair read -69.9 ps at SS
and -18.5 ps at FF before it (run 25: -139.0 ps and -14.2 ps), with 183
slew and 5 capacitance violations, and added 472 slew buffers, 1,861
hold buffers on short branches in four rounds and three hold rounds.
Its legalization then stopped the stage (DPL-0036): after the padded
attempt's moves were undone, the unpadded attempt found no place for
``u_tx_assemble.control_wait[3]`` within the legalizer's default reach
of 27 um. That flop stands in the north-east corner of the core, whose
last 10 x 5 um of rows were 95% full after the tree stage (87% over
40 x 20 um). Commit ``d6a6124`` places the cells that the unpadded
attempt leaves with a reach of 60 um.

Global route
------------

With commit ``d6a6124``, ``make route NUM_CORES=14 ROUTE_UNTIL=0`` from
03:15 UTC found the stages up to the tree unchanged and ran the global
route again (81 minutes). The route needed three extra iterations and
left no overflow; the stage's repair
(``flow/lunette_ll/route_repair.tcl``)::

    Before global-route repair, corner slow: setup WNS -69.9 ps, hold WNS -10.0 ps
    Before global-route repair, corner fast: setup WNS 228.4 ps, hold WNS -18.5 ps
    Before global-route repair: 183 slew and 5 capacitance violations
    [INFO RSZ-0038] Inserted 472 buffers in 318 nets.
    Hold branches: 1861 buffers on the short branches of hold paths (four rounds: 1280, 420, 131, 30)
    Hold round 1: repair stopped at its buffer bound, 2 buffers by hand    (1,117 buffers)
    Hold round 2: repair stopped at its buffer bound, 0 buffers by hand    (1,126 buffers)
    Hold round 3: repair ended, 0 buffers by hand                          (918 buffers, 12.0 ps at FF)
    Global-route repair: legalization with padding failed: DPL-0036
    Global-route repair: the failed attempt's moves of 14407 cells undone
    Global-route repair: unpadded legalization failed: DPL-0036
    max displacement           34.2 u    (total 81.6 u)
    Global-route repair: legalized with a reach of 60 um
    After global-route repair, corner slow: setup WNS -85.6 ps, hold WNS 27.9 ps
    After global-route repair, corner fast: setup WNS 228.4 ps, hold WNS 4.9 ps
    After global-route repair: 0 slew and 0 capacitance violations
    Vt mix: 142747 cells, LVT 95.3%, SLVT 4.7%, RVT 0.0%

Run 25 read -139.0 ps before its repair and -61.8 ps and +7.2 ps after
it, with 139,066 cells. The hold rounds reached the 12 ps margin at FF,
and legalization of their buffers left +4.9 ps. A timing session on
``5_1_grt.odb`` with the global route's parasitics (``report_checks`` at
SS, run beside the detailed route) read -85.6 ps and TNS -25,915.2 ps; all 400 of
the worst endpoints of ``link_clk`` that it listed fail, 283 of them in
the receive steering (pool ``head`` and ``free_rows``, staging entries,
queue read rows), 56 at the lane outputs, 49 in slot assembly and 10 in
the CRC. The worst path runs from ``u_link_ctrl.init_tx[1]``, behind the
configuration clock gate and 33 ps later on the tree than its capture
flop, through 957 ps of logic (a BUFx5 with a fanout of 41, then XOR,
OR3, NOR2, NAND2, AOI21, AO21, XNOR2, NOR2, OR4 and AO22, all LVT) to
``u_tx_assemble.assembled_flit[120]``. Its largest wire delay is
34.5 ps (a wire buffer's 106 ps slew into ``place34400``); the rest is
logic depth on LVT cells, which the ECO's threshold swaps
on the routed database take on, as in runs 21 and 22 (-198.9 to -8.2 ps
and -221.1 to -50.0 ps). Congestion of the first global route
(usage of each layer's resource, no overflow on any)::

    M2  64.61%   M3  61.23%   M4  49.26%   M5  31.47%   M6  31.93%   M7  9.90%

``runs/layout_27_grt.png`` is ``5_1_grt.odb`` drawn by
``scripts/layout_picture.py --mesh`` from its DEF (137,370 cells drawn).

Detailed route
--------------

The same ``make route`` call started the detailed route
(``flow/lunette_ll/detail_route.tcl``) at 04:36 UTC, at 14 threads, to
stop after pass 0 with a checkpoint (``ROUTE_UNTIL=0``).
Pin access took a minute; pass 0 ended with 67,557 violations, 44 minutes
51 seconds after the detailed route started (9 h 44 min of CPU time,
peak 47.8 GB; run 25's first pass: 63,383 in 67.7 minutes on the
machine of that session), most of them M2 end-of-line keep-outs as
before::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      1      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0   1180      0   1441      0    153      0     63      0
    EOL                  0      0   3621      0    779      0    739      0    147      0     20      0      3
    Metal Spacing       46      0   1421      0   1435      0   2450      0   1051      0    133      0     12
    Recheck             34      0   7036      0   4744      0   1788      0    587      0    155      0     21
    Short                0      2   4073    151   2107     55   2337    183   1136     52    370     21     48
    eolKeepOut           0      0  20367      0   2626      0   4117      0    761      0     84      0      6

The step wrote ``route_passes/pass_0.odb`` (250 MB) and its digest file
at 05:23 UTC and stopped, as ``ROUTE_UNTIL=0`` asks. ``make route
NUM_CORES=14 ROUTE_UNTIL=1`` from 05:49 UTC found all five stages up to
the global route unchanged by their stamps and resumed from that
checkpoint: a new router, its pin access, an incremental step over the
checkpoint's wires, and then pass 1 of the schedule.

The new router's pin access took a minute and its track assignment
under a minute. Its incremental step (``drt::step_dr 7 0 8 8 32 16 0.95
3 0``) walked the whole die at about a full pass's pace (20% after 8.5
minutes) and its memory reached 41.7 GB; at 06:01 UTC it stopped the
step and the run::

    [ERROR DRT-1231] Pin u_rx_steer.u_staging.g_entry\[18\].body_q\[63\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_tx_assemble.assembled_flit\[77\]$_DFF_P_/SI does not have access point
    Error: detail_route.tcl, 97 DRT-1231

Both pins belong to nets that pass 0 had routed (``_021260_`` and
``_016555_``); on the gcd design the same resume had run through. The
first route's own pin access had found access points for every pin, so
the new router's pin access, which runs with the checkpoint's wires in
place, is the likely cause; that was not looked into further.
``scripts/checkpoint_unroute.tcl`` (commit ``ba92d08``, a trial, not
part of the build) took the wires of those two nets out of the
checkpoint, keeping their guides, with a copy of the checkpoint kept
outside it, and ``make route NUM_CORES=14 ROUTE_UNTIL=1`` resumed again
from 06:23 UTC. Its incremental step read 30,282
violations at 30% and at 40%, and at 50%, after 18 minutes 57 seconds
and at 46.6 GB, it stopped the same way on two other pins of nets that
pass 0 had routed::

    [ERROR DRT-1231] Pin u_rx_steer.g_queue\[1\].u_queue.g_bank\[3\].g_row\[0\].body_q\[14\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_tx_assemble.vna_total\[8\]$_SDFF_PP0_/D does not have access point
    Error: detail_route.tcl, 97 DRT-1231

Taking the named nets' wires out moves the failure to other pins, so a
resume from a checkpoint does not run through on this design, and each
try costs a whole-die step of 10 to 20 minutes. The checkpoint path
stays in ``detail_route.tcl`` (it ran through on gcd), and run 27
routes all eight passes from its global route in one call, with the
checkpoint folder ``route_passes/`` moved out of the results first,
since ``make route`` otherwise resumes from it.

Detailed route, all eight passes
--------------------------------

In the next session the build folder was still there (the checkout was
laid anew, and a new clone was pointed at the same build folder).
``route_passes/`` was moved out of the results, and ``make route
NUM_CORES=14`` from 14:33 UTC found the stages up to the global route
unchanged by their stamps and routed all eight passes from the global
route in one call, 3 hours 28 minutes of the router (12,600 s, 40 h 26 min
of CPU time, peak 47.9 GB; swap reached 15 GB, and a third 16 GB swap
file was added during pass 1). Pass 0 ended with the same 67,557
violations as in the first session, 8.5 minutes sooner. By the router's
lines (``DRT-0199``, ``DRT-0267``), with run 22's passes beside them
(10 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
     - Run 22
   * - 1
     - 67,557
     - 36.3
     - 62,387 in 50.6
   * - 2
     - 14,574
     - 57.8
     - 12,643 in 76.8
   * - 3
     - 12,658
     - 49.2
     - 10,436 in 63.2
   * - 4
     - 917
     - 31.0
     - 589 in 40.3
   * - 5
     - 121
     - 10.3
     - 32 in 9.5
   * - 6
     - 30
     - 5.7
     - 4 in 3.5
   * - 7
     - 9
     - 13.7
     - 4 in 1.5
   * - 8
     - 5
     - 3.9
     - 0 in 9.6

The five left after the eighth pass (``5_route_drc.rpt``) are all
between ``VDD`` and the root net of a gated queue-row clock in the
receive steering, whose tree net has the doubled spacing of the tree's
non-default rule: two shorts and three spacing markers::

    Short          M4  (99.803, 101.238)  clknet_0_u_rx_steer.g_queue[4].u_queue.g_bank[1].g_row[1].entry_clock
    Short          M3  (105.299, 99.073)  clknet_3_0__leaf_u_rx_steer.g_queue[10].u_queue.g_bank[1].g_row[0].entry_clock
    Metal Spacing  M4  (175.403, 126.102) clknet_0_u_rx_steer.g_queue[6].u_queue.g_bank[2].g_row[1].entry_clock
    Metal Spacing  M4  (78.203, 134.136)  clknet_0_u_rx_steer.g_queue[6].u_queue.g_bank[0].g_row[0].entry_clock
    Metal Spacing  M4  (180.803, 100.182) clknet_0_u_rx_steer.g_queue[6].u_queue.g_bank[3].g_row[0].entry_clock

The grid's only VDD shapes on M3 and M4 in the core are the landing
pads of its M2 to M5 via stacks (``flow/lunette_ll/pdn.tcl``), so these
are clock wires against via stacks; the shapes themselves were not drawn
or read further. No metal ECO was tried on them in this session.

The ECO
-------

``make finish NUM_CORES=14`` from 18:07 UTC. On the routed wires (the
ECO's own extraction at both corners), before any swap::

    Routed, corner slow: setup WNS -143.2 ps, TNS -46108.1 ps, hold WNS 16.6 ps, TNS 0.0 ps
    Routed, corner fast: setup WNS 241.8 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
    [INFO RSZ-0094] Found 1995 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3471 instances: 0 up, 0 up match, 0 down, 3471 VT
    ECO: threshold swap call 1: setup WNS -29.5 ps
    [INFO RSZ-0094] Found 84 endpoints with setup violations.
    [INFO RSZ-0051] Resized 78 instances: 4 up, 0 up match, 0 down, 74 VT
    ECO: threshold swap call 2: setup WNS -11.6 ps
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 25 instances: 8 up, 0 up match, 0 down, 17 VT
    ECO: threshold swap call 3: setup WNS -11.6 ps
    ECO: hold round 1: no SLVT cell with setup to spare on a missed path
    ECO: 3560 cells to swap to another threshold, in /work/integ/build/orfs/results/asap7/lunette_ll/eco/vt_swaps.tsv; 8 resized cells kept on their outline, 0 put on LVT for hold
    After the swaps (routed parasitics), corner slow: setup WNS -11.6 ps, TNS -35.7 ps, hold WNS 16.6 ps, TNS 0.0 ps
    After the swaps (routed parasitics), corner fast: setup WNS 241.8 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
    ECO: 3560 cells swapped to their twin of another threshold; nets without wires: 0 before and after

Routed setup at SS was 78 ps better than run 22's (-221.1 ps) and 58 ps
worse than this run's global route read (-85.6 ps). The swaps recovered
131.6 ps; the third call gained nothing, since the last five endpoints'
paths wanted cells sized up (8 of them set back on their outline), which
would need routing. Hold at FF missed by 1.0 ps on one endpoint, whose
path had no SLVT cell with setup to spare. The ECO took about 22 minutes and
the finishing steps and GDS about 12 minutes; ``6_final.gds`` was written at
18:41 UTC.

Whole sign-off run
------------------

``signoff run signoff/lunette_ll.toml -j 14 --record`` in the same clone
(commit ``ba92d08``, whose flow is that of ``d6a6124``) on the final
database, from 18:41 UTC, 68 minutes::

    SIGNOFF FAIL lunette_ll (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- routing: ``rules/Short/M3`` 1 (``VDD`` and
  ``clknet_3_0__leaf_u_rx_steer.g_queue[10].u_queue.g_bank[1].g_row[0].entry_clock``
  at 105.300, 99.090 um), ``rules/Short/M4`` 1 (``VDD`` and
  ``clknet_0_u_rx_steer.g_queue[4].u_queue.g_bank[1].g_row[1].entry_clock``
  at 99.855, 101.247 um), and ``shorts`` for the same two: the router's
  two shorts above; its three spacing markers are not reported.
- drc: ``M4.AUX.3`` ('M4 may not bend') 2, at (99.91, 101.26) and
  (99.80, 101.26) um, at the M4 short.
- lvs: 6 of 7 items; one short joins ``VDD`` and those two clock nets.
- slack: setup -18.3 ps at SS in ``func`` (7 of 35,360 endpoints, TNS
  -0.058 ns; ``u_rx_steer.u_staging.head_tag[5]`` to
  ``u_rx_steer.u_output.g_slot[0].flit_q[14]``), against the ECO's own
  -11.6 ps; hold -1.0 ps at FF in both modes, one endpoint
  (``u_config_handshake.dst_data[138]`` to the scan input of
  ``u_link_ctrl.link_config[138]``).
- clocks: clock pins' slew at TT, 2 of 17,212 pins over 60 ps, worst
  73.45 ps at ``u_rx_steer.u_output.g_slot[1].flit_q[28]/CLK`` (run 21:
  30 pins, 103.35 ps).
- electrical: slew, 74 pins over 0.32 ns at SS, 81 at TT and 122 at FF,
  worst 0.365 ns at SS and 0.391 ns at FF, at the scan enable inputs of
  ``u_rx_steer.g_queue[2]`` rows; capacitance passes.

Passed: lock, size, placement, structure, design, grid, bench,
coverage, crossings, equiv, mutants (the same survivor, the inverted
clock into one queue row's gate), gatesim (24 of 24), power (149.2 mW
at the workload, an estimate), macros, parasitics, corners, ir (1.89%
VDD, 13.2 mV at pool macro 3, and 2.17% VSS, 15.2 mV at
``clkbuf_5_10__f_link_clk_regs``, against 2.4%), rtl, exceptions,
constrained and sdc. The figures are in ``runs/signoff.csv``. The rows
of ``signoff/pending`` were brought to these figures after the run, and
rows for the routing, DRC and LVS misses were added.

Own checks
----------

``make own-checks`` in the same clone, beside the sign-off run: scan
shift passes on 32 of 32 chains (17,212 flops), the four-state reset
check passes (no unknown control output in 532 link cycles), the SLVT
share is 7.5% of 137,370 instances, the floorplan targets pass
(utilization 61.9% from a start of 54%), and ``make clock-skew`` fails::

    corner clock       pins    min ps   mean ps    max ps   skew ps
    slow   link_clk   16655     330.9     369.6     414.1      83.2
    slow   fab_clk      572     253.7     267.5     278.3      24.6
    fast   link_clk   16655     234.4     265.1     312.2      77.9
    fast   fab_clk      572     168.9     182.6     192.7      23.8

``runs/layout_27_final.png`` is ``6_final.odb`` drawn by
``scripts/layout_picture.py --mesh`` from its DEF.

Scaled drop and views
---------------------

``make ir`` after the sign-off run, on the final database, at 1.25
times the workload's power (186.5 mW, an estimate that rests on the SRAM
figure): worst 15.16 mV (2.17%) on VDD at ``clkbuf_sram_5`` (91.2,
87.2) um and 17.76 mV (2.54%) on VSS at ``clkbuf_5_10__f_link_clk_regs``
(76.2, 70.7) um, against 3% (``runs/ir_run27.tsv``; run 21: 2.18% and
2.02%). ``make views``, started beside it, wrote every view from the final
database in about 35 minutes; ``make pin-table`` on its pin list changed only
the source line of ``doc/pin_order.rst`` (1,403 pins in 30 rows), so the
pin positions are those of the committed table. ``make views-check`` was
not run, so run 27 has no read-back figure for its views.
