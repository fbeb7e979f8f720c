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

**Release 1.0 is commit `093efd9`, version 1.0, and it is not signed
off.** Its GDS, views and figures come from run 16, `make signoff` in a
clean checkout with an empty build folder
(`runs/16_release_1_0.rst`), which went out from the best routed
database this machine can make in a session: sign-off gives SIGNOFF
FAIL. Synthesis to detailed routing ran on commit `fd390c8`; the routed
ECO failed twice in that run and was rewritten, so the ECO, the finishing
steps, sign-off, the own checks and the views ran on commit `093efd9`,
continuing from the routed database (the record says how). Sign-off
passes equivalence with the RTL and the synthesised netlist, structure,
all 24 gate-level runs, the crossings, the power grid and the static drop
at the workload; it fails routing, DRC and LVS (13,413 router violations
after the two detailed passes that fit a session), and misses slow setup
by 9.4 ps, hold by up to 19.2 ps at FF, the slew limit and the clock
tree's limits. Each open item is listed under Status with its figure and
cause.

![Run 16, final database](runs/layout_16_release.png)

The picture is run 16's final database (`6_final.def` of commit
`093efd9`), drawn by `scripts/layout_picture.py --mesh`: SRAM macros in
black (the VNA pool row in the west half, the retry row in the east),
receive steering blue, the receive lanes and checks cyan, transmit and
retry red, control green, other cells (buffers, hold buffers, clock tree,
fillers) grey, and the M9 supply straps over them, VDD orange and VSS
violet.

## Targets and results

