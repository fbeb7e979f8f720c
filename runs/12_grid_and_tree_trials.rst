Run 12: grid and clock tree trials on run 11's database
=======================================================

Run 12 is a set of trials, not a flow run. Each took a design of the power
grid or the clock tree onto run 11's databases (RTL of commit ``1da3de0``)
and measured it, so that the full flow of run 13 starts from designs that
were judged first. The scripts are committed: ``scripts/grid_trial.tcl``
and ``scripts/clock_trial.tcl``.

Power grid
----------

Method. ``scripts/grid_trial.tcl`` reads run 11's routed database, can
replace its VDD and VSS grid with the one of ``flow/lunette_ll/pdn.tcl``,
and solves each rail with the layer resistances that sign-off uses for
ASAP7 (0.401 ohm a square on M7 to M9, 6.3 ohm a cut on V8), fed at the
bump points that the grid script lists. Every instance draws the power of
sign-off's table for run 11 (``power/instances.tsv``), and each SRAM its
Liberty power plus the specification's 3.5 mW, as sign-off counts it, so
the figures are estimates that rest on the SRAM power figure. The method
gives sign-off's own run 11 figures exactly: 37.69 mV (5.384%) on VDD and
35.93 mV (5.133%) on VSS, with run 11's grid and feed points. The limit is
2.4% (16.8 mV) at the workload.

Per-layer breakdown. The solver writes only instance voltages, so each
group of layers is judged by solving again with its resistance near zero;
the fall of the worst drop is what that group costs along the worst path.
The groups overlap (taking one away lets current spread in the others), so
the falls do not add up to the whole. Full table:
``runs/12_grid_breakdown.tsv``.

.. list-table:: Worst drop at the workload, mV, whole and with one group near zero
   :header-rows: 1

   * - Grid, rail
     - whole
     - M9+V8
     - M8+V7
     - M7+V6
     - M6+V5
     - M5 to V2 (stacks, SRAM M5)
     - M2, M1 rails
   * - run 11, VDD
     - 37.69
     - 14.07
     - 13.37
     - 14.38
     - 15.78
     - 23.11
     - 32.21
   * - run 11, VSS
     - 35.93
     - 16.47
     - 15.47
     - 16.17
     - 16.84
     - 24.11
     - 30.66
   * - run 13, VDD
     - 13.18
     - 7.26
     - 6.68
     - 8.00
     - 9.39
     - 8.36
     - 11.55
   * - run 13, VSS
     - 15.23
     - 7.69
     - 7.36
     - 8.26
     - 11.22
     - 7.99
     - 10.94

Run 11's grid lost most of its drop in M9 to M7 (each near zero takes the
worst from 37.7 to about 14 mV): one 1.6 um M9 strap of each rail in every
12.5 um, fed under each pad at one strap only, and 0.544 um M7 landings
every 12.5 um. The worst points were the pool macros, which draw about
9.4 mW each (Liberty power and the 3.5 mW access figure) on 280 um2, some
80 times the logic's density, and the clock buffers beside them.

Trials, in the order run (worst drop at the workload, mV):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8/M9 alternating 2.0 um straps every 3.125 um, M7 landings every 12.5 um, M5 at 10.8 um (half the M2-to-M5 stacks)
     - 23.03
     -
   * - the same with M6 and M7 straps at 2.7 um over each SRAM and M7-M8 vias there
     - 18.19
     -
   * - and M7 landings under every M9 strap (6.25 um)
     - 16.82
     - 20.14
   * - and M5 back at 5.4 um
     - 14.47
     - 16.87
   * - (instead) M6 straps 0.416 um with M5 at 10.8 um
     - 16.49
     -
   * - two bump rows, off the pool row, M5 at 10.8 / 5.4 um
     - 18.25 / 15.70
     - 20.60 / 16.18
   * - M5 at 5.4 um, M6 0.416 um, M8/M9 straps 1.0 um apart (6.0 um per rail)
     - 13.39
     - 15.71
   * - and each bump fed at eight points 2 um apart along every strap under its pad (chosen)
     - 13.18
     - 15.23
   * - the same with a 6.667 um mesh, so that bump columns alternate the rail centred under them
     - 14.31
     - 16.70

