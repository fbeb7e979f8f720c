# Lunette-LL

Lunette-LL is the link layer of one coherent socket link of a server
processor. It takes 20 PHY lanes of 16 bits per cycle on its south edge,
assembles and checks up to four 80-bit flits per cycle, steers them into a
512-flit VNA pool and twelve VN0/VN1 queues, and delivers them to the
protocol layer on its north edge. The transmit direction does the credit
check, inserts acknowledges, credit returns and control flits, keeps every
sent flit in a 1,024-entry retry buffer for replay, and drives the lanes
back through its own lane map. It is one flat ASAP7 block, `lunette_ll`,
with ten SRAM macros, built for a 1.0625 GHz link clock at SS (0.63 V,
100 C).

**Release 1.0.1 is commit `2f6c85b`, version 1.0.1, and it is not
signed off.** Its GDS, views and figures come from run 17, `make signoff`
in a fresh clone with an empty build folder (`runs/17_release_1_0_1.rst`),
from the best routed database this machine makes in a session: sign-off
gives SIGNOFF FAIL. The run was not one command: it was started on commit
`20a6f9a`, stopped in global routing, brought to `2f6c85b` by `git pull`
and started again in the same clone, where it went on from the tree's
results; the two commits differ only in inputs of the route stage (the
record says why). Against release 1.0 (commit `093efd9`, run 16) it
repairs slew and capacitance with margins at placement and again on the
global route's wires: the slew misses fall from 1,152 pins to 47 at SS,
capacitance passes, the clock pins' slew and the port skew pass, and hold
at FF improves from -19.2 to -9.5 ps; setup at SS after the ECO is worse,
-27.3 ps against -9.4 ps. Sign-off passes equivalence with the RTL and
the synthesised netlist, structure, all 24 gate-level runs, the
crossings, the power grid and the static drop at the workload; it fails
routing, DRC and LVS (14,031 router violations after the two detailed
passes that fit a session), setup, hold and the slew limit, and the
project's own clock check fails on insertion and skew at SS. Each open
item is listed under Status with its figure and cause.

After the release, run 18 (`runs/18_cells_grid_and_margin.rst`, commits
`35fc79f` and `71678f2`) tried the fixes that a map of run 17's router
markers points to: three cells whose pins the router cannot reach cleanly
are barred, and the M5 straps are moved onto the M3 track grid. Its two
detailed passes left 11,521 violations against run 17's 14,031. Run 19
(`runs/19_route_past_the_third_pass.rst`) routed run 18's global route
again with the flow's own limit of 64 passes: the first three passes
repeat the slow, whole-design passes of every earlier run (60,553, 11,521
and 9,581 violations), and the fourth, which no earlier run reached, took
the count to 421, the fifth to 38 and the eighth to 16, in 3 hours 39
minutes. The routing, DRC and LVS misses of every release so far come
from routes stopped after two or three passes; the build now routes
eight passes (`flow/route.mk`). A schedule that leaves out the flow's
second and third passes reached a few hundred violations only 8 minutes
sooner (268 after 188 minutes against 421 after 196), so the flow's
schedule stays. Neither run had an ECO or sign-off, and
neither is a release.

Run 20 (`runs/20_eco_route_trial.rst`) showed that a buffer ECO cannot
be routed on the routed design here: with guides only on the ECO's nets
the router routes just those, but its first pass walks the whole die at
a full pass's pace and its memory grew by about 16 GB a tenth of the
pass. Hold is therefore now repaired on the global route's wires, in
rounds that get past the flow's repair stalling at one endpoint (commit
`6b9b9dd`). Run 21 (`runs/21_release_1_0_2.rst`) is the release run of
that flow, from a fresh clone: its eight detailed passes left 15
violations, all M5 rectangle-only markers on the two trunk nets that
carry the double-width rule, and the routed design read hold at FF at
-3.5 ps before the ECO (release 1.0.1: -9.5 ps) but setup at SS at
-198.9 ps (release 1.0.1: -127.5 ps).

![Run 17, final database](runs/layout_17_release.png)

