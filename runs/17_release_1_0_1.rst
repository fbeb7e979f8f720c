Run 17: release 1.0.1, slew repaired on global-route wires
==========================================================

Run 17 is the second release run: the frozen RTL (commit ``1da3de0``)
built by ``make signoff NUM_CORES=10 SIGNOFF_ARGS="-j 14 --record"`` in a
fresh clone with an empty build folder. Against run 16 it repairs slew
and capacitance with margins of 20% (``SLEW_MARGIN``, ``CAP_MARGIN`` in
``flow/config.mk``) and a second time on the global route's wires, before
detailed routing (``flow/lunette_ll/route_repair.tcl``), since run 16's
routed design had 1,152 pins over the slew limit at SS and a buffer
added after detailed routing costs a full route on this design.

How the run went
----------------

The global-route repair was first written with a hold repair at a
margin of 10 ps as well, and tried on run 16's tree-stage database
(``4_cts.odb``) through the flow's own global-route step, beside the
release run. Three trials failed, and each failure stopped the release
run that carried the failing script:

- commit ``38c862a``: the state report's count of fanout violations
  (``sta::max_fanout_violation_count``) stops OpenROAD with a
  segmentation fault on this design; the count is left out (commit
  ``ff3d3f1``). The release run was stopped in placement.
- commit ``ff3d3f1``: the hold repair fixed 2,297 of 2,298 endpoints with
  about 500 buffers, then went on adding a buffer a move at
  ``u_tx_assemble.assembled_flit[279]/D``, 1.4 ps short of the margin,
  with no gain, past 800 moves. ``-max_iterations 300`` (commit
  ``0c7b67c``) did not stop it; ``-max_passes 100`` with
  ``-max_buffer_percent 5`` (commit ``20a6f9a``) did not either, nor did
  ``-max_buffer_percent 1`` (1,800 moves, commit ``f2a68ff``), although a
  bound on buffers does stop the repair (RSZ-0060) in a trial on
  placement estimates where no endpoint stuck. The release runs of
  ``ff3d3f1`` and ``0c7b67c`` were stopped in placement.
- The hold repair was taken out of the stage (commit ``2f6c85b``); the
  stage then ran to its end on run 16's database: 820 slew and 2
  capacitance violations before, 214 buffers and 30 resized cells, 7 and
  0 after, legalization without failures, in 5 minutes.

The release run of commit ``20a6f9a`` (started in a fresh clone with an
empty build folder) had built synthesis, floorplan, placement and the
tree, and started global routing, whose last step would have run the
hold repair that does not end. It was stopped in global routing, the
clone was brought to commit ``2f6c85b`` with ``git pull``, and ``make
signoff`` was started again in the same clone; it went on from the
tree's results. The two commits differ only in
``flow/lunette_ll/route_repair.tcl``, ``flow/route.mk`` (both inputs of
the route stage alone) and the physical design notes, so every stage of
the release has the inputs of commit ``2f6c85b``; but it is two
commands, not one.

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
     - 5:58
     - 0.7
   * - floorplan (with the grid)
     - 10
     - 2:29
     - 2.4
   * - global placement
     - 10
     - 16:32
     - 2.4
   * - placement repair
     - 10
     - 9:32
     - 1.5
   * - detailed placement
     - 10
     - 4:02
     - 3.3
   * - clock tree, scan order and repair
     - 10
     - 28:16
     - 3.7
   * - global route and its repair
     - 10
     - 11:02
     - 5.3
   * - detailed route, two passes
     - 10
     - 1:53:03
     - 48.9 (with 4 GB of swap)

Global placement ran beside the global-route trials (5 threads), which
accounts for its 2.5 minutes over run 16; it gives the same positions
(``Global placement finished at iteration 831``, final area 22,444.82
um2, as in run 16).

Placement and tree
------------------

Placement repair with the 20% margins buffered 111 nets (416 buffers,
38 resized cells) against run 16's 68 nets (318 buffers). The tree
stage, on placement parasitics::

    Scan order by clock leaf: 12497 steps between leaves before, 3536 after; 6 repeaters between flops taken out; 32 scan outputs on buffers of their own
    Before repair, corner slow: setup WNS -166.3 ps, hold WNS -55.5 ps
    Before repair, corner fast: setup WNS 18.1 ps, hold WNS -63.2 ps
    [INFO RSZ-0032] Inserted 8016 hold buffers.
    After repair, corner slow: setup WNS -54.2 ps, TNS -15147.1 ps, hold WNS 7.5 ps
    After repair, corner fast: setup WNS 32.1 ps, TNS 0.0 ps, hold WNS 3.1 ps
    Vt mix: 133866 cells, LVT 95.7%, SLVT 4.3%, RVT 0.0%

