Lunette-LL runs
===============

``table.csv`` holds one line for each flow run of the full RTL, with the
stage that it reached and its figures at that stage. Setup and hold figures
are at the slow corner unless the record says otherwise, on placement
parasitics with ideal clocks. DRC counts wait for routing. Each run that
decided something has a record:

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``01_scan_enable_fanout.rst``
     - SE joins ``scan_en`` at the stitch, after global placement
   * - ``02_constant_clock_gate.rst``
     - the floorplan step removes clock gates whose enable is tied high
   * - ``04_test_control_paths.rst``
     - setup from the test controls is not timed in the flow, and each scan port carries its own chain's clock
   * - ``05_first_placement.rst``
     - first complete placement and the worst paths for the RTL
   * - ``06_checks_on_bad_input.rst``
     - each of the flow's own checks seen to fail once
   * - ``07_first_clock_tree.rst``
     - SRAM clocks hang on free register leaves, timing repair after the tree is bounded, and the clock gate enables need an RTL change
   * - ``08_ir_on_placement.rst``
     - the grid is not expected to hold 3% per rail at 1.25 times power, pending the workload's power
   * - ``09_first_route.rst``
     - routing of run 07 stopped after the first detailed pass (72,578 violations); the causes are read at the first pass before the next run
   * - ``10_tree_with_early_enables.rst``
     - the D12 enables take the gate enables out of the worst paths, and skew between gated and free registers is what remains
   * - ``11_route_d12.rst``
     - M2 and M3 reserved for pin access at global route; the detailed router peaks near 48 GB at 12 threads, so passes are bounded per run; three passes left 11,809 violations, and the ECO was left out for time
   * - ``signoff_run11.rst``
     - the first whole sign-off run, on run 11's GDS; its misses are the rows of ``signoff/pending``, and the bench's reset and ``scan_out`` rules changed after it
   * - ``12_grid_and_tree_trials.rst``
     - the grid of run 13 (2.0 um M8/M9 straps every 6.0 um per rail, M7 under every M9 strap, M6/M7 over each SRAM, eight feed points per strap), chosen on run 11's database with sign-off's resistances; the tree settings and a leaf buffer per SRAM clock pin; per-layer drop in ``12_grid_breakdown.tsv``
   * - ``13_padded_placement_new_grid.rst``
     - padded placement and the new grid through the tree; the tree stage's hook legalizes leftover repair cells without padding; global routing needs less reserve on M4 to M7 in the north-east corner
   * - ``14_scan_order_and_slvt_tree.rst``
     - SLVT tree buffers; scan chains ordered by clock leaf after the tree, which halves the tree stage's hold buffers; global route then has no overflow; the first detailed pass still leaves about 61,000 violations, led by M2 end-of-line keep-outs, so the route is bounded to two passes to reach sign-off; its sign-off failed equivalence, from a scan output buffer moved with logic on it
   * - ``15_fixed_scan_order_bounded_route.rst``
     - the build from an empty folder with the scan order fixed, two detailed passes (14,573 violations) and the routed ECO: its repair brings setup from -224.5 to -8.6 ps before rerouting but the reroute runs out of memory in the ECO process; the M2 end-of-line keep-outs are signal to signal inside dense rows, not at the rails; the scan outputs' old nets kept the ports' names, which sign-off saw as fighting drivers and failed equivalence, fixed in the script and renamed by the ECO

   * - ``16_release_1_0.rst``
     - release 1.0 from a clean checkout: the reset synchronizers beside their pins take setup after the tree from -110.7 to -29.3 ps; an ECO that adds cells costs a full route on this design, so the routed ECO swaps thresholds only (setup -86.4 to -9.4 ps at SS, no wire changed)
   * - ``17_release_1_0_1.rst``
     - release 1.0.1: slew and capacitance repaired with 20% margins at placement and again on the global route's wires (slew misses at SS 1,152 to 47, capacitance, clock slew and port skew pass, hold at FF -19.2 to -9.5 ps, setup after the ECO -9.4 to -27.3 ps); a hold repair on global-route wires did not end whatever its bound, and was taken out
   * - ``18_cells_grid_and_margin.rst``
     - AO221x1, AO32x1 and OAI22x1 barred and the core M5 straps moved onto the M3 track grid, from a map of run 17's markers: after two detailed passes 11,521 violations against 14,031 (M3 spacing 1,734 to 447); a tree-stage hold margin of 15 ps adds 4,500 hold buffers and global routing no longer converges, so the margin stays at 5 ps
   * - ``19_route_past_the_third_pass.rst``
     - run 18's global route routed again with the flow's 64-pass limit: the fourth pass, which no earlier run reached, takes the count from 9,581 to 421 and the eighth to 16, so the routes stopped after two or three passes were the cause of every routing, DRC and LVS miss; the build routes eight passes; a stopped route cannot be resumed
   * - ``20_eco_route_trial.rst``
     - an ECO's route on a routed database routes only the nets that keep their guides, but its first pass walks the whole die at the pace of a full pass and grew by about 16 GB a tenth of it, so the routed ECO stays the threshold swap and hold, slew and setup are to be met before detailed routing
   * - ``21_release_1_0_2.rst``
     - the release run of the global-route hold repair and eight detailed passes: the route converges to 15 violations, all M5 rectangle-only markers on the two trunk nets with the double-width rule, and routed FF hold is -3.5 ps; routed setup at SS is -198.9 ps and -8.2 ps after the threshold swaps; LVS finds no short; SIGNOFF FAIL with 21 groups passed (release 1.0.2)
   * - ``22_leaves_margins_eco_calls.rst``
     - a closure run from run 21's placement: leaf buffers put back beside their registers, the trunk rule at the default width, slew repaired with ``scan_mode`` free, a 20 ps hold margin (4,383 buffers for +1.1 ps at FF over run 21, not worth its 42 minutes as set) and repeated threshold-swap calls in the ECO; the detailed route converges to no violation after eight passes, the first that did; no sign-off in its session
   * - ``23_mended_rtl.rst``
     - the first RTL after the freeze, from an empty build folder through the tree stage: the tree stage's hold buffers on pins that a failing setup path shares take setup at SS to -275.0 ps, since the credit check and slot assembly stand 114 ps apart on the tree, so it is not routed; the floorplan check reads the starting utilization on the first floorplan
   * - ``24_tree_and_hold_branches.rst``
     - tree trials on run 23's placement: the builder's own leaf clusters and buffers at most 60 um apart take the tree stage to -27.5 ps at SS (run 23: -275.0) with fewer hold buffers; hold delay for endpoints short of setup goes on the short branch of the hold path at global route; the global route has no overflow and ends at -68.3 ps; on this machine eight detailed passes take about 7 hours, so the route did not end in its session
   * - ``25_retry_mends_laid_out.rst``
     - the RTL with the two retry mends from an empty build folder: the first attempt's tree stage missed the reset input's bound by 68.4 ps, since the scan-mode reset bypass on the same port stood 262 um from the pin and the port's buffers fed the synchronizer from there, so every cell on the port's net now goes beside the pin; the second placement's tree stage ends at -35.2 ps at SS, the global route has no overflow and ends its repair at -61.8 ps at SS and +7.2 ps at FF
   * - ``26_retry_request_mend.rst``
     - the RTL with the third retry-request mend from an empty build folder: the tree stage's hold repair (8,041 buffers in front of D pins) takes setup at SS from -24.5 to -195.2 ps after its setup repair, so the tree stage now puts the hold delay of endpoints short of setup on the short branch of the hold path first; the machine was replaced during the global route
   * - ``27_legalization_undo.rst``
     - the same RTL again from an empty build folder: the tree stage's hold repair now costs no setup, but a failed padded legalization left the cells it had moved where it put them and took setup at SS from -28.6 to -146.7 ps; with those moves undone the tree stage ends at -28.7 ps, and the global route has no overflow and ends its repair at -85.6 ps at SS and +4.9 ps at FF; a resume from a detailed-route checkpoint stops with DRT-1231, so all eight passes run in one call (3 h 28 min, 5 markers left, two of them shorts between VDD and gated clock nets); after the ECO's threshold swaps the whole sign-off run is SIGNOFF FAIL with setup -18.3 ps at SS and hold -1.0 ps at FF