The picture is run 17's final database (`6_final.def` of commit
`2f6c85b`), drawn by `scripts/layout_picture.py --mesh`: SRAM macros in
black (the VNA pool row in the west half, the retry row in the east),
receive steering blue, the receive lanes and checks cyan, transmit and
retry red, control green, other cells (buffers, hold buffers, clock tree,
fillers) grey, and the M9 supply straps over them, VDD orange and VSS
violet.

## Targets and results

Every figure names its source. "sign-off" is the whole `signoff run
signoff/lunette_ll.toml -j 14 --record` of run 17's `make signoff`
(`runs/signoff.csv`, recorded by that run); "run 17" figures come from
the same `make signoff` of commit `2f6c85b` (its ECO stage, `make
own-checks`, `make ir`, `make views`) and from `make views-check` run
after it in the same clone. "bench" is `signoff run
signoff/lunette_ll.toml --only lock,design,bench,mutants,coverage` in the
landing run (`bash .ci/run`) of commit `35fc79f`, whose bench plants the
pool faults that release 1.0.1's did not (all four passed); run 17's
sign-off gave the same mutant figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | -27.3 ps, 258 of 34,889 endpoints, TNS -2.08 ns, after the ECO's 3,534 threshold swaps (routed, before them: -127.5 ps) | sign-off, run 17 |
| Fast corner setup | met | +141.7 ps | run 17, ECO stage |
| Hold | met | -4.4 ps at SS and -3.5 ps at TT (1 endpoint, `scan_in[13]`), -9.5 ps at FF (51 endpoints, scan inputs of queue rows); no routed hold repair | sign-off, run 17 |
| Link-clock insertion | at most 350 ps | 405.7 ps max, 354.9 ps mean at SS; 294.3 ps max, 252.9 ps mean at FF | run 17, `make clock-skew` |
| Link-clock skew | within 80 ps | 90.2 ps at SS, 74.8 ps at FF; `fab_clk` 32.9 ps at SS | run 17, `make clock-skew` |
| Clock pin slew | 60 ps at TT | passes; port skew passes at TT and FF | sign-off, run 17 |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload`; sign-off, run 17 |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off, run 17 |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | bench |
| Equivalence | final netlist equals the RTL | passes, against the RTL and the synthesised netlist (207 of 52,794 compare points by 20,000 random cycles) | sign-off, run 17 |
| Gate-level runs | bench passes on the netlists | 24 of 24, synthesised and final netlists, memory BIST among them | sign-off, run 17 |
| Instances | about 50,000 (the requirement's estimate) | 128,599 in the final netlist, taps and fillers aside (115,719 after synthesis; the corrected size in the architecture is the frozen die below) | run 17 |
| Starting utilization | 54%, 2:1 die | 54.4% in the frozen 289.44 x 144.72 um die (41,887.8 um2, goal at most 41,900); 59.9% at the end | runs 13 to 17 |
| SLVT share | at most 25% | 7.2% of 128,599 instances | run 17, `make slvt` |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at the workload) | at the workload: 1.86% VDD, 2.25% VSS (sign-off); at 1.25 times: 2.16% VDD (15.2 mV at `clkbuf_sram_5`, 91.2, 87.2 um), 2.65% VSS (18.5 mV at `clkbuf_4_5__f_link_clk_regs`, 76.1, 59.4 um) (`make ir`, `runs/ir_run17.tsv`), with each SRAM at its Liberty power plus 3.5 mW as the sign-off limits count it; with 3.5 mW as each SRAM's whole power, as the specification states it: 1.82% VDD, 2.00% VSS at 1.25 times (`make ir IR_MACRO_BASIS=total`, `runs/ir_run17_sram_total.tsv`); estimates, SRAM power assumed | sign-off, run 17 |
| Power | | 145.0 mW at the workload (estimate) | sign-off, run 17 |
| Scan shift | every chain | 32 of 32 chains (16,977 flops) return the pattern after exactly their length on the final netlist | run 17, `make scan-shift` |
| Routing | no overflow, no DRC violation | global route without overflow; 63,138 and 14,031 violations after detailed passes 1 and 2 (45.0 and 62.3 min, 45.5 and 46.7 GB at 10 threads); LVS: 626 shorts. Run 19, run 18's global route with the 64-pass limit and no sign-off: 9,581 after pass 3, 421 after pass 4, 16 after pass 8, stopped at pass 9. Run 21: 61,696 / 12,038 / 10,073 / 424 / 37 / 16 / 16 / 15 after passes 1 to 8 (3 h 31 min at 10 threads, 47.8 GB), the 15 all M5 rectangle-only markers on the two trunk nets | run 17, sign-off; run 19; run 21 |
| Electrical | slew 0.32 ns, capacitance | 47 pins over slew at SS (worst 0.334 ns), 41 at TT, 91 at FF (worst 0.358 ns, scan enable inputs of queue rows); capacitance passes | sign-off, run 17 |
| Hand-off views | read back within 10 ps a port | every view written and read back (1,403 pins joined, the netlist linked); 9 of 8,284 port slacks over 10 ps: the two reset inputs, which the models cannot time as the block does (92 to 306 ps), and `scan_out[27]` hold in `shift` at SS, 11.0 ps; the read-back is seen to fail on spoilt views (`make views-check-selftest`) | run 17, `make views-check` |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | SIGNOFF FAIL; misses in `signoff/pending` | sign-off, run 17 |

## Status

Signed off: nothing; sign-off's verdict on release 1.0.1 is SIGNOFF FAIL
with 21 groups passed (size, placement, structure, design, grid, bench,
coverage, crossings, equiv, mutants, macros, parasitics, corners,
gatesim, power, ir, rtl, exceptions, constrained, sdc, goals), two failed
(clocks, electrical) and four open (routing, drc, lvs, slack). Clocks
failed only on three pending rows that nothing fails under any more (the
clock pins' slew and the port skew pass), and electrical on the slew
limit and a capacitance row that now passes; those rows were taken out
of `signoff/pending` after the run. Each miss is a row of
`signoff/pending` with its figure and cause.

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`); a Python reference model; the full RTL
at `VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, all passing, mutants and coverage over
their bars and in CI); constraints for both modes; the whole flow to a GDS
with slew repair on the global route's wires and a routed ECO stage; the
project's own checks (`make own-checks`); the hand-off views (`make
views`, `make ir`, `make views-check`) and the integration notes
(`doc/integration.rst`); release 1.0 (run 16) and release 1.0.1 (run 17)
from fresh clones with empty build folders.

Exit criteria, run on release 1.0.1's final netlist:

- Memory BIST in gate-level simulation: `signoff run --only gatesim` with
  the bench of commit `8511de6` on release 1.0.1's synthesised and final
  netlists passed 24 of 24 runs (369 s). Its `bist` run plants a stuck
  parity bit in every row of pool macro 2, a coupling fault in pool macro
  3 and one in retry macro 8, and a bridge in pool macro 1 and in retry
  macro 6, which BIST cannot see. On the final netlist, from three random
  starts and from all ones, `BIST_RESULT` reads exactly 0x10C (pool
  macros 2 and 3, retry macro 8), so a planted fault of each macro type
  fails BIST, and the seven macros without a fault BIST can see pass
  (`runs/17_release_1_0_1.rst`, Gate-level BIST after the run). The run
  fails when a planted fault lies where BIST cannot reach it
  (`doc/verification.rst`).
- Scan shift: 32 of 32 chains (`make scan-shift`).
- Four-state reset check: passes, no unknown control output in 532 link
  cycles (`make xcheck`).
- Static drop at 1.25 times the workload's power, per rail: 2.16% on VDD (15.15 mV) and 2.65% on VSS (18.55 mV) against 3% (`make ir`, `runs/ir_run17.tsv`; an estimate that rests on the SRAM power figure of 3.5 mW a macro).

Open, each with its figure and cause:

- Routing, DRC and LVS. Release 1.0.1's route stopped after two detailed
  passes with 14,031 violations (run 17; 63,138 after the first), and
  sign-off's LVS finds 626 shorts. Run 19 found the cause: every route
  so far stopped after two or three passes, and the route converges only
  from the fourth. On run 18's global route the passes left 60,553,
  11,521 and 9,581 violations (43 to 66 minutes each at 10 threads), then
  421, 38, 17, 16 and 16 (33, 6, 8, 5 and 4 minutes). It was stopped at
  pass 9, 3 hours 39 minutes in, since the passes to the limit would not
  have ended in the session; the 16 left (nine M5 rectangle-only markers
  on two nets, one of them `link_clk` at its pin) were not seen to go. The
  router peaks at 47 GB on a machine of 48 GB and cannot resume a stopped
  route. The build now routes eight passes (about 3.6 hours, about 16
  violations left) instead of two (run 21: 15 left after eight passes,
  all M5 rectangle-only markers on the trunk nets `link_clk` and
  `net38967`, whose rule of double width reaches M5; the rule on M6 and
  M7 only is untried), which makes `make signoff` from an
  empty folder about 6.5 hours, over the six-hour aim; the flow's limit
  of 64 could add about seven hours. The M2 conflicts inside high-pin-count cells that run 18 barred
  cells for are repaired by pass 4 (`OA222x2`: 25.0 markers per 100
  instances after pass 2, 1.4 after pass 4), so no further cell is
  barred; barring four more would take the starting utilization to 56.8%,
  over the floorplan check's 56%. Run 18's strap move stays (M3 spacing
  after pass 2: 1,734 to 447).
- Setup and hold after routing. Routed, setup missed by 127.5 ps at SS
  (run 16: 86.4 ps; the tree stage ended at -54.2 ps against run 16's
  -29.3 ps, its setup repair bounded at 300 moves). The routed ECO can
  only swap thresholds on this design, because a router started from a
  routed database routes every net again (run 16: 2,207,611 violations at
  30% of the pass, 46 GB and 11 GB of swap): 3,534 swaps bring setup to
  -27.3 ps (258 endpoints). Hold misses by 9.5 ps at FF (51 endpoints,
  scan inputs of queue rows) and by 4.4 ps at SS; it needs buffers,
  which would cost a full route, and a hold repair on the global route's
  wires did not end (it kept adding buffers at one endpoint whatever its
  bound; `runs/17_release_1_0_1.rst`). A tree-stage margin of 15 ps
  (run 18) added 12,478 hold buffers against 7,602, put hold buffers on
  setup's worst paths (setup -134.7 ps after the tree) and left the
  protocol-pin corner over capacity at global routing, so the margin
  stays at 5 ps. The build now repairs hold on the global route's wires
  instead (commit `6b9b9dd`): in run 21 FF hold went from -29.2 ps there
  to +7.0 ps with 1,826 buffers and 13 by hand, and the routed design
  read -3.5 ps at FF (TNS -39.5 ps) and +6.5 ps at SS before its ECO.
- Electrical: 47 pins over 0.32 ns of slew at SS (worst 0.334 ns), 91 at
  FF (worst 0.358 ns at the scan enable inputs of queue-row flops), after
  repair with 20% margins at placement and on the global route's wires
  (run 16: 1,152 at SS, worst 0.85 ns). The rest needs buffers, as hold
  does.
- Clock tree: insertion 406 ps and skew 90 ps at SS against 350 and
  80 ps (75 ps at FF passes). Five attempts (runs 13 to 17) have missed
  it; the tree builder balances the clock gates' own tree against the
  registers by adding delay to the registers' tree. The review of the
  changed plan (finding T1) timed the plan's own tree at 364 ps to the
  far corner at SS, 383 ps with the late derate, since the H levels carry
  more wire than the budget allows; it proposes the trunk and top levels
  on M7 and SLVT `ICGx2` gates. Swapping the gates to SLVT alone moved
  the estimate by 4 ps (run 18's trials).
- Hand-off views: `make views` wrote every view from release 1.0.1's
  final database, and `make views-check` reads them back: the abstract
  under a top (1,403 pins joined) and the netlist linked in OpenROAD, and
  each timing model against the block port by port in OpenSTA, where
  8,275 of 8,284 port slacks agree within 10 ps. It fails on the other 9:
  the reset inputs' setup in every corner and mode (8; the block times
  them by `set_max_delay -ignore_clock_latency`, which Liberty cannot
  carry, so the models read 92 to 306 ps better: time the resets from
  the SDC), and output hold at `scan_out[27]` in `shift` at SS, 11.0 ps
  better in the model. `make views-check-selftest` on these views fails
  the read-back on an abstract without a pin and on a model 100 ps late,
  as it should.
- The one surviving mutant (a clock gate's clock inverted, at
  `u_rx_steer.g_queue[3].u_queue.g_bank[2].g_row[0].u_gate.u_icg`) has no
  test that kills it. In zero-delay simulation the inverted gate captures
  at the falling edge the data that the row would take at the next rising
  edge; the row's data and enable come from registers and stay steady
  through the cycle, and no queue row is read at the edge that writes it
  (a row is loaded only while free, and the head row holds a flit), so no
  port sequence that the specification allows tells the two apart. A
  pulse on `scan_en` while both clocks are high would (the normal gate's
  latch is closed then, the inverted one's open), but `scan_en` is 0 in
  functional mode, so no bench run drives it. A bench check bound into
  the clock gate wrapper was tried and taken out: sign-off does not allow
  a bench that reaches inside the design, and the mutant survived it.
- Review of the changed grid, floorplan and tree: worked from the
  requirements and the physical notes alone, it found ten faults, four
  serious (`doc/design_review.rst`, Review of the changed physical plan).
  The stale bump and strap table (G1) and the macro table (F3) are
  corrected, and the padding (F4) is restored; the thin drop margin at
  the pool row (G2, 2.80% at 1.25 times on sign-off's resistances in the
  review's model), the tree budget (T1) and the lane band sized on stale
  track counts (F1) are open.
- Size: 128,599 instances in the final netlist against the requirement's
  estimate of about 50,000, at the smallest queue depth. Receive steering
  alone maps to about 68,700 cells, mostly the shared staging store and
  the twelve VN0/VN1 queues. Sign-off's size check passes.
- Release 1.0.1 is not one unbroken `make signoff`: it was stopped in
  global routing and started again in the same clone after `git pull`
  from `20a6f9a` to `2f6c85b`, which differ only in the route stage's
  inputs and the physical design notes (`runs/17_release_1_0_1.rst`).

RTL freeze is declared at commit `1da3de0` (the D12 gate enables): the RTL
of every run since run 11. Later RTL changes need a reason from a report,
a review or a failing test, recorded in `runs/` or the review table.

## Using the repository

You need the machine's EDA tools on the path: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit, rumur (Debian package, for the
Murphi models only) and the sign-off command `signoff`, which is the
project's sign-off and the only source of a SIGNOFF PASS.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off of lock, design, bench, mutants and coverage beside the flow through global placement, then the early sign-off checks, the floorplan check and the scan-order test on the global placement |
| `make bench` | the testbench, all twelve runs, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage to the GDS, the whole sign-off run, the own checks, the views and the scaled IR |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock insertion and skew, floorplan targets on the final database |
| `make views`, `make ir` | hand-off views under `build/views`, IR drop at 1.25 times power |
| `make views-check` | reads the views back: the abstract under a top and the netlist in OpenROAD, each timing model against the block, port by port, in OpenSTA |
| `make pin-table` | writes `doc/pin_order.rst` from the views' pin list |

The test command is `bash .ci/run`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, CRC, replay, credits, storage, link init, resets |
| `doc/interface.rst` | ports, ready and credit rules, registers, concurrent events |
| `doc/microarchitecture.rst` | units, pipeline stages, signals between units |
| `doc/physical.rst` | floorplan, pins, power grid and its drop budget, clock budget, constraints and exceptions |
| `doc/integration.rst` | what chip integration needs: views, pins, budgets, insertion delay, resets, bumps and straps, SRAM caveats |
| `doc/pin_order.rst` | every run of pins by edge, layer and position (generated by `make pin-table`) |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `model/murphi/README.rst` | the protocol and pipeline models and their findings |
| `runs/` | the table of flow runs and a record of each run that decided something |