Setup after the tree is 24.9 ps worse than run 16's (-29.3 ps), before
repair 36.9 ps better than run 16's -203.2 ps; the tree stage's setup
repair is bounded at 300 moves and ended further from zero this time.

Global route and its repair
---------------------------

No overflow, 1,559,267 um::

    M2  63.24%   M3  59.16%   M4  48.06%   Total 39.71% (run 16: 39.74%), overflow 0
    Before global-route repair, corner slow: setup WNS -100.2 ps, hold WNS -14.0 ps
    Before global-route repair, corner fast: setup WNS 70.6 ps, hold WNS -13.4 ps
    Before global-route repair: 118 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 110 buffers in 83 nets.
    After global-route repair, corner slow: setup WNS -100.3 ps, hold WNS -13.9 ps
    After global-route repair, corner fast: setup WNS 70.6 ps, hold WNS -13.3 ps
    After global-route repair: 7 slew and 0 capacitance violations

The margins at placement took the slew misses at global route from 820
(run 16's database) to 118, and the repair there to 7.

Detailed route
--------------

``scripts/route_passes.py`` on the stage's log::

    pass  violations  minutes  peak GB (router)
    0     63,138      45.0     45.5
    1     14,031      62.3     46.7

against 62,066 and 13,413 in run 16. The second pass left, by type and
layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    378      0    287      0     21      0     11      0
    EOL                  0    903      0    206      0    268      0     38      0      3      0      0
    Metal Spacing      443    281      0   1734      0    488      0     94      0     20      0      4
    Recheck             26    497      0    357      0     47      0      1      0      0      0      0
    Rect Only            0      0      0      0      0      0      0     21      0      0      0      0
    Short                0    578     16    430      5    405      4     45      0      8      1      4
    eolKeepOut           0   4248      0    734      0   1247      0    168      0     10      0      0

The mix is run 16's: M2 end-of-line keep-outs lead, then M3 spacing.

Routed ECO
----------

The ECO (threshold swaps only, as in run 16) read, on the extracted
routed wires::

    Routed, corner slow: setup WNS -127.5 ps, TNS -202351.6 ps, hold WNS -4.9 ps, TNS -4.9 ps
    Routed, corner fast: setup WNS 141.7 ps, TNS 0.0 ps, hold WNS -9.5 ps, TNS -139.4 ps
    [INFO RSZ-0051] Resized 3534 instances: 0 up, 0 up match, 0 down, 3534 VT
    After the swaps (routed parasitics), corner slow: setup WNS -27.3 ps, TNS -2073.6 ps, hold WNS -4.9 ps, TNS -4.9 ps
    After the swaps (routed parasitics), corner fast: setup WNS 141.7 ps, TNS 0.0 ps, hold WNS -9.5 ps, TNS -141.3 ps
    ECO: 3534 cells swapped to a faster threshold; nets without wires: 0 before and after

Routed setup is 41.1 ps worse than run 16's (-86.4 ps) and the swaps
leave -27.3 ps (run 16: -9.4 ps); routed hold at FF is -9.5 ps against
run 16's -19.2 ps.

Whole sign-off run
------------------

``signoff run signoff/lunette_ll.toml -j 14 --record`` on the final
database, 36 minutes::

    SIGNOFF FAIL lunette_ll (not signed off): 21 passed; failed: clocks, electrical; open: routing, drc, lvs, slack

Passed: size, placement, structure, design, grid, bench, coverage,
crossings, equiv (against the synthesised netlist and, in ``rtl``, the
RTL; 207 of 52,794 compare points rest on 20,000 random cycles), mutants
(the same survivor as before, the inverted clock into one queue row's
gate), macros, parasitics, corners, gatesim (24 of 24), power (145.0 mW
at the workload, an estimate), ir (1.86% VDD and 2.25% VSS at the
workload against 2.4%), rtl, exceptions, constrained, sdc and goals. The
figures are in ``runs/signoff.csv``.

- clocks: every check passes (clock pins' slew at TT, port skew at TT
  and FF); the group failed only because three pending rows had nothing
  left under them (run 16: 9 pins over 60 ps, port skew 50.9 ps at FF).
  The rows were taken out after the run.
- electrical: slew, 47 pins over 0.32 ns at SS (worst 0.334 ns at
  ``_176947_/A2``), 41 at TT and 91 at FF (worst 0.358 ns at the scan
  enable inputs of ``u_rx_steer.g_queue[3]`` rows); capacitance passes
  (its pending row was taken out after the run).
- slack: setup -27.3 ps at SS (258 of 34,889 endpoints, TNS -2.08 ns;
  worst ``u_rx_steer.u_staging.head_tag[12]`` to
  ``u_rx_steer.u_output.g_slot[0].flit_q[58]``); hold -4.4 ps at SS and
  -3.5 ps at TT (one endpoint, ``scan_in[13]`` into the scan input of a
  queue row) and -9.5 ps at FF (51 endpoints, worst
  ``u_rx_steer.g_queue[11]`` row into the scan input of a
  ``u_rx_steer.g_queue[7]`` row), in both modes.
- lvs: 626 shorts (run 16: 619); routing and drc: the open route.

Own checks (``make own-checks``): scan shift passes on 32 of 32 chains
(16,977 flops), the four-state reset check passes (no unknown control
output in 532 link cycles), the SLVT share is 7.2% of 128,599
instances, and the floorplan targets pass (utilization 59.9% from a
start of 54%); ``make clock-skew`` fails::

    corner clock       pins    min ps   mean ps    max ps   skew ps
    slow   link_clk   16420     315.5     354.9     405.7      90.2
    slow   fab_clk      572     249.3     270.3     282.2      32.9
    fast   link_clk   16420     219.5     252.9     294.3      74.8
    fast   fab_clk      572     169.1     184.6     195.1      26.1

Scaled drop and views
---------------------

``make ir`` at 1.25 times the workload's power (181.3 mW, an estimate
that rests on the SRAM figure): worst 15.15 mV (2.16%) on VDD at
``clkbuf_sram_5`` (91.2, 87.2) um and 18.55 mV (2.65%) on VSS at
``clkbuf_4_5__f_link_clk_regs`` (76.1, 59.4) um, against 3%
(``runs/ir_run17.tsv``; run 16: 2.13% and 2.30%). The VSS figure is the
closest to its limit so far; its worst point is a clock buffer of the
register tree, where run 16's was a filler near it.

