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

**The RTL at the head of the tree has no signed-off layout.** After run 22 nine defects
found at the block's ports were mended: a commit while the link was up
applied the new configuration to flits already in the pipelines (the
configuration in use is now a register of its own, loaded only while the
link is down); memory BIST left receive storage to go on delivering, so
that a flit was shown twice and test patterns were shown as flits (BIST
now empties receive storage); the first cycle up sent other control flits
before the first `RETRY_REQ`, with stale values after a state-lost link
init; in the 16-bit mode the `RETRY_ACK` stood where an open pair's
second flit was due; a read at the first fabric edge after reset got no
wait state and wrong data; the synthesis stamp missed the cell list; an
error found in the cycle in which a `RETRY_REQ` reached the receive check
got no request of its own and stopped the retry timer, so that the
discard window could stay open until the link went down (a request is now
held off only in that one cycle); an error found in the cycle in which
a `RETRY_REQ` was placed, after a `RETRY_ACK` and a good flit in the same
group had moved `rx_exp`, was taken as served by that request, which
carried the old number (the request now stays needed when `rx_exp` moved
in that cycle); and at half width in the 16-bit mode a
replay whose lead null and `RETRY_ACK` filled a group alone left a group
of nulls before its first entry (the first row is now read in the lead
group's cycle). Each RTL mend has a bench phase that fails on the RTL
before it (the commit messages give the failing lines), and all twelve
bench runs pass; the stamp was tried by hand on a build folder (its
commit message). Runs 23 and 24 (`runs/23_mended_rtl.rst`,
`runs/24_tree_and_hold_branches.rst`) laid out the first five RTL mends and
changed the tree builder's settings and the global route's hold step;
run 25 (`runs/25_retry_mends_laid_out.rst`) laid out seven and reached a
global route without overflow at -61.8 ps at SS, and its detailed route
could not end in its session. Run 26 (`runs/26_retry_request_mend.rst`)
laid out all eight RTL mends (commit `f94eaf9`) and ended its tree stage
at -195.2 ps at SS; the machine and its build folder were replaced
during its global route. Run 27 (`runs/27_legalization_undo.rst`) laid
out the same RTL from an empty build folder and traced the same kind of
loss in its own tree stage (run 26's paths were never read): the
tree stage's padded legalization failed next to the protocol-layer
transmit pins and left the cells that it had already moved where it put
them (232 cells more than 20 um away, a placement buffer on the worst
path 53.7 um), which took setup at SS from -28.6 ps after the hold
repair to -146.7 ps. The flow now undoes a failed padded attempt's moves
before the unpadded pass (`flow/lunette_ll/clock_legalize.tcl`), puts
the tree stage's hold delay for endpoints short of setup on the short
branch of the hold path, and places a cell that the unpadded pass at the
global route leaves with a reach of 60 um. With that, run 27's tree
stage ends at -28.7 ps at SS and +4.6 ps at FF (run 25: -35.2 and +3.6),
and its global route (commit `d6a6124`) leaves no overflow and ends its
repair at -85.6 ps at SS and +4.9 ps at FF, with no slew or capacitance
violation. A resume from a detailed-route checkpoint
(`make route ROUTE_UNTIL=N`, `flow/lunette_ll/detail_route.tcl`)
stopped twice with DRT-1231 (a pin without an access point), so run 27
routed all eight passes from the global route in one call: 3 hours
28 minutes at 14 threads, 67,557 violations after the first pass and 5
after the eighth, all five between `VDD` and root or leaf nets of
gated queue-row clocks. The ECO's 3,560 threshold swaps took routed setup at
SS from -143.2 to -11.6 ps. Run 27's whole sign-off run on its final
database (commit `ba92d08`, whose flow is that of `d6a6124`;
`runs/27_legalization_undo.rst`) is
SIGNOFF FAIL: 22 groups passed; failed routing, drc and lvs (two
shorts between `VDD` and gated queue-row clock nets); open slack (-18.3
ps at SS, -1.0 ps at FF), clocks and electrical. It is the first sign-off of the RTL at
the head of the tree; the table below still gives run 21's figures,
which are of the RTL before the mends, with run 27's beside them where
it has them.

![Run 27, final](runs/layout_27_final.png)

The picture above is run 27's final database (`6_final.odb` of commit
`ba92d08`, drawn by `scripts/layout_picture.py --mesh` in the colours
given below; run 27's global route is `runs/layout_27_grt.png`).

**Release 1.0.2 is commit `6b9b9dd`, version 1.0.2, and it is not
signed off.** Its GDS, views and figures come from run 21, `make signoff
NUM_CORES=10` in a fresh clone with an empty build folder
(`runs/21_release_1_0_2.rst`). The run was not one command: it was
started on commit `3badd09`, stopped in global routing, brought to
`6b9b9dd` by `git pull` and started again in the same clone, where it
went on from the tree's results; the two commits differ in the route
stage's hold repair, an option of `make ir` whose default is unchanged,
a trial script and the records. The own checks, the views and the scaled
drop were run by `make own-checks`, `make views`, `make ir` and `make
views-check` in the same clone while the sign-off run of `make signoff`
was still going. Against release 1.0.1 (commit `2f6c85b`, run 17) the
route runs eight detailed passes instead of two and converges to 15
violations, all on the two clock trunk nets; sign-off's LVS fails only
on its pending row for shorts, under which nothing fails any more (626
shorts before); hold is repaired on the global route's wires, so
routed hold at FF is -3.5 ps (-9.5 before) and passes at SS; setup at SS
after the ECO is -8.2 ps (-27.3 before). Each miss is listed under
Status with its figure and cause.

Release 1.0.1 (commit `2f6c85b`, run 17) and release 1.0 (commit
`093efd9`, run 16) are described in their records.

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

Run 22 (`runs/22_leaves_margins_eco_calls.rst`, commit `0a8b307`) is a
closure run, not a release: in a clone whose build folder is a copy of
run 21's, it keeps release 1.0.2's synthesis, floorplan and placement
(their inputs' content is unchanged) and builds the tree, route, ECO and
finishing stages again with a fix for each of four of run 21's misses,
each found in run 21's reports: the clock tree puts leaf buffers back
beside their registers (run 21's 30 clock pins over 60 ps were all on one
leaf whose buffer the tree stage's legalization left 51 um away); the
trunk rule keeps the default width, since the kit's width tables admit no
double width on M5 to M7 (run 21's last router and deck markers); the
global-route repair times slew with `scan_mode` free (run 21's worst
slew, 0.487 ns, was on a `scan_mode` net that the repair had passed over
as a constant); and the routed ECO calls its threshold-swap repair again
while it gains (a second call took run 21's final database from -8.2 to
+0.1 ps). Its detailed route converged to no violation after the eighth pass
(62,387, 12,643, 10,436, 589, 32, 4, 4 and 0, in 4 hours 15 minutes at
10 threads, none a rectangle-only marker), the first route of this
design that did. On its final GDS, sign-off's router check finds no
marker (release 1.0.2: 17), its DRC finds nothing in the deck's windows
(release 1.0.2: 6 markers) and its LVS passes (`signoff run --only
drc,lvs` and `--only routing`; the routing and DRC pending rows were then
taken out).
Its routed hold at FF is -2.3 ps (TNS -3.3 ps; release 1.0.2: -3.5 ps,
TNS -39.5 ps); setup at SS is -50.0 ps after the ECO, whose second call
had reached +0.1 ps before one flop that the repair had sized up was set
back to its routed master; the ECO now keeps such a cell on its master's
faster twin after every call, which gave -23.9 ps on run 22's routes in
a trial. A clocks-only sign-off run (the clock pins' slew) was still
going at the session's end, the rest of sign-off was not run, and
every other figure below is release 1.0.2's.

![Run 22, final database](runs/layout_22_closure.png)

The picture above is run 22's final database (`6_final.def` of commit
`0a8b307`); the one below is release 1.0.2's, in the same colours.

![Run 21, final database](runs/layout_21_release.png)

The picture is run 21's final database (`6_final.def` of commit
`6b9b9dd`), drawn by `scripts/layout_picture.py --mesh`: SRAM macros in
black (the VNA pool row in the west half, the retry row in the east),
receive steering blue, the receive lanes and checks cyan, transmit and
retry red, control green, other cells (buffers, hold buffers, clock tree,
fillers) grey, and the M9 supply straps over them, VDD orange and VSS
violet.

## Targets and results

Every figure names its source. "sign-off" is the whole `signoff run
signoff/lunette_ll.toml -j 10 --record` of run 21's `make signoff`
(recorded by that run in `runs/signoff.csv`, which now holds run 27's
figures); "run 21" figures come from
the same clone and commit `6b9b9dd`: its ECO stage, and `make
own-checks`, `make views`, `make ir` and `make views-check` run there
beside the sign-off run. "bench" is `signoff run
signoff/lunette_ll.toml --only lock,design,bench,mutants,coverage` in the
landing run (`bash .ci/run`) of commit `35fc79f`; run 21's sign-off gave
the same bench and mutant figures. Rows that still name run 17 were not
measured again. The last column is run 27's (commit `ba92d08`, whose
flow is that of commit `d6a6124`, in a clone whose build folder held the
run's stages): its ECO stage, its whole `signoff run
signoff/lunette_ll.toml -j 14 --record` (`runs/signoff.csv` now holds
that run's figures) and `make own-checks` run beside it, all on its
final database.

| Target | Specification | Measured | Source | Run 27, the RTL at the head |
|---|---|---|---|---|
| Link clock, SS | 0.941 ns | -8.2 ps, 51 of 34,889 endpoints, TNS -0.176 ns, after the ECO's 3,180 threshold swaps (routed, before them: -198.9 ps) | sign-off, run 21 | -18.3 ps, 7 of 35,360 endpoints, TNS -0.058 ns, after 3,560 threshold swaps (routed, before them: -143.2 ps) |
| Fast corner setup | met | +224.6 ps | run 21, ECO stage | +241.8 ps (ECO stage) |
| Hold | met | passes at SS; -3.5 ps at FF (25 endpoints in each mode, worst into the scan input of `u_rx_check.held_payload[39]`), after hold repair on the global route's wires | sign-off, run 21 | passes at SS; -1.0 ps at FF, one endpoint in each mode (`u_config_handshake.dst_data[138]` to the scan input of `u_link_ctrl.link_config[138]`) |
| Link-clock insertion | at most 350 ps | 409.9 ps max, 363.8 ps mean at SS; 319.4 ps max, 264.9 ps mean at FF | run 21, `make clock-skew` | 414.1 ps max, 369.6 ps mean at SS; 312.2 ps max, 265.1 ps mean at FF (`make clock-skew`) |
| Link-clock skew | within 80 ps | 92.9 ps at SS, 92.6 ps at FF; `fab_clk` 29.2 ps at SS | run 21, `make clock-skew` | 83.2 ps at SS, 77.9 ps at FF; `fab_clk` 24.6 ps at SS (`make clock-skew`) |
| Clock pin slew | 60 ps at TT | 30 of 16,977 clock pins over, worst 103.35 ps at `u_tx_credit.checked_flit[277]` (release 1.0.1 passed) | sign-off, run 21 | 2 of 17,212 clock pins over, worst 73.45 ps at `u_rx_steer.u_output.g_slot[1].flit_q[28]` |
| Full-width throughput | 4 flits/cycle each way | 4.000 rx, 4.000 tx | bench `workload`; sign-off, run 21 | 4 rx, 4 tx (sign-off's bench) |
| Half, quarter width | 2 and 1 flits/cycle | 2.000 / 2.000, 1.000 / 1.000 | bench `half`, `quarter` | 2 and 1 each way (sign-off's bench) |
| Receive latency | at most 8 cycles | 6 | bench `workload` | 6 (sign-off's bench) |
| Transmit latency | at most 8 cycles | 6 full, 6 half, 6 quarter | bench | 6 (sign-off's bench) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the mended RTL; run 21: the same) | `signoff run --only lock,design,bench,mutants,coverage` on commit `beb7e6f` | passes; the same survivor (sign-off) |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches (the mended RTL) | the same run | passes (sign-off) |
| Equivalence | final netlist equals the RTL | passes, against the RTL and the synthesised netlist (200 of 52,794 compare points by 20,000 random cycles) | sign-off, run 21 | passes (sign-off) |
| Gate-level runs | bench passes on the netlists | 24 of 24, synthesised and final netlists, memory BIST among them | sign-off, run 21 | 24 of 24 (sign-off) |
| Instances | about 50,000 (the requirement's estimate) | 131,252 in the final netlist, taps and fillers aside (116,379 after synthesis; the corrected size in the architecture is the frozen die below) | run 21 | 137,370, taps, fillers and decaps aside (`make slvt`); 118,313 after synthesis |
| Starting utilization | 54%, 2:1 die | 54.4% in the frozen 289.44 x 144.72 um die (41,887.8 um2, goal at most 41,900); 60.3% at the end | runs 13 to 21 | the same die; 61.9% at the end (`make check-floorplan-final`) |
| SLVT share | at most 25% | 7.0% of 131,252 instances | run 21, `make slvt` | 7.5% of 137,370 instances (`make slvt`) |
| Static IR drop | 3% per rail at 1.25 times peak power (2.4% at the workload) | at the workload: 1.84% VDD, 1.76% VSS (sign-off); at 1.25 times: 2.18% VDD (15.3 mV at `clkbuf_sram_5`, 91.2, 87.2 um), 2.02% VSS (14.1 mV at pool macro 1, 83.7, 72.0 um) (`make ir`, `runs/ir_run21.tsv`), with each SRAM at its Liberty power plus 3.5 mW as the sign-off limits count it; with 3.5 mW as each SRAM's whole power, as the specification states it, run 17's database read 1.82% VDD, 2.00% VSS at 1.25 times (`make ir IR_MACRO_BASIS=total`, `runs/ir_run17_sram_total.tsv`); estimates, SRAM power assumed | sign-off, run 21; run 17 | at the workload: 1.89% VDD (13.2 mV at pool macro 3), 2.17% VSS (15.2 mV at `clkbuf_5_10__f_link_clk_regs`) (sign-off); at 1.25 times: 2.17% VDD (15.2 mV at `clkbuf_sram_5`), 2.54% VSS (17.8 mV at `clkbuf_5_10__f_link_clk_regs`) (`make ir`, `runs/ir_run27.tsv`); estimates |
| Power | | 146.2 mW at the workload (estimate) | sign-off, run 21 | 149.2 mW at the workload (estimate) |
| Scan shift | every chain | 32 of 32 chains (16,977 flops) return the pattern after exactly their length on the final netlist | run 21, `make scan-shift` | 32 of 32 chains, 17,212 flops (`make scan-shift`) |
| Routing | no overflow, no DRC violation | global route without overflow; 61,696 / 12,038 / 10,073 / 424 / 37 / 16 / 16 / 15 violations after detailed passes 1 to 8 (3 h 31 min at 10 threads, router peak 47.8 GB), the 15 all M5 rectangle-only markers on the trunk nets `link_clk` and `net38967`; sign-off's check: those 15 and two M4 markers between VDD and one signal net; DRC: 6 markers (M5.AUX.3, M5.W.3) on `net38967`, the same cause; LVS: no short | sign-off, run 21 | no overflow; 67,557 / 14,574 / 12,658 / 917 / 121 / 30 / 9 / 5 violations after passes 1 to 8 (3 h 28 min at 14 threads, peak 47.9 GB); the 5 and sign-off's check: VDD against gated queue-row clock nets, two shorts (M3, M4); DRC: 2 M4.AUX.3 at the M4 short; LVS: that short |
| Electrical | slew 0.32 ns, capacitance | 30 pins over slew at SS (worst 0.487 ns at `_107431_/A`), 25 at TT, 114 at FF (worst 0.344 ns, scan enable inputs of queue rows); capacitance passes | sign-off, run 21 | 74 pins over slew at SS (worst 0.365 ns), 81 at TT, 122 at FF (worst 0.391 ns), all at queue-row scan enables; capacitance passes |
| Hand-off views | read back within 10 ps a port | every view written and read back (1,403 pins joined, the netlist linked with 131,252 instances); 9 of 8,280 port slacks over 10 ps: the two reset inputs, which the models cannot time as the block does (102 to 355 ps), and `ahb_hreadyout` hold in `shift` at SS, 10.65 ps | run 21, `make views-check` | every view written from the final database (`make views`), with the same pin rows as `doc/pin_order.rst`; `make views-check` not run |
| Sign-off | SIGNOFF PASS at SS and FF, both modes | SIGNOFF FAIL; misses in `signoff/pending` | sign-off, run 21 | SIGNOFF FAIL: 22 passed; failed routing, drc, lvs; open slack, clocks, electrical |

## Status

Signed off: nothing; sign-off's verdict on release 1.0.2 is SIGNOFF FAIL
with 21 groups passed (size, structure, placement, design, grid, bench,
equiv, coverage, crossings, gatesim, parasitics, power, corners, macros,
mutants, ir, rtl, exceptions, constrained, sdc, goals), two failed (lvs,
clocks) and four open (routing, drc, slack, electrical). LVS failed only
on its pending row for shorts, under which nothing fails any more: no
short and no open was found, and the row was taken out after the run.
Clocks failed on the clock pins' slew at TT (30 of 16,977 pins over 60
ps), which release 1.0.1 passed; a row for it was added after the run.
Each miss is a row of `signoff/pending` with its figure and cause.

Landed: the specification, interface, microarchitecture and review table
in `doc/`; Murphi models of the link protocol and of the transmit credit
and retry pipeline (`make model`); a Python reference model; the full RTL
at `VN_QUEUE_DEPTH` = 8 with unit tests under `tests/unit/`; the
self-checking bench (twelve runs, all passing, mutants and coverage over
their bars and in CI); constraints for both modes; the whole flow to a GDS
with slew repair on the global route's wires and a routed ECO stage; the
project's own checks (`make own-checks`); the hand-off views (`make
views`, `make ir`, `make views-check`) and the integration notes
(`doc/integration.rst`); release 1.0 (run 16), release 1.0.1 (run 17)
and release 1.0.2 (run 21) from fresh clones with empty build folders.

Exit criteria, run on release 1.0.2's final netlist (run 21):

- Memory BIST in gate-level simulation: the sign-off run's `gatesim`
  passed 24 of 24 runs on the synthesised and final netlists. Its `bist`
  run plants a stuck parity bit in every row of pool macro 2, a coupling
  fault in pool macro 3 and one in retry macro 8, and a bridge in pool
  macro 1 and in retry macro 6, which BIST cannot see. On the final
  netlist, from three random starts and from all ones, each log prints
  `bist: faults for BIST in macros 0100001100, on parity bits in
  0001000110` and `BENCH PASS`, so `BIST_RESULT` reads the value that the
  planted faults give (pool macros 2 and 3, retry macro 8): a planted
  fault of each macro type fails BIST, and the seven macros without a
  fault BIST can see pass. The run fails when a planted fault lies where
  BIST cannot reach it (`doc/verification.rst`).
- Scan shift: 32 of 32 chains, 16,977 flops (`make scan-shift`).
- Four-state reset check: passes, no unknown control output in 532 link
  cycles (`make xcheck`).
- Static drop at 1.25 times the workload's power, per rail: 2.18% on VDD (15.27 mV) and 2.02% on VSS (14.12 mV) against 3% (`make ir`, `runs/ir_run21.tsv`; an estimate that rests on the SRAM power figure of 3.5 mW a macro).

Open, each with its figure and cause:

- The mended RTL is laid out (run 27, `runs/27_legalization_undo.rst`)
  but not signed off: SIGNOFF FAIL, 22 groups passed; failed routing,
  drc and lvs; open slack, clocks and electrical (pending rows in
  `signoff/pending`). Each miss, with its cause:
  - Routing, DRC and LVS: the eighth detailed pass left 5 markers, all
    between `VDD` and root or leaf nets of gated queue-row clocks in the
    receive steering, next to the grid's M2 to M5 via stacks: two shorts
    (M4 at 99.80, 101.24 um; M3 at 105.30, 99.07 um), which sign-off's
    router check and LVS report, and three M4 spacing markers, which it
    does not; the deck adds two M4.AUX.3 at the M4 short. No metal ECO
    was tried on them.
  - Setup at SS: -18.3 ps, 7 endpoints, TNS -0.058 ns, after the ECO's
    3,560 threshold swaps (-143.2 ps routed; the ECO's own extraction
    read -11.6 ps). The last paths want cells sized up, which needs
    routing.
  - Hold at FF: -1.0 ps on one endpoint in each mode; the path has no
    SLVT cell for the ECO to put back on LVT.
  - Electrical: 74 pins over the 0.32 ns slew limit at SS, 122 at FF,
    all queue-row scan enables (worst 0.365 ns at SS); the global
    route's repair had left none on its own wires.
  - Clock pins' slew at TT: 2 of 17,212 over 60 ps, worst 73.45 ps.
  - Clock tree: insertion 414.1 ps and skew 83.2 ps at SS (`make
    own-checks` fails on `make clock-skew` only).

  The route of all eight passes took 3 hours 28 minutes at 14 threads;
  a resume from a detailed-route checkpoint (`make route
  ROUTE_UNTIL=N`) stopped with DRT-1231 (a pin without an access point)
  twice on run 27's checkpoint after pass 0, so it has not run through on
  this design. `make signoff` from an empty folder takes about 8 hours
  here (run 27: about 3.5 hours to the global route, 3.5 of detailed
  route, 35 minutes of ECO and finishing, 68 minutes of sign-off) and
  does not fit one session.

- Routing and DRC. Release 1.0.2's route (run 21) ran the build's eight
  detailed passes at 10 threads in 3 hours 31 minutes: 61,696, 12,038,
  10,073, 424, 37, 16, 16 and 15 violations. The 15 are M5
  rectangle-only markers on the two clock trunk nets `link_clk` and
  `net38967`, which carry the tree's rule of double width and spacing on
  M5 to M7; the deck forbids an M5 horizontal width of an even multiple of
  the minimum (M5.W.3) and M5 bends (M5.AUX.3), and its 6 markers sit on
  the same net. Sign-off's router check finds those 15 and two M4
  markers between VDD and one signal net at (132.2, 111.0) um, beside
  a VDD via stack under an M5 strap. The kit's width tables admit no
  double width on M5 to M7, and the routed trunk kept the default width
  (final DEF); run 22 gives the trunk double spacing on M6 and M7 at the
  default width: its route converged to no violation after eight passes,
  and on its final GDS sign-off's router check, DRC and LVS pass (partial
  runs; run 22's record). These are closed for run 22's database, not
  yet in a whole sign-off or a release.
  Sign-off's LVS finds no short or open (release 1.0.1: 626 shorts from
  its two-pass route). The router peaks at 47.8 GB on a machine of 48 GB
  and cannot resume a stopped route (run 19), and a buffer ECO cannot be
  routed on the routed design (run 20). `make signoff` from an empty
  folder takes about 6.5 hours, over the six-hour aim.
- Setup at SS: -8.2 ps (51 endpoints, TNS -0.176 ns) after the ECO's
  3,180 threshold swaps, from -198.9 ps routed; the tree stage ended at
  -102.1 ps (its setup repair bounded at 10% of the failing endpoints)
  and the global route at -154.0 ps. A second call of the ECO's repair
  on run 21's final database reached +0.1 ps (43 more swaps), and the
  ECO now calls it again while it gains (run 22); the tree stage's
  setup loss between its repair and its end is not yet separated into
  hold buffers and legalization.
- Hold: -3.5 ps at FF (25 endpoints in each mode), passes at SS. The tree
  stage repairs hold at a 5 ps margin on placement estimates, but its
  padded legalization failed (`DPL-0036`, 75 cells by `u_tx_credit`) and
  the unpadded one moved cells, so the global route's wires read -29.2
  ps at FF. The build now repairs hold there in rounds to a 10 ps margin
  (commit `6b9b9dd`; 1,826 buffers and 13 by hand, +7.0 ps after
  legalization), since the flow's repair stalls at one endpoint, and the
  worst hold slack fell by 10.5 ps from the global route's wires to the
  routed ones. Run 22 tried a 20 ps margin: the four rounds stopped
  at their buffer bound each time with about 10,000 endpoints under the
  margin, and took 4,383 buffers and 66 minutes for +8.1 ps at FF on the
  global route's wires (run 21: +7.0 ps), so the larger margin as set
  costs more than it gives.
- Electrical: 30 pins over 0.32 ns of slew at SS (worst 0.487 ns at
  `_107431_/A`), 114 at FF (worst 0.344 ns at the scan enable inputs of
  queue-row flops), after repair with 20% margins at placement and on the
  global route's wires. The worst seven pins at SS are on the inverted
  `scan_mode` (an `INVx1` to six reset muxes), which the repair passed
  over as a constant since the flow holds `scan_mode` at 0; run 22
  repairs slew with `scan_mode` free and a 35% margin, and its global
  route ended with no slew or capacitance violation (run 21: 7).
- Clock pins' slew at TT: 30 of 16,977 clock pins over 60 ps, worst
  103.35 ps at `u_tx_credit.checked_flit[277]`, in the corner where the
  tree's padded legalization failed and the global route's hold repair
  put its buffers by hand; release 1.0.1 passed. All 30 are on one leaf
  (`clknet_leaf_7_u_tx_credit.checked_clk`), whose buffer stood 51 um
  from its registers after the tree stage's legalization; run 22 puts
  such buffers back beside their registers (`flow/lunette_ll/clock_leaves.tcl`).
- Clock tree: insertion 409.9 ps and skew 92.9 ps at SS, 319.4 and 92.6
  ps at FF, against 350 and 80 ps (run 21, `make clock-skew`). Six
  attempts (runs 13 to 17, 21) have missed it; the tree builder balances
  the clock gates' own tree against the registers by adding delay to the
  registers' tree. The review of the changed plan (finding T1) timed the
  plan's own tree at 364 ps to the far corner at SS, 383 ps with the late
  derate, since the H levels carry more wire than the budget allows; it
  proposes the trunk and top levels on M7 and SLVT `ICGx2` gates.
  Swapping the gates to SLVT alone moved the estimate by 4 ps (run 18's
  trials).
- Hand-off views: `make views` wrote every view from release 1.0.2's
  final database, and `make views-check` reads them back: the abstract
  under a top (1,403 pins joined) and the netlist linked in OpenROAD, and
  each timing model against the block port by port in OpenSTA, where
  8,271 of 8,280 port slacks agree within 10 ps (run 21). It fails on
  the other 9: the reset inputs' setup in every corner and mode (8; the
  block times them by `set_max_delay -ignore_clock_latency`, which
  Liberty cannot carry, so the models read 102 to 355 ps better: time
  the resets from the SDC), and output hold at `ahb_hreadyout` in
  `shift` at SS, 10.65 ps better in the model. `make
  views-check-selftest` was run on release 1.0.1's views, where it failed
  the read-back on an abstract without a pin and on a model 100 ps late,
  as it should; it was not run on release 1.0.2's.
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
- Size: 131,252 instances in the final netlist against the requirement's
  estimate of about 50,000, at the smallest queue depth. Receive steering
  alone maps to about 68,700 cells, mostly the shared staging store and
  the twelve VN0/VN1 queues. Sign-off's size check passes.
- Release 1.0.2 is not one unbroken `make signoff`: it was stopped in
  global routing and started again in the same clone after `git pull`
  from `3badd09` to `6b9b9dd`, which differ in the route stage's inputs,
  an option of `make ir` whose default is unchanged, a trial script and
  records; and its own checks, views and scaled drop were run as their
  own make targets in the same clone beside the sign-off run, whose
  `make signoff` was then stopped before it ran them again
  (`runs/21_release_1_0_2.rst`).

RTL freeze is declared at commit `1da3de0` (the D12 gate enables): the RTL
of runs 11 to 22. Later RTL changes need a reason from a report, a review
or a failing test, recorded in `runs/` or the review table; the eight RTL
mends after run 22 each come with a bench phase that fails without them
(their commit messages give the failing lines).

Scripts that no build, sign-off or landing run uses stay in the tree as
the trials that decided something: `scripts/grid_trial.tcl` and
`scripts/clock_trial.tcl` ran on run 11's databases (RTL of commit
`1da3de0`, scripts of commit `40ee377`, `runs/12_grid_and_tree_trials.rst`)
and `scripts/route_eco_trial.tcl` on release 1.0.1's routed database
(commit `ae722fa`, `runs/20_eco_route_trial.rst`); `scripts/tree_trial.tcl`,
`scripts/clock_groups.tcl` and `scripts/hold_trial.tcl` ran on run 23's
placement (commit `70d5ab7`, `runs/24_tree_and_hold_branches.rst`); `scripts/checkpoint_unroute.tcl` ran on run 27's checkpoint after
detailed pass 0 (commit `ba92d08`, `runs/27_legalization_undo.rst`).

## Using the repository

You need the machine's EDA tools on the path: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit, rumur (Debian package, for the
Murphi models only) and the sign-off command `signoff`, which is the
project's sign-off and the only source of a SIGNOFF PASS.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off of lock, design, bench, mutants and coverage beside the flow through global placement, then the undriven-bit lint and the four-state check of the RTL, then the early sign-off checks, the floorplan check and the scan-order test on the global placement |
| `make bench` | the testbench, all twelve runs, with Verilator |
| `make lint` | Verilator's lint of the RTL with every warning on; fails on any bit that nothing drives |
| `make xcheck` | four-state Icarus simulation of the RTL through reset, a commit and traffic; fails on an unknown control output, or an unknown bit when every register is read afterwards |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement |
| `make global-route` | the tree and the global route with its repair, to judge a change before detailed routing |
| `make route [ROUTE_UNTIL=N]` | the tree, the global route and the detailed route; with `ROUTE_UNTIL`, the detailed route stops after pass N with a checkpoint, and the next `make route` goes on from the latest checkpoint of the same global route (on this design that resume has stopped with DRT-1231; remove `route_passes/` from the results to route from the global route) |
| `make signoff` | every stage to the GDS, the whole sign-off run, the own checks, the views and the scaled IR |
| `make own-checks` | scan shift, four-state check, SLVT share, clock insertion and skew, floorplan targets on the final database |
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