Decision. The grid of ``flow/lunette_ll/pdn.tcl`` at commit ``40ee377``:
1.88% on VDD and 2.18% on VSS at the workload, against 2.4%. Halving the
M2-to-M5 stacks, which block M3 and M4 tracks, cost 2.4 mV at the pool row,
more than the VSS margin, so the stacks stay at the platform's pitch and
routability rests on cell padding (run 13). The VSS margin is thin (1.6
mV): the worst VSS point is a pool staging clock buffer at the pool row's
west end, 47 um from the nearest VSS bump. Moving the bump array, or two
bump rows, did not help, since the pool row is 63 um long and the
checkerboard's pitch is 50 um, so one end of it is always far from one
rail's bumps.

Clock tree
----------

Method. ``scripts/clock_trial.tcl`` builds the trees on run 11's placed
database (``3_place.odb``) with the flow's own preparation and hookup,
without timing repair, and ``make clock-skew`` measures the arrivals on
placement parasitics with clock wires as on M5, at SS and FF. About 7
minutes a trial at 4 threads.

.. list-table:: link_clk arrivals at the register and SRAM clock pins, ps
   :header-rows: 1

   * - Trial
     - tree cells
     - SS min / mean / max
     - SS skew
     - FF max / skew
   * - t0: run 11's settings (clusters of the builder's default size)
     - 3,321
     - 388.9 / 439.3 / 554.0
     - 165.1
     - 386.9 / 122.6
   * - t1: clusters of 30 within 60 um, buffers 120 um apart
     - 2,892
     - 372.5 / 416.0 / 490.8
     - 118.4
     - 354.0 / 103.4
   * - t2: t1 without insertion delay balancing
     - 2,839
     - 287.2 / 399.0 / 588.9
     - 301.7
     - 419.0 / 232.3
   * - t3: t1 with delay_buffer_derate 0.5 (no effect: the same tree)
     - 2,892
     - 372.5 / 416.0 / 490.8
     - 118.4
     - 354.0 / 103.4
   * - t4: clusters of 16 within 35 um
     - 3,194
     - 372.3 / 419.4 / 511.4
     - 139.1
     - 367.2 / 117.8
   * - t5: t1, each SRAM clock pin on a leaf buffer of its own (chosen)
     - 2,907
     - 372.5 / 416.3 / 472.2
     - 99.8
     - 334.4 / 84.6

A sixth trial, with larger clusters for the builder's tree of clock gates
(``-macro_clustering_size 16``), stopped with an abort inside the builder.

In t1 the SRAM clock pins, hung straight on a register leaf, arrived 60 to
80 ps after the leaf's registers (490.8 ps at a pool macro's ``rclk``):
a long wire to the macro edge and the pin's load on a leaf that already
drives up to 30 registers. In t5 each SRAM pin has its own ``BUFx16f``
beside the macro, fed from the net that feeds the nearest register leaf
buffer, and the late SRAM pins are gone.

What limits insertion. The path to the latest register of t5 (SS)::

    wire38655/Y            BUFx12f  28.4 ps   at (7.9, 3.0)      repair buffers on the port net
    wire38654/Y            BUFx16f  85.2 ps   at (90.3, 45.1)
    delaybuf_22..24/Y      BUFx24  185.8 ps   toward (130.3, 65.6)  balancing against the gate tree
    clkbuf_regs_0/Y        BUFx24  213.6 ps   at (143.6, 72.1)   root of the register tree
    clkbuf_0 .. clkbuf_4_5 BUFx24  364.4 ps   three levels
    clkbuf_leaf_13/Y       BUFx16f 455.3 ps   78 um from its parent, 31 loads
    tail_tag[10]/CLK               472.2 ps

and to the earliest, behind a clock gate::

    wire38654/Y                    85.2 ps
    clkbuf_0_link_clk (gate tree) 156.0 ps
    ... two levels, a delay buffer 273.6 ps
    u_hold_gate.u_icg/GCLK        302.7 ps   the gate's own delay 29 ps
    two levels below the gate     372.5 ps

The builder puts the 159 clock gates on a tree of their own, and then
delays the register tree by three ``BUFx24`` (85 ps) to balance it against
the gates' branch (gate tree, gate and two levels below it). The register
tree's four levels take 240 ps, the last one 91 ps because the leaf stands
78 um from its parent. Reaching 350 ps needs a tree in which the gated
branches are no longer than the free ones, so that no balancing delay is
added (``doc/physical.rst``, Clock tree).