``make views`` wrote every view from the final database; ``make
pin-table`` on them gives the same pin order as before
(``doc/pin_order.rst``, only its source line changes).

``make views-check`` (run after ``make signoff`` in the same clone) read
the abstract back under a top (1,403 pins joined) and linked the
netlist, and compared 8,284 port slacks of the four timing models with
the block's: 9 differ by more than 10 ps, the two reset inputs' setup in
every corner and mode (92 to 306 ps, which Liberty cannot carry, see the
integration notes) and output hold at ``scan_out[27]`` in ``shift`` at
SS (11.0 ps); run 16's views had 13. ``make views-check-selftest`` on
these views passed: the read-back failed on an abstract without a pin
and on a model made 100 ps late (1,362 port slacks over the tolerance
against 2 with the true model).

Run time
--------

The first command (commit ``20a6f9a``) took 67 minutes from synthesis to
the end of the tree stage, beside the global-route trials. The second,
``make signoff`` of commit ``2f6c85b`` from the tree's results, took
3:23:21 and ended ``make signoff: FAIL: signoff own-checks``: sign-off
failed and ``make clock-skew`` failed; the views and the scaled drop
passed. Global route and its repair took 11 minutes, detailed routing
1:53 (48.9 GB peak, 4 GB of it swap, at 10 threads), the ECO 12, the
finishing steps 8 and their report 7, sign-off 36, the own checks, views
and scaled drop 19. The release, counted stage by stage, took about 4
hours 30 minutes of machine time.

Gate-level BIST after the run
-----------------------------

Release 1.0.1's bench planted no fault that BIST could see in a pool
macro. Commit ``8511de6`` adds two to the ``bist`` run (a parity bit
stuck at 1 in every row of pool macro 2, and a coupling fault in pool
macro 3), and ``signoff run signoff/lunette_ll.toml --only gatesim -j 4``
was run with that bench on this run's netlists, in the same clone::

    PASS  gatesim      24 of 24 items passed, 369 s

The final netlist's ``bist`` runs (three random starts and all ones) each
print::

    bist: faults for BIST in macros 0100001100, on parity bits in 0001000110
    BENCH PASS

so ``BIST_RESULT`` read exactly 0x10C, the value the bench expects from
the planted faults.

What the run points to
----------------------

- Hold: the tree stage repairs hold at a 5 ps margin on placement
  estimates, and routed hold at FF ends 9.5 ps short (run 16: 19.2 ps);
  the global-route hold repair does not end on this design. A larger
  tree-stage margin (``HOLD_SLACK_MARGIN``) is the next try; its cost in
  hold buffers and routing has not been measured.
- Setup: the margins' extra buffers left the tree stage's bounded setup
  repair at -54.2 ps (run 16: -29.3 ps), and the routed design 41 ps
  worse. Routed setup read 57 and 73 ps worse than the tree stage's
  (runs 16 and 17) and the threshold swaps recovered 77 and 100 ps, so
  the tree stage needs to end within about 20 ps of zero for the routed
  ECO to close setup.
- Routing: clean builds legalize without the detailed-placement padding
  (physical notes, Placement); running the tree stage as its own flow
  call restores it, and its effect on the end-of-line keep-outs is
  untried.
