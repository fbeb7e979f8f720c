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

**The block is not signed off.** The D12 RTL has been taken through
placement, the clock tree and routing to a GDS (run 11), and sign-off has
been run whole on it, dirty: detailed routing was stopped after three
passes with 11,809 violations, so routing, DRC and LVS fail, and slow
setup misses by 106 ps through clock skew. The clock tree misses its
insertion and skew limits. Every miss stands in `signoff/pending`. See
Status below.

![Routed layout](runs/layout_routed.png)

The picture is the GDS of run 11 (`runs/11_route_d12.rst`, layout of
commit `a4fe158`), drawn by `scripts/gds_picture.py` with the metal layers
only: the M8 and M9 mesh over the whole die, the VNA pool macros in the
west half and the retry-buffer macros in the east under the signal
routing. The placed design of run 05 is in `runs/layout_placed.png`,
drawn by `scripts/layout_picture.py` with flip-flops coloured by unit.

## Targets and results

Figures name their source. "bench" is `signoff run signoff/lunette_ll.toml
--only lock,design,bench,mutants,coverage` on commit `bf5296d` (verdict
PARTIAL, every check that ran passed). Runs 06 to 08 are the flow on the RTL
before the D12 enables, runs 09 to 11 placement, the clock tree and routing
on the RTL of commit `1da3de0` (`runs/table.csv`). "sign-off" is the whole
`signoff run signoff/lunette_ll.toml` on the GDS of run 11
(`runs/signoff_run11.rst`). Clock figures are from `make clock-skew` on the
final database of run 11 with its extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Link clock, SS | 0.941 ns | routed: WNS -106.4 ps, TNS -47.7 ns (sign-off); after the tree -55.3 ps, placed -6.7 ps | sign-off, runs 10, 09 |
| Fast corner setup | met | +126.4 ps after the tree | run 10 |
| Hold | met | routed, no ECO: -40.2 ps SS, -30.4 ps FF (364 endpoints), at scan_in ports and elsewhere | sign-off |
| Link-clock insertion | at most 350 ps | 511 ps max, 426 ps mean at SS; 364 ps max at FF | run 11, `make clock-skew` |
| Link-clock skew | within 80 ps | 143 ps at SS, 112 ps at FF; `fab_clk` 45 and 46 ps | run 11, `make clock-skew` |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload` |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` |
| Receive latency | at most 8 cycles | 6 | bench `workload` |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | bench |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | bench |
| Instances | about 50,000 | 122,113 cells placed, 139,794 after the tree | runs 09, 10; see Status |
| Starting utilization | 54%, 2:1 die | 54.4%, 286.20 x 143.10 um | run 06 |
| SLVT share | at most 25% | 3.1% of 134,417 instances | run 11, `make slvt` |
| Workload power | (sets the drop) | 144.5 mW at TT on the final netlist (estimate: SRAMs at 3.5 mW each) | sign-off after run 11 |
| Gate-level runs | bench passes on the netlists | 24 of 24 from three random starts and all ones, synthesised and final netlists | sign-off after run 11 |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at the workload) | at 1.25 times the workload: 6.40% VDD, 6.12% VSS (`make ir`); at the workload: 5.38% VDD, 5.13% VSS (sign-off); estimates, SRAM power assumed | run 11, `runs/ir_run11.tsv`, `runs/signoff_run11.rst` |
| Scan shift | every chain | 32 of 32 chains pass on the final netlist | run 11, `make scan-shift` |
| Routing | no overflow, no DRC violation | global route without overflow; 11,809 violations after three detailed passes (59,944 after the first) | run 11 |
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

Open, each with its reason:

- Detailed routing. Run 11 was stopped after three passes with 11,809
  violations, since one pass takes 30 to 50 minutes at 12 threads and
  about 48 GB at this size; its first attempt was killed for memory at
  49 GB. Many of the violations on M3 and M4 lie against the grid's via
  landings between the M2 rails and the M5 straps
  (`runs/11_route_d12.rst`).
- Slow setup, -106.4 ps after routing: output-slot registers behind a
  clock gate are clocked about 100 ps before the free-tree staging
  registers that launch their paths. Skew, not logic depth, limits it.
- Clock tree. Insertion 511 ps and skew 143 ps at SS against 350 ps and
  80 ps (run 11). The stock tree builder's depth and its coarse balancing
  of the gated subtrees cause it (`runs/07_first_clock_tree.rst`).
- Hold after routing, -40 ps: the ECO's hold repair was left out of run 11
  for time, and the scan_in ports have no input buffer.
- Static IR drop: 5.38% on VDD and 5.13% on VSS at the workload's
  144.5 mW (sign-off), and 6.40% and 6.12% at 1.25 times that power (`make
  ir`), against 3%; both are estimates with the SRAMs at 3.5 mW each. The
  grid needs denser straps.
- Gate-level runs failed in the whole run at time 0, because the bench
  counted flits and checked `scan_out` before the first reset ended. With
  the bench changed (commit `5dbeb2a`), all 24 runs pass on both netlists
  (`runs/signoff_run11.rst`).
- Size: 122,113 placed cells against the estimate of about 50,000, at the
  smallest queue depth. Receive steering alone maps to about 68,700 cells,
  mostly the shared staging store and the twelve VN0/VN1 queues.
  Sign-off's size check passes (101,910 logic cells, buffers and ties
  aside, against 150,000).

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
