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
