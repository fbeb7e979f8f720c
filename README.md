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

**The block is not signed off.** The last whole sign-off run is on the
GDS of run 15 (SIGNOFF FAIL; `runs/15_fixed_scan_order_bounded_route.rst`,
misses in `signoff/pending`). Run 15 built the frozen RTL from an empty
build folder through the redesigned grid, padded placement, a clock tree
on SLVT buffers and scan chains ordered by clock leaf. Its sign-off passes
equivalence with the RTL and the synthesised netlist, structure, all 24
gate-level runs, the crossings, exceptions and constraints, and the static
IR drop at the workload (1.95% VDD, 2.01% VSS against 2.4%). It fails
routing, DRC and LVS (14,573 router violations after the two detailed
passes that the build allows), slack and electrical rules (the routed
ECO's repair took slow setup from -224.5 to -8.6 ps, but its reroute ran
out of memory, so the GDS carries no routed repair) and clock slew and
skew. See Status below.

![Run 15, final database](runs/layout_15_final.png)

The picture is run 15's final database (`6_final.def`, flow inputs of
commit `0438942` with the ECO of commit `419486c`), drawn by
`scripts/layout_picture.py --mesh`: SRAM macros in black (the VNA pool
row in the west half, the retry row in the east), receive steering blue,
the receive lanes and checks cyan, transmit and retry red, control green,
other cells (buffers, hold buffers, clock tree, fillers) grey, and the M9
supply straps over them, VDD orange and VSS violet.

## Targets and results

