Run 22: leaf buffers, global-route margins and repeated ECO calls
==================================================================

Run 22 is a closure run of the frozen RTL (commit ``1da3de0``) with the
flow of commit ``0a8b307``. It is not a release: it was built in a clone
(``git clone`` of that commit) whose build folder was a copy of release
1.0.2's (run 21), so synthesis, floorplan and placement are run 21's
results, kept because their inputs' content is unchanged, and the tree,
route, ECO and finishing stages ran again. Each change answers one of run
21's misses; the figures that called for it are in the commit messages
and the physical notes.

What changed
------------

- Clock tree (``flow/lunette_ll/clock_leaves.tcl``, ``clock_finish.tcl``):
  each buffer that drives 16 or more registers and stands more than 12 um
  from their middle is put back there, before the tree stage's repair and
  again after its legalization. Run 21's 30 clock pins over 60 ps at TT
  (worst 103.35 ps) were all on one leaf of the credit check, whose buffer
  stood 51 um from its registers.
- Trunk rule (``clock_hookup.tcl``): double spacing on M6 and M7 at the
  default width, in place of double width and spacing on M5 to M7. The
  kit's width tables (LEF58_WIDTHTABLE) admit 0.024, 0.12, 0.216 um and up
  on M5 and 0.032, 0.16, 0.288 um and up on M6 and M7, so a double width
  is no legal width; run 21's routed trunk kept the default width (the
  final DEF's segments of ``net38967`` are 24 nm on M5 and 32 nm on M6 and
  M7), and its last 15 router markers and the deck's 6 sat on it.
- Global-route repair (``route_repair.tcl``): ``repair_design`` with
  ``scan_mode`` free and a slew margin of 35%; hold to a margin of 20 ps in
  up to four rounds.
- Routed ECO (``eco.tcl``): the threshold-swap repair is called again
  while setup fails and the last call gained, up to five calls, and a cell
  whose outline the repair changed is set back.
- Stage stamps (``scripts/stage_stamps.py``): ``clock_period.txt`` is
  dated with the synthesis results. The first start of this run, in the
  new clone, ran synthesis again because the flow derives that file from
  the constraints, which the clone had dated after it; it was stopped
  after a minute.

Trials on run 21's databases
----------------------------

All at 4 threads or fewer, in scratch sessions with the flow's libraries
and constraints, beside this run.

The leaf buffers, on run 21's tree database (``4_1_cts.odb``): of 237
buffers with 16 or more registers, five stood more than 12 um from their
registers' middle, the credit-check leaf at 50.5 um, two register leaves
of ``link_clk`` whose pins were at 55 and 58 ps at 15.5 and 15.2 um, a pool
staging leaf at 13.3 um and a ``fab_clk`` leaf at 24.5 um. In this run the
first look (before the repair) found four, without the credit-check leaf,
which then stood beside its registers; after the repair's legalization
(whose padded attempt failed again, ``DPL-0036``) it stood 51.9 um away
and was put back::

    Clock leaves: 4 of 237 leaf buffers moved back beside their registers
    Legalization with padding failed: DPL-0036
    Legalized without padding
    Clock leaf clknet_leaf_7_u_tx_credit.checked_clk: buffer clkbuf_leaf_7_u_tx_credit.checked_clk moved 51.9 um to its 30 registers' middle (278.8, 139.7)
    Clock leaves: 1 of 237 leaf buffers moved back beside their registers
    Clock leaves: 0 of 237 leaf buffers moved back beside their registers

The ECO's second call, on run 21's final database with the ECO's own
extraction (``eco.spef``) at both corners::

    start slow: setup -8.2 tns -175.6 hold 6.6
    start fast: setup 224.6 tns 0.0 hold -3.5
    [INFO RSZ-0094] Found 51 endpoints with setup violations.
    [INFO RSZ-0051] Resized 44 instances: 1 up, 0 up match, 0 down, 43 VT
    second call 120 s
    after second slow: setup 0.1 tns 0.0 hold 6.6
    after second fast: setup 224.6 tns 0.0 hold -3.5
    third call 7 s ([INFO RSZ-0098] No setup violations found)

The worst path of run 21's sign-off at SS still had a dozen LVT cells
after the first call. The one cell sized up would have stopped the ECO,
which then refused any change of outline; it is now set back instead.

