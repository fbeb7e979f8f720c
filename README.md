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

**The block is not signed off.** It has been taken through placement
only; the clock tree, routing, GDS and a whole sign-off run are still to
come. See Status below.

![Placed layout](runs/layout_placed.png)

The picture is the placed design of run 05 (`runs/05_first_placement.rst`),
drawn by `scripts/layout_picture.py`: the VNA pool row in the west, the
retry-buffer row with its mirrored pairs in the east, and flip-flops
coloured by unit (blue receive steering, cyan receive front end, red
transmit and retry buffer, green control). Grey cells are gates whose names
the flat netlist does not keep.

## Targets and results

Figures name their source. "bench" is `signoff run signoff/lunette_ll.toml
--only lock,design,bench` on commit `3363edd` plus the power-window name fix
(verdict PARTIAL, bench OPEN with one listed miss). "run 05" is the flow
through detailed placement (`runs/table.csv`), on the same RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | placed WNS -4.4 ps, TNS -15.0 ps (target: within 47 ps) | run 05, placement parasitics, ideal clock |
| Fast corner setup | met | WNS +178 ps | run 05 |
| Hold | met | -4.1 ps slow, -8.4 ps fast, before the tree and hold repair | run 05 |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload` |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Instances | about 50,000 | 118,452 placed (112,195 at synthesis) | run 05; see Status |
| Starting utilization | 54%, 2:1 die | 54.4%, 286.20 x 143.10 um | run 05 |
| SLVT share | at most 25% | 0.8% | run 05 |
| Clock insertion, skew | 350 ps, 80 ps | not built yet | |
| Static IR drop | 2.4% per rail at workload power | not run yet | |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | not run beyond lock, design and bench | |

## Status

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`), whose ten findings are folded into the
specification; a Python reference model; the full RTL at
`VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, 3.3 s together); constraints for both
modes; and a flow through detailed placement on the designed floorplan,
with its checks.

Open, each with its reason:

- `reset_link` fails in the bench (listed in `tb/pending`). After the far
  end's own link reset the bench sees flits that it sent before the reset
  delivered afterwards. A probe of the steering unit showed the pool
  emptied at the state reset (126 free rows), so the fault may lie in the
  bench's bookkeeping rather than the RTL. This is not settled.
- Mutants: 25 of 30 caught in a trial run (26 needed), so mutants are not
  yet in CI. Coverage is not yet measured.
- Size: 118,452 placed instances against the estimate of about 50,000, at
  the smallest queue depth. Receive steering alone maps to about 68,700
  cells, mostly the shared 22-flit staging store (28,400) and the twelve
  VN0/VN1 queues (24,000). A per-class store was tried and was either
  unsafe (12 flits) or larger (20 flits); see the review table, D11.
- Clock tree, routing, GDS, hand-off views, power and IR, the scan shift
  simulation and a whole sign-off run are not done.

RTL freeze is not declared.

## Using the repository

You need the machine's EDA tools on the path: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit, rumur (Debian package, for the
Murphi models only) and the sign-off command `signoff`, which is the
project's sign-off and the only source of a SIGNOFF PASS.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off of lock, design and bench, the flow through global placement, the early sign-off checks and the floorplan check |
| `make bench` | the testbench, all twelve runs, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage and the whole sign-off run |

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