Figures name their source. "bench" is `signoff run signoff/lunette_ll.toml
--only lock,design,bench,mutants,coverage` on commit `741eeea` (verdict
PARTIAL, all five passed; the same figures as on `bf5296d`). Runs 11 to 15
are the RTL of commit `1da3de0` (frozen) through the flow
(`runs/table.csv`); run 15 is the latest, built from an empty build
folder (flow inputs of commit `0438942`, routed ECO of commit `419486c`).
"sign-off" is the whole `signoff run signoff/lunette_ll.toml` on the GDS
of run 15 (`runs/signoff.csv`, recorded by that run). Clock figures are
from `make clock-skew` on run 15's final database with its extracted
parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | -224.5 ps, 2,177 of 34,889 endpoints, TNS -82.7 ns, routed with no routed repair; the routed ECO's repair reached -8.6 ps before its reroute, which ran out of memory | sign-off, run 15 |
| Fast corner setup | met | routed: +171.5 ps | run 15 (ECO stage) |
| Hold | met | -12.9 ps at SS (3 endpoints, `scan_in[25]` into a scan flop), -20.7 ps at FF (167 endpoints), no routed hold repair | sign-off, run 15 |
| Link-clock insertion | at most 350 ps | 414 ps max, 366 ps mean at SS; 319 ps max, 263 ps mean at FF | run 15, `make clock-skew` |
| Link-clock skew | within 80 ps | 95 ps at SS, 96 ps at FF; `fab_clk` 39 ps at SS | run 15, `make clock-skew` |
| Clock pin slew | 60 ps at TT | 39 of 16,977 pins over, worst 111.7 ps | sign-off, run 15 |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload` |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | bench; sign-off, run 15 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | bench |
| Equivalence | final netlist equals the RTL | passes, against the RTL and the synthesised netlist (201 of 52,794 compare points by 20,000 random cycles) | sign-off, run 15 |
| Gate-level runs | bench passes on the netlists | 24 of 24 from three random starts and all ones, synthesised and final netlists | sign-off, run 15 |
| Instances | about 50,000 | 127,682 in the final netlist, taps and fillers aside (122,780 placed) | run 15 |
| Starting utilization | 54%, 2:1 die | 54.4% in the frozen 289.44 x 144.72 um die (41,887.8 um2, goal at most 41,900) | runs 13 to 15 |
| SLVT share | at most 25% | 4.5% of 127,682 instances | run 15, `make slvt` |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at the workload) | at the workload: 1.95% VDD, 2.01% VSS (sign-off); at 1.25 times: 2.32% VDD, 2.35% VSS (`make ir`, `runs/ir_run15.tsv`); estimates, SRAM power assumed | sign-off, run 15 |
| Scan shift | every chain | 32 of 32 chains pass on the final netlist | run 15, `make scan-shift` |
| Routing | no overflow, no DRC violation | global route without overflow; 63,402 and 14,573 violations after detailed passes 1 and 2 (45 and 69 min, 45.8 and 46.7 GB at 10 threads); LVS: 667 shorts | run 15, sign-off |
| Electrical | slew 0.32 ns, capacitance | 1,649 pins over slew at SS (worst 0.94 ns), 9 over capacitance, no routed repair | sign-off, run 15 |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | SIGNOFF FAIL on run 15; misses in `signoff/pending` | sign-off |

## Status

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`); a Python reference model; the full RTL
at `VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, all passing, mutants and coverage over
their bars and in CI); constraints for both modes; the whole flow to a GDS
with a routed ECO stage; the project's own checks (`make own-checks`) and
the hand-off views (`make views`, `make ir`); whole sign-off runs on the
GDS of run 11 and of run 15.

Landed this round (run 15, `runs/15_fixed_scan_order_bounded_route.rst`):
a build from an empty folder to a GDS and a whole sign-off run; the scan
order after the tree fixed twice at its cause (run 14 moved a buffer that
fed logic with a chain's end; run 15 left the ports' old nets named after
the ports, which sign-off read as fighting drivers), with a test on a
placed database (`make scan-order-test`, in the landing checks) that the
scripts of both runs fail; the ECO renames nets named after ports they do
not carry, after which equivalence, structure and all 24 gate-level runs
pass; the build bounds detailed routing to two passes and the ECO's route
to one, and `make signoff` records its sign-off run; the routed ECO's
repair ran for the first time on a routed design; the redesigned grid
passes sign-off's IR check at the workload; `scripts/drc_classes.py`
places the router's violations; the reset synchronizers are moved beside
their pins after global placement, for the next run. `bash .ci/run` on a
clean clone of commit `419486c` with an empty `HOME` passed all five
checks (5 passed, 0 failed; global placement 29 minutes on five cores).

Open, each with its reason:

- Routing, DRC and LVS. Two detailed passes leave 14,573 violations
  (run 15), and sign-off's LVS finds 667 shorts. A pass takes 45 to 70
  minutes at 10 threads and the router peaks at 47 to 49 GB on a machine
  of 48 GB, so a route to zero does not fit a session. The M2 end-of-line
  keep-outs that lead (4,350 after the second pass) lie between signal
  wires inside the rows, none at a supply rail, 40 to 100 in a 20 um bin
  above 40% cell density against 1 to 33 below, with a hot spot above the
  transmit lanes at x = 200 to 260 um, y = 20 to 40 um: the next change
  is placement density there, not the grid.
- Slow setup and the electrical rules. Routed, before repair: -224.5 ps
  at SS and 1,649 pins over slew. The ECO's repair reached -8.6 ps, but
  its incremental route, in the same process as the timing data, ran out
  of memory (43.8 GB resident and 12.6 GB of swap) and was stopped; the
  reroute needs a process of its own. The worst endpoint before repair
  is the link reset synchronizer, 264 um from its pin; the move beside the
  pin (commit `4f2b153`) has not yet run through the flow.
- Hold: routed without repair, -7.1 ps at SS and -20.7 ps at FF.
- Clock tree. Insertion 414 ps and skew 95 ps at SS (run 15, routed)
  against 350 and 80 ps; 39 clock pins over 60 ps of slew at TT. Three
  attempts (run 13's settings, run 14's SLVT buffers, run 15's routed
  tree) have missed it; the tree builder balances the clock gates' own
  tree against the registers by adding delay to the registers' tree, and
  the budget in `doc/physical.rst` needs a tree built to it.
- Hand-off: `make views` wrote every view from run 15's final database,
  and `make views-check` reads the abstract and netlist back (1,403 pins
  joined, 127,682 instances), but its timing comparison fails: input setup
  and hold and most output setup agree with the block within 1 ps, while
  the models' output hold at `phy_tx_data` and `pl_rx_flit` is about 11 to
  17 ps more optimistic than the block (1,993 port slacks over the 10 ps
  tolerance in all, 1,508 of them output hold at those two buses), and the two reset inputs, timed by `set_max_delay` in the
  block, differ by up to 318 ps. `make views-check-selftest` passes on
  run 15's views: the abstract without a pin is caught, and a slow
  functional model 100 ps late fails at 1,362 ports against 677 for the
  true model (its first run added 0.1 to the tables, which are in ps, and
  saw no change; the self-test now reads the model's time unit).
- Release 1.0 is not made: run 15 ran as `make place`, `make cts` and
  `make signoff` on three commits, with the ECO restarted twice, not as
  one `make signoff` from a clean checkout, and its sign-off fails.
- The review of the changed grid, floorplan and tree by a reviewer with no
  part in them has not been held: no such reviewer was available.
- The one surviving mutant (a clock gate's clock inverted, at
  `u_rx_steer.g_queue[3].u_queue.g_bank[2].g_row[0].u_gate.u_icg`) has no
  test that kills it. In zero-delay simulation the inverted gate captures
  at the falling edge the data that the row would take at the next rising
  edge, and no queue row is read at the edge that writes it, so no port
  sequence tells the two apart. A bench check bound into the clock gate
  wrapper was tried and taken out: sign-off does not allow a bench that
  reaches inside the design, and the mutant survived it.
- Size: 122,780 placed cells against the estimate of about 50,000, at the
  smallest queue depth. Receive steering alone maps to about 68,700 cells,
  mostly the shared staging store and the twelve VN0/VN1 queues.
  Sign-off's size check passes.

RTL freeze is declared at commit `1da3de0` (the D12 gate enables): the RTL
of the routed GDS of run 11. Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/` or the review
table.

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
