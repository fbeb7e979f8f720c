Run 15: the fixed scan order, a bounded route, the routed ECO and a whole sign-off
===================================================================================

Run 15 builds the frozen RTL (commit ``1da3de0``) from an empty build
folder with run 14's settings and three changes: the scan order after the
tree moves only the buffers that serve a scan output alone (commit
``58f360b``, the cause of run 14's failed equivalence), the build bounds
detailed routing to two passes and the ECO's incremental route to one
(commit ``0438942``), and the routed ECO repairs slew, capacitance,
fanout, setup and hold for the first time on a routed design. Placement
and the tree ran as ``make place`` (commit ``2fa9349``, whose placement
inputs are unchanged to this day) and ``make cts`` (commit ``58f360b``),
then ``make signoff NUM_CORES=10 SIGNOFF_ARGS="-j 14 --record"`` (commit
``0438942``; the bench check of commit ``aef8f07`` was committed before
the sign-off run read the bench).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Peak memory, GB
   * - synthesis
     - 1
     - 5:14
     - 0.7
   * - floorplan (with the grid)
     - 8
     - 2:30
     - 2.4
   * - global placement
     - 8
     - 13:41
     - 2.4
   * - placement repair
     - 8
     - 7:47
     - 1.5
   * - detailed placement
     - 8
     - 4:04
     - 3.2
   * - clock tree, scan order and repair
     - 12
     - 16:44
     - 3.5
   * - global route
     - 10
     - 3:23
     - 4.4

Placement repeats runs 13 and 14 (122,780 cells; the pin access of the
router on ``3_place.odb`` finds 711 unique instances and an access point
for every pin). The tree stage ordered the chains by leaf (12,381 steps
between leaves before, 3,550 after) and then gave, on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before repair, ps
     - Hold WNS before repair, ps
     - Setup WNS after, ps
     - Setup TNS after, ns
     - Hold WNS after, ps
   * - SS
     - -138.0
     - -59.4
     - -110.7
     - -12.0
     - +6.3
   * - FF
     - +51.9
     - -70.1
     - +51.9
     - 0.0
     - +5.0

with 7,355 hold buffers (run 14: 7,517), 133,059 cells and SLVT 4.3%. The
worst setup endpoint during repair is the link reset synchronizer's first
stage (``u_link_reset.rst_n_meta``), as in run 14: global placement puts
it at (267.1, 5.7) um, 264 um from its pin at (2.9, 0.0).

Global route: no overflow after the extra iterations, 1,616,755 um::

    M2  64.19%   M3  60.50%   M4  48.96%   M5  31.81%   M6  31.14%   M7  10.23%
    Total  2,325,490 of 5,641,094 (41.22%), overflow 0

Detailed route
--------------

Two passes at 10 threads (``scripts/route_passes.py`` on the stage's log),
1:56:09 for the step, 48.96 GB at its peak by ``time`` (with up to 6 GB
of swap)::

    pass  violations  minutes  peak GB (router)
    0     63,402      44.9     45.8
    1     14,573      69.3     46.7

against 61,323 and 13,611 in run 14. What the second pass left, by type
and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    378      0    274      0     24      0     15      0
    EOL                  0    951      0    237      0    323      0     45      0      2      0      2
    Metal Spacing      486    299      0   1805      0    448      0     95      0     19      0      2
    Recheck             26    522      0    300      0     26      0      0      0      0      0      0
    Rect Only            0      0      0      0      0      0      0      6      0      0      0      0
    Short                0    650     18    419      3    414      5     36      0      6      0      2
    eolKeepOut           0   4350      0    756      0   1407      0    207      0     12      0      3

Where the M2 end-of-line keep-outs sit
--------------------------------------

``scripts/drc_classes.py`` on the router's final report, with the cells
of the global-route database (``scripts/cell_list.tcl``), for the 4,350
M2 keep-outs:

- 4,218 are between two signal nets and 81 on one signal net; 51 name a
  scan flop (``SDFHx1``); none names VDD or VSS. Their centres lie inside
  the rows (from 0.1 to 0.9 of the row height, most between 0.3 and 0.6),
  none at a rail. So they are pin-access wires of neighbouring cells
  meeting end to end in the row, not the grid's followpins.
- Bins of 20 um: below 40% standard-cell density a bin holds 1 to 33 of
  them; from 40% up it holds 40 to 100. The worst bins are three beside
  each other at x = 200 to 260 um, y = 20 to 40 um (339, 243 and 162),
  just above the transmit lane band on the south edge; the west column
  (x below 60 um) holds 60 to 120 a bin.

This is the first measured lead on the cause that runs 11 and 14 left
open: local cell density, with the transmit lanes' hot spot, rather than
the power grid. It points at the placement density and the lane band's
density for the next run; no change was made for it in run 15.

The routed ECO with repair, stopped for memory
----------------------------------------------

The ECO stage (``flow/lunette_ll/eco.tcl``) extracted the routed wires and
read, before any repair::

    Routed, corner slow: setup WNS -224.5 ps, TNS -82692.1 ps, hold WNS -7.1 ps, TNS -11.7 ps
    Routed, corner fast: setup WNS 171.5 ps, TNS 0.0 ps, hold WNS -20.7 ps, TNS -690.2 ps

Its repair then worked on the routed design for the first time: 113 slew
violations fixed by 120 buffers and 19 resized cells; setup from -224.5 ps
to -8.6 ps at SS on the extracted parasitics of the untouched nets, by
3,772 resized cells (146 up, 3,626 to SLVT) and 9 clones, with 39
endpoints left (the worst at a retry SRAM's ``wd_in[14]``); hold at 393
endpoints by 469 buffers. 4,249 cells were new or changed and 9,533 nets
were to be routed again.

The incremental detailed route then ran out of memory: the ECO process
already held the timing graph and the extracted parasitics (9.2 GB when
the router started), and the router grows to about 46 GB on this design,
so after 18 minutes the process was at 43.8 GB resident with 12.6 GB in
swap, the kernel's swap daemon busier than the router, and the pass at
20%. It was stopped (``build/logs/eco15_repair_attempt.log`` kept outside
the repository), and the ECO ran again without repair
(``LUNETTE_ECO_REPAIR=0``), so that the finishing steps and the whole
sign-off run measure run 15's routed design. The fix is to route the ECO's
changed nets in a process of its own, which loads only the database, as
the routing stage does; it is not yet written.

A first restart of ``make signoff`` began global placement again, since
the reset synchronizer change (commit ``4f2b153``) had by then changed the
placement inputs: it was stopped within a minute, before any placement
result was rewritten except the two short steps before global placement
(``3_1``, ``3_2``), and the build ran on with the placement inputs of run
15 in the working tree (those of commit ``0438942``).

First sign-off attempt, stopped
-------------------------------

The first whole sign-off run on the routed design without ECO repair
(started 10:05 by ``make signoff``) was stopped after its first twelve
groups, 11 minutes in, once these had shown two faults of the build::

    PASS  lock, size, bench, coverage, grid, mutants, crossings, placement
    FAIL  design     bench/inside: the bench's clock gate check (commit aef8f07) binds into lunette_clock_gate
    FAIL  structure  9 combinational loops; 26 nets with drivers that can fight: scan_out[10] and 25 more
    FAIL  equiv      fab_irq; 899 of 16,977 registers; 3 retry SRAM wd_in pins; loops through scan_out
    FAIL  gatesim    12 of 24: every final-netlist run, "fab_irq high with every cause disabled"
    FAIL  lvs        667 shorts; 16 wires missing from the GDS
    FAIL  rtl        3 of 7 items

- The bench's clock gate check was taken out again (commit ``be8f984``):
  sign-off does not let the bench reach inside the design, and the mutant
  it was aimed at still survived.
- The fighting drivers, the loops, the failed equivalence and the netlist
  runs have one cause. Where the scan order moved a port on its own, the
  port's old net kept the port's name, so the written netlist had
  ``assign scan_out[10] = _005552_`` and also a buffer driving a net
  ``scan_out[10]`` that fed logic (``load_slew39845``), 26 times; at
  ``scan_out[31]`` that logic is ``fab_irq``. The scan order now gives a
  moved port a buffer of its own and renames the net that it leaves
  (commit ``aaf92be``; ``make scan-order-test`` fails the run 15 script
  with 58 faults and passes the fix), and for run 15's routed database
  the ECO renames every net named after a port that it does not carry
  (commit ``419486c``: 26 nets, routing untouched). The sign-off run was
  then made again on that database.

Whole sign-off run
------------------

``make signoff`` (``LUNETTE_ECO_REPAIR=0``, ECO of commit ``419486c``)
ran ``signoff run signoff/lunette_ll.toml -j 14 --record`` on the final
database, 63 minutes::

    SIGNOFF FAIL lunette_ll (not signed off): 21 passed; failed: ir, lvs, clocks, electrical;
    open: routing, drc, slack

Passed: lock, size, design, structure, bench, placement, coverage, grid,
equiv (against the synthesised netlist and, in ``rtl``, the RTL; 201 of
52,794 compare points rest on 20,000 random cycles), crossings, mutants
(29 of 30 and 20 of 20; the survivor is the inverted clock into one queue
row's gate), gatesim (24 of 24), power (145.5 mW at the workload, an
estimate), macros, parasitics, corners, rtl, exceptions, constrained, sdc
and goals. The figures are in ``runs/signoff.csv``.

- ir: the drop at the workload is 1.95% on VDD and 2.01% on VSS (worst
  13.7 and 14.1 mV) against 2.4%, with the redesigned grid, so nothing
  fails under the pending row, which sign-off then fails: the row is
  removed. Run 11's grid gave 5.38% and 5.13%.
- slack: setup -224.5 ps at SS (2,177 endpoints, TNS -82.7 ns; worst
  ``u_tx_assemble.ack_owed[0]`` to ``u_tx_assemble.assembled_flit[108]``),
  hold -12.9 ps at SS (3 endpoints, ``scan_in[25]`` into a scan flop) and
  -20.7 ps at FF (167 endpoints), all with no routed repair.
- electrical: 1,649 pins over slew at SS (worst 0.94 ns), 9 to 11 over
  capacitance, and the 32 ``scan_out`` ports on the last flops' nets with
  logic (the scan order's ports without buffers, fixed in the script for
  the next run).
- clocks: 39 clock pins over 60 ps of slew at TT (worst 111.7 ps), and
  the port skew at FF of 50.3 ps against 47.1 ps.
- lvs: 667 shorts, and 16 M2 wires of the database missing from the GDS,
  at the routing violations.
- routing and drc: the open route (sign-off's own count of the router's
  markers, and the deck's sampled windows).

Own checks (``make own-checks`` on the final database): scan shift 32 of
32 chains (16,977 flops), the four-state reset check, the SLVT share
(4.5% of 127,682 instances) and the floorplan targets pass; ``make
clock-skew`` fails::

    link_clk slow insertion 414 ps max, 366 ps mean, skew 95 ps;
    fast insertion 319 ps max, 263 ps mean, skew 96 ps (limits 350 ps and 80 ps)
    fab_clk slow 258.6 to 297.2 ps, skew 38.6 ps

Scaled drop and views
---------------------

``make ir`` at 1.25 times the workload's power (181.9 mW, an estimate
that rests on the SRAM figure): worst 16.25 mV (2.32%) on VDD at
``clkbuf_sram_5`` (91.2, 87.2) um and 16.42 mV (2.35%) on VSS at a pool
clock buffer (76.2, 64.8) um, against 3% (``runs/ir_run15.tsv``; run 11:
6.40% and 6.12%).

``make views`` wrote every view from the final database. ``make
views-check`` read the abstract and the netlist back (1,403 pins joined
to top ports, 127,682 instances) and failed the timing comparison: input
setup and hold and most output setup agree within 1 ps, but the models'
output hold at ``phy_tx_data`` and ``pl_rx_flit`` (and ``ahb_hrdata``,
``pl_tx_credit`` at some corners) is on average 17 ps more optimistic
than the block (1,993 port slacks over the 10 ps tolerance in all, 1,508
of them output hold at ``phy_tx_data`` and ``pl_rx_flit``), and the
reset inputs, which the block times by ``set_max_delay``, differ by up to
318 ps (``link_rst_n`` setup at SS). ``make views-check-selftest`` then
failed: the abstract without ``phy_tx_valid`` is caught, but the slow
functional model with its 1,368 delay table lines "made 100 ps later"
failed at 677 ports, as many as the true model. The self-test added 0.1
to the tables, whose unit is 1 ps, so the model was 0.1 ps late; it now
reads the model's ``time_unit``, and on the same views the late model
fails at 1,362 ports against 677, and the self-test passes.

``make signoff`` ended ``make signoff: FAIL: signoff own-checks`` after
1:29:00 (the ECO without repair, the finishing steps, sign-off, the own
checks, the views and the scaled drop).