``signoff.csv`` holds the figures of the whole sign-off run on run 27 (run 21's are in the history of the file)
(written by ``signoff run --record``; earlier runs' figures are in their
records and in the history of the file), ``ir_run11.tsv``, ``ir_run15.tsv``,
``ir_run16.tsv``, ``ir_run17.tsv``, ``ir_run21.tsv`` and ``ir_run27.tsv`` the static drop of ``make ir`` on runs 11, 15, 16, 17, 21 and 27, and
``ir_run17_sram_total.tsv`` that of ``make ir IR_MACRO_BASIS=total`` on run 17's final database
with each SRAM at the specification's 3.5 mW in all, run at commit ``3badd09`` with the basis option of the next commit (copies
of ``ir_summary.tsv``, written by ``scripts/ir_drop.py``), ``layout_routed.png`` its GDS (drawn by
``scripts/gds_picture.py``) and ``layout_placed.png`` the placement of run
05, ``layout_13_tree.png`` and ``layout_14_tree.png`` runs 13 and 14 after
the tree and ``layout_15_final.png``, ``layout_16_release.png``, ``layout_17_release.png`` and ``layout_21_release.png`` the final databases of runs 15, 16, 17 and 21
(``scripts/layout_picture.py --mesh``); ``layout_22_closure.png``, ``layout_23_tree.png``, ``layout_24_grt.png``,
``layout_25_grt.png``, ``layout_27_grt.png`` and ``layout_27_final.png`` are drawn the same way from the databases that their records name. Figures of runs 11 and later that come from sign-off are at the corner
that sign-off names, with extracted parasitics.