Every figure names its source. "sign-off" is the whole `signoff run
signoff/lunette_ll.toml -j 14 --record` of run 16's `make signoff`
(`runs/signoff.csv`, recorded by that run); "run 16" figures come from
the same `make signoff` (its ECO stage, `make own-checks`, `make ir`,
`make views`) on commit `093efd9`, and from its routing stage on commit
`fd390c8`. "bench" is `signoff run signoff/lunette_ll.toml --only
lock,design,bench,mutants,coverage` on commit `741eeea` (all five passed);
run 16's sign-off repeats the bench, mutant and coverage figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | -9.4 ps, 32 of 34,889 endpoints, TNS -0.11 ns, after the ECO's 3,477 threshold swaps (routed, before them: -86.4 ps, 3,261 endpoints) | sign-off, run 16 |
| Fast corner setup | met | +152.5 ps | run 16, ECO stage |
| Hold | met | -1.0 ps at SS (1 endpoint), -10.1 ps at TT (5), -19.2 ps at FF (67 endpoints, shift paths into scan inputs); no routed hold repair | sign-off, run 16 |
| Link-clock insertion | at most 350 ps | 410.3 ps max, 359.6 ps mean at SS; 314.2 ps max, 256.9 ps mean at FF | run 16, `make clock-skew` |
| Link-clock skew | within 80 ps | 92.5 ps at SS, 92.2 ps at FF; `fab_clk` 35.1 ps at SS | run 16, `make clock-skew` |
| Clock pin slew | 60 ps at TT | 9 of 16,977 pins over, worst 66.3 ps; port skew 47.4 ps at TT and 50.9 ps at FF against 47.05 ps | sign-off, run 16 |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload`; sign-off, run 16 |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off, run 16 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | bench |
| Equivalence | final netlist equals the RTL | passes, against the RTL and the synthesised netlist (203 of 52,794 compare points by 20,000 random cycles) | sign-off, run 16 |
| Gate-level runs | bench passes on the netlists | 24 of 24, synthesised and final netlists, memory BIST among them | sign-off, run 16 |
| Instances | about 50,000 (the requirement's estimate) | 127,849 in the final netlist, taps and fillers aside (122,789 placed; the corrected size in the architecture is the frozen die below) | run 16 |
| Starting utilization | 54%, 2:1 die | 54.4% in the frozen 289.44 x 144.72 um die (41,887.8 um2, goal at most 41,900) | runs 13 to 16 |
| SLVT share | at most 25% | 6.8% of 127,849 instances | run 16, `make slvt` |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at the workload) | at the workload: 1.85% VDD, 1.98% VSS (sign-off); at 1.25 times: 2.13% VDD (14.9 mV at `clkbuf_sram_5`, 91.2, 87.2 um), 2.30% VSS (16.1 mV at 76.2, 67.0 um) (`make ir`, `runs/ir_run16.tsv`); estimates, SRAM power assumed | sign-off, run 16 |
| Power | | 144.6 mW at the workload (estimate) | sign-off, run 16 |
| Scan shift | every chain | 32 of 32 chains (16,977 flops) return the pattern after exactly their length on the final netlist | run 16, `make scan-shift` |
| Routing | no overflow, no DRC violation | global route without overflow; 62,066 and 13,413 violations after detailed passes 1 and 2 (42.6 and 67.0 min, 45.7 and 46.7 GB at 10 threads); LVS: 619 shorts | run 16, sign-off |
| Electrical | slew 0.32 ns, capacitance | 1,152 pins over slew at SS (worst 0.85 ns, at the `scan_out` buffers' inputs), 3 over capacitance | sign-off, run 16 |
| Hand-off views | read back within 10 ps a port | every view written and read back (1,403 pins joined, the netlist linked); 13 of 8,284 port slacks over 10 ps: the two reset inputs, which the models cannot time as the block does (93 to 416 ps), and 5 output hold slacks 10.1 to 12.8 ps | run 16, `make views-check` |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | SIGNOFF FAIL; misses in `signoff/pending` | sign-off, run 16 |

## Status

Signed off: nothing; sign-off's verdict on release 1.0 is SIGNOFF FAIL
with 21 groups passed (size, placement, structure, design, grid, bench,
coverage, crossings, equiv, mutants, macros, parasitics, corners,
gatesim, power, ir, rtl, exceptions, constrained, sdc, goals), three
failed (lvs, clocks, electrical) and three open (routing, drc, slack).
Each miss is a row of `signoff/pending` with its figure and cause.

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`); a Python reference model; the full RTL
at `VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, all passing, mutants and coverage over
their bars and in CI); constraints for both modes; the whole flow to a GDS
with a routed ECO stage; the project's own checks (`make own-checks`);
the hand-off views (`make views`, `make ir`, `make views-check`) and the
integration notes (`doc/integration.rst`); release 1.0 from a clean
checkout (run 16).

Exit criteria, run on release 1.0's final netlist:

- Memory BIST in gate-level simulation: sign-off's gate-level runs (24 of
  24 pass, the final netlist among them) include the `bist` run, which
  plants a bridge in pool macro 1 and in retry macro 6 and a coupling
  fault in retry macro 8, and wants `BIST_RESULT` exactly 0x100: the
  retry macro type's planted fault fails BIST, and the other nine macros
  pass. No planted fault is seen to fail BIST in the pool macro type:
  BIST never reports a pool macro (`doc/verification.rst`, What is not
  covered), so that part of the criterion is not met.
- Scan shift: 32 of 32 chains (`make scan-shift`).
- Four-state reset check: passes, no unknown control output in 532 link
  cycles (`make xcheck`).
- Static drop at 1.25 times the workload's power, per rail: 2.13% on VDD (14.94 mV) and 2.30% on VSS (16.10 mV) against 3% (`make ir`, `runs/ir_run16.tsv`; an estimate that rests on the SRAM power figure of 3.5 mW a macro).

Open, each with its figure and cause:

- Routing, DRC and LVS. Two detailed passes leave 13,413 violations
  (run 16; 62,066 after the first), and sign-off's LVS finds 619 shorts.
  A pass takes 43 to 67 minutes at 10 threads and the router peaks at
  47 GB with swap on a machine of 48 GB, so a route to zero does not fit
  a session; three well-founded attempts (runs 11, 14 and 15 with
  padding, reserves and the grid's via landings; run 16 repeats run
  15's placement) have missed it. The M2 end-of-line keep-outs that lead
  (4,176 after the second pass) lie between signal wires inside the rows,
  with a hot spot above the transmit lanes at x = 200 to 260 um, y = 20
  to 40 um, where cell density is only 44 to 48%: the lane maps' wiring,
  not density alone, is the next lead.
- Setup and hold after routing. Routed, setup missed by 86.4 ps at SS
  (the reset synchronizers beside their pins took the tree stage's
  figure from -110.7 to -29.3 ps). The routed ECO can only swap
  thresholds on this design, because a router started from a routed
  database routes every net again (run 16: 2,207,611 violations at 30%
  of the pass, 46 GB and 11 GB of swap): 3,477 swaps bring setup to
  -9.4 ps (32 endpoints). Hold misses by 19.2 ps at FF (67 endpoints,
  shift paths into scan inputs) and needs buffers, which would cost a
  full route.
- Electrical: 1,152 pins over 0.32 ns of slew at SS, worst 0.85 ns at
  the inputs of the `scan_out` buffers, which the scan order puts at the
  ports, far from the chains' last flops; 3 flop outputs over capacitance.
  Both need buffers, as hold does.
- Clock tree: insertion 410 ps and skew 92 ps at SS against 350 and
  80 ps; 9 clock pins over 60 ps of slew at TT; port skew at FF 50.9 ps
  against 47.05 ps. Four attempts (runs 13 to 16) have missed it; the tree
  builder balances the clock gates' own tree against the registers by
  adding delay to the registers' tree, and the budget in
  `doc/physical.rst` needs a tree built to it.
- Hand-off views: `make views` wrote every view from release 1.0's final
  database, and `make views-check` reads them back: the abstract under a
  top (1,403 pins joined) and the netlist linked in OpenROAD, and each
  timing model against the block port by port in OpenSTA, where 8,271 of
  8,284 port slacks agree within 10 ps. It fails on the other 13: the
  reset inputs' setup in every corner and mode (8; the block times them
  by `set_max_delay -ignore_clock_latency`, which Liberty cannot carry,
  so the models read 93 to 416 ps better: time the resets from the SDC),
  and output hold at `scan_out[24]`, `scan_out[27]` and, in `shift`,
  `ahb_hreadyout`, 10.1 to 12.8 ps better in the models. `make
  views-check-selftest` was not run on these views (on run 15's it
  passed).
- The one surviving mutant (a clock gate's clock inverted, at
  `u_rx_steer.g_queue[3].u_queue.g_bank[2].g_row[0].u_gate.u_icg`) has no
  test that kills it. In zero-delay simulation the inverted gate captures
  at the falling edge the data that the row would take at the next rising
  edge; the row's data and enable come from registers and stay steady
  through the cycle, and no queue row is read at the edge that writes it
  (a row is loaded only while free, and the head row holds a flit), so no
  port sequence tells the two apart. A bench check bound into the clock
  gate wrapper was tried and taken out: sign-off does not allow a bench
  that reaches inside the design, and the mutant survived it.
- The review of the changed grid, floorplan and tree by a reviewer with no
  part in them has not been held: no such reviewer was available.
- Size: 122,789 placed cells against the requirement's estimate of about
  50,000, at the smallest queue depth. Receive steering alone maps to
  about 68,700 cells, mostly the shared staging store and the twelve
  VN0/VN1 queues. Sign-off's size check passes.
- Release 1.0 is not one unbroken `make signoff`: the ECO was rewritten
  twice during the run (`runs/16_release_1_0.rst`), and the stages up to
  routing ran on commit `fd390c8`, whose inputs to those stages equal
  `093efd9`'s but for two routing variables that nothing read.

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
