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

**The block is not signed off.** The last whole sign-off run is on the GDS
of run 11 (SIGNOFF FAIL, every miss in `signoff/pending`). Run 14 takes the
frozen RTL through the redesigned power grid, padded placement, a clock
tree on SLVT buffers and scan chains ordered by clock leaf after the tree:
its tree stage needs 7,517 hold buffers where run 13 needed 13,664, and its
global route has no overflow; its detailed route is the open problem, with
61,323 violations after the first pass and 13,611 after the second, as in
run 11
(`runs/14_scan_order_and_slvt_tree.rst`). See Status below.

![Run 14 after the clock tree](runs/layout_14_tree.png)

The picture is run 14 after the clock tree (`4_cts.odb` of commit
`c378cb0`), drawn by `scripts/layout_picture.py --mesh`: SRAM macros in
black (the VNA pool row in the west half, the retry row in the east, two of
its mirrored pairs abutting), receive steering blue, the receive lanes and
checks cyan, transmit and retry red, control green, other cells (buffers,
hold buffers, clock tree) grey, and the M9 supply straps over them, VDD
orange and VSS violet. The routed GDS of run 11 is in
`runs/layout_routed.png`.

## Targets and results

Figures name their source. "bench" is `signoff run signoff/lunette_ll.toml
--only lock,design,bench,mutants,coverage` on commit `741eeea` (verdict
PARTIAL, all five passed; the same figures as on `bf5296d`). Runs 06 to 08 are the flow on the RTL
before the D12 enables, runs 09 to 11 placement, the clock tree and routing
on the RTL of commit `1da3de0`, and run 13 the same RTL with the new grid,
padded placement and the tuned tree, and run 14 the same with SLVT tree
buffers and scan chains ordered by clock leaf (`runs/table.csv`). "sign-off" is the whole
`signoff run signoff/lunette_ll.toml` on the GDS of run 11
(`runs/signoff_run11.rst`). Clock figures are from `make clock-skew` on the
final database of run 11 with its extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | routed: WNS -106.4 ps, TNS -47.7 ns (sign-off, run 11); after the tree on placement parasitics: run 14 -91.5 ps, TNS -8.9 ns (worst: the `link_rst_n` input path under its `set_max_delay`), run 13 -171.8 ps, TNS -40.2 ns | sign-off, runs 14, 13 |
| Fast corner setup | met | +51.1 ps after the tree (run 14, placement parasitics) | run 14 |
| Hold | met | routed, no ECO: -40.2 ps SS, -30.4 ps FF (364 endpoints), at scan_in ports and elsewhere (run 11); after the tree's hold repair: +13.4 ps SS, +4.2 ps FF on placement parasitics (run 14) | sign-off, run 14 |
| Link-clock insertion | at most 350 ps | run 14 tree: 434 ps max, 387 ps mean at SS, 324 ps max, 274 ps mean at FF (placement estimate); run 13: 477 ps max at SS; run 11 routed: 511 ps max at SS, 364 ps at FF | runs 14, 13, 11, `make clock-skew` |
| Link-clock skew | within 80 ps | run 14 tree: 85 ps at SS, 82 ps at FF (placement estimate); run 13: 93 and 82 ps; run 11 routed: 143 and 112 ps; `fab_clk` 33 and 28 ps (run 14) | runs 14, 13, 11, `make clock-skew` |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload` |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | bench |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | bench |
| Instances | about 50,000 | 122,780 cells placed, 133,221 after the tree (139,364 in run 13) | run 14; see Status |
| Starting utilization | 54%, 2:1 die | 54.4% in the frozen 289.44 x 144.72 um die (41,887.8 um2, goal at most 41,900) | runs 13, 14 |
| SLVT share | at most 25% | 4.9% after the tree (run 14, the tree's buffers SLVT); 3.1% of 134,417 instances routed (run 11, `make slvt`) | runs 14, 11 |
| Workload power | (sets the drop) | 144.5 mW at TT on the final netlist (estimate: SRAMs at 3.5 mW each) | sign-off after run 11 |
| Gate-level runs | bench passes on the netlists | 24 of 24 from three random starts and all ones, synthesised and final netlists | sign-off after run 11 |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at the workload) | at 1.25 times the workload: 6.40% VDD, 6.12% VSS (`make ir`); at the workload: 5.38% VDD, 5.13% VSS (sign-off); estimates, SRAM power assumed; with run 13's grid on run 11's database (own solve with sign-off's resistances): 1.88% VDD, 2.18% VSS at the workload | runs 11, 12; `runs/ir_run11.tsv`, `runs/12_grid_and_tree_trials.rst` |
| Scan shift | every chain | 32 of 32 chains pass on the final netlist | run 11, `make scan-shift` |
| Routing | no overflow, no DRC violation | run 14: global route without overflow after four extra iterations; 61,323 and 13,611 violations after detailed passes 1 and 2 (48 and 72 min, 45.5 and 46.7 GB at 10 threads); run 11: 59,944, 13,300 and 11,809 after three passes | runs 14, 11 |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | run whole on run 11, see `runs/signoff_run11.rst`; misses in `signoff/pending` | sign-off |

## Status

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`); a Python reference model; the full RTL
at `VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, all passing, mutants and coverage over
their bars and in CI); constraints for both modes; the whole flow to a GDS
(run 11), with a routed ECO stage that has not yet run on a routed design;
the project's own checks (`make own-checks`) and the hand-off views (`make
views`, `make ir`); a first whole sign-off run on the GDS of run 11.

Landed this round (run 14, `runs/14_scan_order_and_slvt_tree.rst`): the
tree on SLVT buffers (434 ps insertion and 85 ps skew at SS against run
13's 477 and 93, placement estimate); scan chains ordered again by clock
leaf once the tree is built, which cut the scan inputs missing hold before
repair from 5,225 to 1,231 and the tree stage's hold buffers from 13,664
to 7,517, and took setup after the tree from -171.8 to -91.5 ps; global
route with no overflow; routing that checks legality without padding; the
ECO bars the flow's `DONT_USE_CELLS`; `scripts/route_passes.py` for each
detailed pass's violations, minutes and memory; `views-check --only` and
`make views-check-selftest`. `bash .ci/run` on a clean clone of commit
`df2e7b9` with an empty `HOME` passed all four checks (4 passed, 0
failed; global placement took 29 minutes on seven cores).

Open, each with its reason:

- Routing. Run 14's first detailed pass left 61,323 violations (M2
  end-of-line keep-outs 17,964, M2 shorts 3,781, M2 end-of-line 3,054,
  and spacing and cut spacing on M3 and M4), as many as run 11's 59,944
  without cell padding: the padding did not reach the cause. At 48 to 90
  minutes a pass at 10 threads and 47 GB, a route to zero does not fit a
  session, so run 14 is bounded to three passes (13,611 violations after
  the second, as run 11's 13,300) to reach sign-off, and routing, DRC and
  LVS stay open. The cause of the M2 keep-outs is not
  yet found.
- Slow setup. Run 14 after the tree: -91.5 ps (TNS -8.9 ns) on placement
  parasitics; the worst paths are the `link_rst_n` input under its
  `set_max_delay` of one link period, where the reset synchronizer sits
  far from its pin at the south-west corner. Run 11 routed: -106.4 ps.
- Clock tree. Insertion 434 ps and skew 85 ps at SS (run 14, placement
  estimate) against 350 and 80 ps. The tree builder balances the clock
  gates' own tree against the registers by adding delay to the registers'
  tree; the budget in `doc/physical.rst` needs a tree built to it. Two
  attempts (run 13's settings, run 14's SLVT buffers) have missed it.
- Static IR drop: run 13's grid gives 1.88% and 2.18% at the workload on
  run 11's database (own solve); sign-off has not yet judged it on a
  routed run of the new grid. Run 11 is 5.38% and 5.13% (sign-off).
- Hand-off: `make views-check` fails on the views of run 11. The abstract
  and netlist read back, and input setup and hold and output setup agree
  with the block within 1 ps, but the timing models' clock-to-output arcs
  for hold come about 20 ps later than the block's own early paths (for
  example 496.2 against 475.7 ps at `phy_tx_data[0]`, SS), which would hide
  hold misses at the top, and the two reset inputs, timed by
  `set_max_delay` in the block, are not carried the same way.
- `make views-check-selftest` (an abstract without a pin, a timing model
  100 ps late) is written but has not run: it needs the views of a routed
  run, and none was made in this round.
- The review of the changed grid, floorplan and tree by a reviewer with no
  part in them has not been held: no such reviewer was available.
- The one surviving mutant (a clock gate's clock inverted, at
  `u_rx_steer.g_queue[3].u_queue.g_bank[2].g_row[0].u_gate.u_icg` in the
  CI run of commit `df2e7b9`) has no test that kills it. In zero-delay simulation the inverted gate captures at the
  falling edge the data that the row would take at the next rising edge,
  and no queue row is read at the edge that writes it, so no port
  sequence tells the two apart; the interface specification does not
  define the data outputs while not valid, where the difference might
  show.
- Size: 122,780 placed cells against the estimate of about 50,000, at the
  smallest queue depth. Receive steering alone maps to about 68,700 cells,
  mostly the shared staging store and the twelve VN0/VN1 queues.
  Sign-off's size check passes (101,910 logic cells, buffers and ties
  aside).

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
