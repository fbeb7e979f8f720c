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

**The block is not signed off.** It has been taken through placement, the
clock tree and global routing of the D12 RTL. Detailed routing of that
design (run 11) left 13,300 violations after its second pass, with a
third pass running when this was written, so there is no GDS and no whole
sign-off run recorded yet; both follow from the same flow (`make
signoff`). The clock tree misses its insertion and skew limits, and
slow-corner setup after the tree misses by 55 ps through that skew. See
Status below.

![Placed layout](runs/layout_placed.png)

The picture is the placed design of run 05 (`runs/05_first_placement.rst`),
drawn by `scripts/layout_picture.py`: the VNA pool row in the west, the
retry-buffer row with its mirrored pairs in the east, and flip-flops
coloured by unit (blue receive steering, cyan receive front end, red
transmit and retry buffer, green control). Grey cells are gates whose names
the flat netlist does not keep.

## Targets and results

Figures name their source. "bench" is `signoff run signoff/lunette_ll.toml
--only lock,design,bench,mutants,coverage` on commit `bf5296d` (verdict
PARTIAL, every check that ran passed). Runs 06 to 08 are the flow on the RTL
before the D12 enables, runs 09 to 11 placement, the clock tree and routing
on the RTL of commit `1da3de0` (`runs/table.csv`). Clock figures are from `make
clock-skew --clock-layer M5` on the tree of run 10 with placement parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | D12 RTL: placed WNS -6.7 ps, after the tree -55.3 ps, TNS -11.9 ns (before D12: -7.1 ps and -105.3 ps) | runs 09, 10 (06, 07) |
| Fast corner setup | met | +126.4 ps | run 10 |
| Hold | met | +5.5 ps slow, +0.9 ps fast after 10,370 hold buffers | run 10 |
| Link-clock insertion | at most 350 ps | 554 ps max, 439 ps mean at SS; 387 ps max at FF | run 10 |
| Link-clock skew | within 80 ps | 165 ps at SS, 123 ps at FF | run 10 |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload` |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | bench |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | bench |
| Instances | about 50,000 | 122,113 cells placed, 139,794 after the tree | runs 09, 10; see Status |
| Starting utilization | 54%, 2:1 die | 54.4%, 286.20 x 143.10 um | run 06 |
| SLVT share | at most 25% | 3.0% | run 10 |
| Static IR drop | 3% per rail at 1.25 times peak power | 19.0% VDD, 16.2% VSS with a stand-in activity on the placed design (estimate) | `runs/08_ir_on_placement.rst` |
| Scan shift | every chain | 32 of 32 chains pass on the tree database | `make scan-shift` |
| Routing | no overflow, no DRC violation | D12 RTL: global route without overflow; 59,944 violations after the first detailed pass, 13,300 after the second (before D12: 72,578 after the first, stopped) | run 11 (08) |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | not yet run whole | |

## Status

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`); a Python reference model; the full RTL
at `VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, all passing, mutants and coverage over
their bars and in CI); constraints for both modes; the flow through
placement and the clock tree, and the scripts of routing, a routed ECO
stage and finishing, of which routing was run on the D12 tree with a limit
of three detailed passes (run 11) and the ECO and finishing have not yet
run; the project's own checks (`make own-checks`) and the hand-off views (`make
views`, `make ir`).

Open, each with its reason:

- Clock gate enables (review table, D12). The tree of run 07 clocked the
  gates of the staging entries and the VN0/VN1 queue rows about 200 ps
  before the registers that launch their enables (slow setup -105 ps after
  bounded repair). The RTL change at commit `1da3de0` takes every enable
  from registered state, and its tree (run 10) ends at -55.3 ps, now
  limited by skew between gated and free registers
  (`runs/10_tree_with_early_enables.rst`).
- Clock tree. Insertion 554 ps and skew 165 ps at SS against 350 ps and
  80 ps (run 10; run 07 had 520 ps and 159 ps). The stock tree builder's depth and its balancing of the gated
  subtrees cause it (`runs/07_first_clock_tree.rst`).
- Static IR drop. With a stand-in activity the placed design drops 19% on
  VDD at 1.25 times power. The figure from the workload's power awaits the
  final netlist, and the grid will likely need denser straps.
- Size: 117,868 placed cells against the estimate of about 50,000, at the
  smallest queue depth. Receive steering alone maps to about 68,700 cells,
  mostly the shared staging store and the twelve VN0/VN1 queues.
  Sign-off's size check passes (112,180 synthesized cells).
- A whole sign-off run, the GDS and the hand-off views on the final
  database are not yet recorded.

RTL freeze is not declared.

## Using the repository

You need the machine's EDA tools on the path: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit, rumur (Debian package, for the
Murphi models only) and the sign-off command `signoff`, which is the
project's sign-off and the only source of a SIGNOFF PASS.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off of lock, design, bench, mutants and coverage beside the flow through global placement, then the early sign-off checks and the floorplan check |
| `make bench` | the testbench, all twelve runs, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage to the GDS, the whole sign-off run, the own checks, the views and the scaled IR |
| `make own-checks` | scan shift, four-state reset check, SLVT share, clock insertion and skew, floorplan targets on the final database |
| `make views`, `make ir` | hand-off views under `build/views`, IR drop at 1.25 times power |

The test command is `bash .ci/run`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, CRC, replay, credits, storage, link init, resets |
| `doc/interface.rst` | ports, ready and credit rules, registers, concurrent events |
| `doc/microarchitecture.rst` | units, pipeline stages, signals between units |
| `doc/physical.rst` | floorplan, pins, power grid, constraints and exceptions |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `model/murphi/README.rst` | the protocol and pipeline models and their findings |
| `runs/` | the table of flow runs and a record of each run that decided something |