The slew repair with ``scan_mode`` held and free, on run 21's final
database with placement parasitics (``repair_design -cap_margin 20
-slew_margin 35``)::

    net _047545_ slew at _107431_/A 505.613281
    violations with scan_mode held: 14
    [INFO RSZ-0034] Found 106 slew violations.
    [INFO RSZ-0038] Inserted 172 buffers in 98 nets.
    after repair (held): slew at _107431_/A 505.613281
    violations with scan_mode free: 13
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    after repair (free): slew at _107431_/A 60.152924
    violations with scan_mode held again: 6

The six left on placement parasitics were not read further.

How the run went
----------------

``make cts NUM_CORES=8`` (26 min 22 s, 3.7 GB), then ``make finish
NUM_CORES=10`` from 01:59 UTC.

.. list-table::
   :header-rows: 1

   * - Point
     - Run 21
     - Run 22
   * - Tree stage, after repair: setup at SS / hold at FF
     - -102.1 / -17.7 ps
     - -99.7 / +3.0 ps
   * - Global route, before repair: setup at SS / hold at FF
     - -152.2 / -29.2 ps
     - -172.8 / -10.6 ps
   * - Global route: slew and capacitance violations before / after
     - 134 and 3 / 7 and 0
     - 188 and 3 / 0 and 0
   * - Global-route repair: buffers
     - 107 for slew; 1,826 for hold and 13 by hand
     - 449 for slew (54 resized); 4,383 for hold in four rounds, each at
       its bound, and 1 by hand
   * - Global route, after repair: setup at SS / hold at FF
     - -154.0 / +7.0 ps
     - -173.3 / +8.1 ps
   * - Global-route stage
     - 26 min 17 s
     - 68 min 34 s (the repair 66 min)

With a margin of 20 ps, 11,959 endpoints were under the margin at FF, and
each round of at most 0.8% of the cells in buffers took about 15 minutes
and the count down by 400 to 1,100 (11,959, 11,572, 10,938, 9,851); the
four rounds took the worst from -10.6 to +8.1 ps, short of the margin.
The larger margin cost 42 minutes in this stage for 1.1 ps at FF over run
21.

Detailed routing
----------------

Eight passes at 10 threads, as in run 21. The router held about 48 GB
against the machine's 47 GB of memory, and swap reached 9 GB by the third
pass (run 21: 6 GB); an 8 GB swap file was added beside the 16 GB one
during the second pass, so that the router would not be stopped for
memory. The passes ran 17 to 19% slower than run 21's, with 2.2% more
cells (139,676 against 136,629 at the end of the global-route stage, most
of the difference the hold buffers).

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 21: violations, minutes
     - Run 22: violations, minutes
   * - 1
     - 61,696, 43.2
     - 62,387, 50.6
   * - 2
     - 12,038, 64.4
     - 12,643, 76.8
   * - 3
     - 10,073, 55.0
     - 10,436, 63.2
   * - 4
     - 424, 33.2
     - 589, 40.3
   * - 5
     - 37, 6.7
     - 32, 9.5
   * - 6
     - 16, 1.6
     - 4, 3.5
   * - 7
     - 16, 1.4
     - 4, 1.5
   * - 8
     - 15, 5.0
     - 0, 9.6
   * - route stage
     - 3 h 31 min, 47.8 GB
     - 4 h 15 min, 47.8 GB

The eighth pass ended with no violation, the first route of this design
that did. No pass had a rectangle-only marker (run 21: 24 on M5 and 4 on
M6 after pass 1, 30 on M5 after pass 2, and its last 15). The 4 left
after passes 6 and 7 were three M2 end-of-line keep-outs and one M3 short,
which the eighth pass cleared.

The ECO
-------

On the routed wires (the ECO's own extraction at both corners), before
any swap, and after the two calls of the threshold-swap repair::

    Routed, corner slow: setup WNS -221.1 ps, TNS -89973.8 ps, hold WNS 17.3 ps, TNS 0.0 ps
    Routed, corner fast: setup WNS 179.1 ps, TNS 0.0 ps, hold WNS -2.3 ps, TNS -3.3 ps
    [INFO RSZ-0094] Found 3214 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2668 instances: 0 up, 0 up match, 0 down, 2668 VT
    ECO: threshold swap call 1: setup WNS -23.9 ps
    [INFO RSZ-0094] Found 41 endpoints with setup violations.
    [INFO RSZ-0051] Resized 28 instances: 1 up, 0 up match, 0 down, 27 VT
    ECO: threshold swap call 2: setup WNS 0.1 ps
    ECO: u_tx_assemble.ack_owed\[0\]$_SDFF_PP0_ was resized from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_SL; set back
    ECO: 2694 cells to swap to a faster threshold, in .../eco/vt_swaps.tsv; 1 resized cells set back
    After the swaps (routed parasitics), corner slow: setup WNS -50.0 ps, TNS -2014.9 ps, hold WNS 17.3 ps, TNS 0.0 ps
    After the swaps (routed parasitics), corner fast: setup WNS 200.1 ps, TNS 0.0 ps, hold WNS -2.3 ps, TNS -3.3 ps

The routed design read hold at FF at -2.3 ps with a TNS of -3.3 ps (run
21: -3.5 ps, TNS -39.5 ps) and setup at SS at -221.1 ps (run 21: -198.9
ps). The second call reached +0.1 ps, as the trial on run 21 did, but one
of its moves sized up a flop, and setting that flop back to its routed
master after the last call cost 50 ps: the final database holds -50.0 ps
at SS (TNS -2.0 ns). The ECO of commit ``0a8b307`` thus set back a cell
after the figures it had stopped on; the flow now puts such a cell on the
faster twin of its routed master after every call, so that the next call
and the figures see it (``flow/lunette_ll/eco.tcl``).

That ECO was tried on run 22's routed database in a scratch session at 4
threads, beside the finishing steps, with its results in a folder of its
own (the final database keeps the first ECO's swaps)::

    ECO: threshold swap call 1: setup WNS -23.9 ps
    ECO: u_tx_assemble.ack_owed\[0\]$_SDFF_PP0_ was resized from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_SL; put on SDFHx1_ASAP7_75t_SL
    ECO: threshold swap call 2: setup WNS -23.9 ps
    ECO: 2695 cells to swap to a faster threshold, in .../vt_swaps.tsv; 1 resized cells kept on their outline
    After the swaps (routed parasitics), corner slow: setup WNS -23.9 ps, TNS -86.5 ps, hold WNS 17.3 ps, TNS 0.0 ps
    After the swaps (routed parasitics), corner fast: setup WNS 200.1 ps, TNS 0.0 ps, hold WNS -2.3 ps, TNS -3.3 ps

So on run 22's routes the threshold swaps reach -23.9 ps (TNS -0.09 ns)
and no further: the worst path wants the flop ``ack_owed[0]`` sized up,
which needs routing. The next build's ECO gives this figure; the
database of this run holds -50.0 ps.

Sign-off's DRC and LVS
----------------------

``signoff run signoff/lunette_ll.toml --only drc,lvs -j 10 --out
build/signoff-22`` on the final database (a partial run, so no sign-off
verdict)::

    PASS  lvs          7 of 7 items passed, 234 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    FAIL  drc          3 of 4 items passed, 519 s
            fail pending/*: nothing fails under the pending row lunette_ll:drc:*: remove the row
            note: the deck ran on 87 of the die's 435 windows; --seed draws others
            note: 133331 markers lie in 17 rules that stock blocks break too, and are not judged

``signoff run signoff/lunette_ll.toml --only routing -j 5 --out
build/signoff-22r``, beside it::

    FAIL  routing      6 of 7 items passed, 905 s
            fail pending/*: nothing fails under the pending row lunette_ll:routing:*: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.3608e+06

Sign-off's router check finds no marker (run 21: 17, among them the M4
pair beside a VDD via stack), and its row was taken out. The deck finds
nothing in its 87 windows (run 21: 6 markers on the trunk
net), and DRC failed only on its pending row, which was then taken out too.
LVS passes. The layout of the final database is
``runs/layout_22_closure.png`` (``scripts/layout_picture.py --mesh`` on
``6_final.def``).

State at the session's end
--------------------------

``signoff run --only clocks -j 6 --out build/signoff-22c`` was started at
08:03 UTC beside the routing check and had not ended when the session
closed, so the clock pins' slew at TT, the check that the leaf fix aims
at, has no figure for run 22. No whole sign-off of run 22 was run; the
README's table keeps release 1.0.2's figures. The next build should put
the global-route hold margin back near 10 to 15 ps (at 20 ps each round
stopped at its buffer bound, with about 10,000 endpoints under the margin)
and use the ECO of commit ``76adb15``.
