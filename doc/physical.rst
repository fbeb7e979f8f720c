Lunette-LL physical design
==========================

Lunette-LL is built as one flat ASAP7 block by OpenROAD-flow-scripts, driven
from the top-level ``Makefile`` with the settings in ``flow/config.mk`` and
the block's own Tcl files in ``flow/lunette_ll/``. The data flow sets the
floorplan. Received phits enter at the PHY edge in the south, climb through
the lane map, the CRC check and the VNA pool to the protocol layer in the
north, and transmitted flits come down the east part the other way. Every
figure below comes from the scripts, which find objects by query, so that
you can rebuild the floorplan from a changed netlist without editing them.

Running the flow
----------------

You run the flow from the repository root. Each stage writes its database
under ``build/orfs/results/asap7/lunette_ll/base/``, and make restarts from
the first stage whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - ``1_2_yosys.v``, the synthesized netlist with clock gates
   * - ``make floorplan``
     - ``2_floorplan.odb``: die, scan flops, pins, macros, taps and grid
   * - ``make global-place``
     - ``3_3_place_gp.odb``: global placement with the chains stitched
   * - ``make place``
     - ``3_place.odb``: repaired and legal placement
   * - ``make redo-synth``, ``redo-floorplan``, ``redo-place``
     - the stage and all later ones again
   * - ``make early``
     - the sign-off command's early checks on ``3_3_place_gp.odb``
   * - ``make check-floorplan``
     - the floorplan and scan check on ``3_3_place_gp.odb``
   * - ``make ci``
     - the landing checks

The flow runs with ``NUM_CORES=8``. The clock tree (``make cts``) runs the project's own hooks,
and ``make finish`` runs the routed ECO before the finishing steps. The
ECO (``flow/lunette_ll/eco.tcl``) extracts the routed wires, reports the
slacks and chooses swaps of cells on failing setup paths to their
faster-threshold twins, which have the same outline and pins, so that no
wire changes. One call of the repair stops short of what the swaps can
give (release 1.0.2: 3,180 swaps and -8.2 ps at SS; a second call on its
result, tried on run 21's final database, gave +0.1 ps with 43 more), so
the ECO calls it again while setup fails and the last call gained, up to
five times; a cell whose outline the repair changed (that second call
sized one cell up, and so did run 22's) is put on the faster twin of its
routed master after each call, so that the next call and the figures see
it (run 22's ECO, which set it back to its master only after the last
call, went from +0.1 to -50.0 ps at SS). Then, while hold at FF fails,
each SLVT cell on a missed hold path whose setup slack exceeds 25 ps is put
on its LVT twin, in rounds that are undone if setup gets worse; a second process (``flow/lunette_ll/eco_apply.tcl``) makes
the swaps on the routed database without the global router, whose
incremental mode took the wires off the swapped cells' nets (release run:
8,063 nets), and stops if a net loses its wires. It
adds and resizes no cell: a router started on a routed database of this
design routes every net again (the release run: a full track assignment,
2,207,611 violations read at 30% of the pass, 46 GB and 11 GB of swap),
so buffers for hold, slew and capacitance would cost a full route.
Slew and capacitance buffers are therefore added before detailed routing,
on the global route's wires (``flow/lunette_ll/route_repair.tcl``):
``repair_design`` with margins of 35% on slew and 20% on capacitance,
then legalization and an incremental global route. On run 16's database
the global route read 820 slew violations, and ``repair_design`` added 214
buffers. The repair runs with ``scan_mode`` free: held at 0, as the flow's
constraints hold it, its nets are constants that the repair passes over,
though sign-off times their slew (run 21: 0.487 ns at SS on the inverted
``scan_mode``, an ``INVx1`` to six reset muxes across the die, and all
seven pins that the repair left over). The margin on slew is 35% since 23
scan-enable pins that routed at 0.32 to 0.36 ns in run 21 were not flagged
at 20%. Hold is repaired there too, to a margin of 12 ps at both corners
(run 21, at 10 ps, lost 10.5 ps from the global route's wires to the
routed ones, and run 22's 20 ps stopped at every round's buffer bound and
gained only 1.1 ps over it), since the tree stage's legalization moves cells after its hold
repair and the global route's wires read hold at -13.4 to -29.2 ps at FF
(runs 17 and 21), which routed designs then missed (run 17: -9.5 ps). The
flow's hold repair stalls at one endpoint on this design: it fixes the
others within a few hundred moves and then adds buffers at that one
without gain, and only a bound on buffers stops it (RSZ-0060). The stage
therefore repairs in rounds of at most 0.8% of the cells in buffers, and
puts one buffer (``BUFx2``, about 10 ps at FF) by hand at each endpoint
still below zero after a round. On run 18's global route, in a scratch
session with the same loop: FF hold -25.9 ps, then 1,076 buffers and one by
hand (+2.6 ps), then a second round that ended by itself with 1,007
buffers (+10.0 ps), 5 minutes in all; setup at SS stayed at -125.0 ps.
The tree stage keeps its own margin (``HOLD_SLACK_MARGIN``, 5 ps; at 15 ps
run 18's global route did not converge).
Routing is the stock stage with the settings of ``flow/route.mk``, an
input of the route stage only: global routing reserves 45% of M2 and 35%
of M3 for pin access (15% of M4, 5% of M5 to M7;
``flow/lunette_ll/route_layers.tcl``), the detailed router reports its
violations at every pass and stops after ``ROUTE_PASSES`` passes, eight by
default (the flow's own limit is 64), or once none is left, and antenna repair
after detailed routing is left out, since each round reruns the router. At
about 135,000 cells the first three passes take 43 to 66 minutes each at
10 threads, use every thread and leave about 10,000 violations; the fourth
takes the count to a few hundred in half the time (run 19: 60,553, 11,521
and 9,581, then 421, 38, 17, 16 and 16 in passes of 33, 6, 8, 5 and 4
minutes). The routes of runs 11 to 18 stopped after two or three passes,
so they never reached the fourth and ended with 11,000 to 14,600
violations, which sign-off's DRC and LVS then found. The router peaks near
47 GB, so a machine of 48 GB needs swap or fewer threads, and nothing else
of size can run beside it. A stopped route cannot be resumed:
``detailed_route`` on a routed database routes every net again from its
guides (run 19). ``make signoff`` passes ``SIGNOFF_ARGS`` (``-j NUM_CORES
--record``) to the whole sign-off run.

Synthesis
---------

``flow/synth.tcl`` maps the design in LVT only, with the stock ABC speed
script after an empty adder map. Repair later swaps cells to SLVT where
slack needs it, and the requirement allows at most 25% SLVT instances.
Before the flops are mapped, Yosys gates the clock of every group of at
least 8 registers that share an enable, with ``ICGx1_ASAP7_75t_L``. Yosys
can only tie the test enable of a new gate, so the script moves it onto
``scan_en``, as the RTL's own ``lunette_clock_gate`` wrapper does. Flops map
to ``DFFHQNx*``, because ``DFFHQx4`` has no scan twin and is barred on the
make command line.

Three more cells are barred, because the router cannot reach their pins
cleanly. ``AO221x1``, ``AO32x1``, ``OA33x2`` and ``OA222x2`` held 11.5% of
run 17's signal pins and 59% of its M2 end-of-line keep-out markers after
the second detailed pass. Nearly all of those markers (89%) lie between two
pins of the same cell, whose M1 inputs are 54 nm apart and reach only three
or four M2 tracks, and 22% of the ``AO221x1``, 11% of the ``AO32x1``, 12.5%
of the ``OA33x2`` and 10.4% of the ``OA222x2`` had one, against 0.6% for
``AO21x1``. Padding does not help against a conflict inside one cell, and
run 14, padded in both placements, had as many markers after its first
pass as the unpadded runs. ``AO221x1`` and ``AO32x1`` are barred, and
``OAI22x1`` for its 430 M1 spacing markers inside the cell; the three cost
0.2% of cell area at synthesis (20,482 against 20,438 um\ :sup:`2`).
Barring ``OA33x2`` and ``OA222x2`` too gave 20,821 um\ :sup:`2` and a
starting utilization of 57.0% at global placement, over the floorplan
check's 56%, so they stay in use.

The floorplan step removes any clock gate whose enable synthesis folded to
a constant 1. Such a gate passes the clock unchanged, and OpenSTA clocks
none of its registers, because it passes no edge through an ICG whose
enable is held high.

Floorplan
---------

Die size
~~~~~~~~

The die was sized at RTL freeze (commit ``1da3de0``) from that netlist and
is fixed from then on: later netlists are placed in it, not re-sized, and
sign-off holds it with a goal on ``die_area_um2`` (at most 41,900 um\ :sup:`2`).
Every ``DFFHQN`` is counted at the area of the ``SDFH`` that replaces it
right after, so that placement starts at the planned utilization. With
cell area *A*\ :sub:`c`, macro area *A*\ :sub:`m` and the target *u* =
0.54, the core area is (*A*\ :sub:`c` + *A*\ :sub:`m`) / *u*. The core is
*h* by 2\ *h* + 2\ *m* for a margin *m* of 2.16 um, so that the die is
exactly 2:1. The height is rounded down to two rows (0.54 um) and the
width to a site. ``flow/lunette_ll/floorplan.tcl`` now reports the height
that a netlist would ask for beside the frozen one, and the utilization
that the netlist gives in the frozen outline; the floorplan check holds it
within two points of 54%.

.. list-table:: Frozen outline (netlist of commit ``1da3de0``)
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells, flops at scan size
     - 16,859 um\ :sup:`2` (16,977 flops)
   * - Macros
     - 4,916 um\ :sup:`2`
   * - Core
     - 285.12 x 140.40 um
   * - Die
     - 289.44 x 144.72 um, 41,887.8 um\ :sup:`2`
   * - Starting utilization
     - 54.4%

Bands and macro rows
~~~~~~~~~~~~~~~~~~~~

Both macro rows sit in the middle band, centred on the core's height, with
their M4 pins facing a pin channel. Signals cross the macros on M5 to M7.
Each channel is 5.4 um wide, which holds the hold buffers that the SRAM
inputs need (about five ``BUFx2`` of 0.087 um\ :sup:`2` for each of the 144
inputs of a pool macro take 35% of its 5.4 x 33.6 um channel, and the 148
inputs of a retry pair take 29% of 5.4 x 42 um). During global placement
each channel carries a density cap of 30%, to keep room for them.

The retry row stands against the east edge, with one macro alone and two
mirrored pairs that share a channel: from west to east a channel, R0, MY, a
channel, R0, MY, a channel and R0. It is 5 x 16.72 + 3 x 5.4 = 99.8 um wide.
The receive part lies west of the retry row's first channel and takes the
rest of the width, about 185 um or 65% of the core. The five pool macros stand
in R0, each with its own channel to its west, 5 x (8.36 + 5.4) = 68.8 um
in all, centred in the receive part.

.. list-table:: Macro placement (um, lower left)
   :header-rows: 1

   * - Macro
     - Orientation
     - x
     - y
   * - VNA pool 0 to 4
     - R0
     - 65.772 + 13.76 *k*
     - 55.392
   * - Retry 0, 1
     - R0, MY
     - 192.834, 209.554
     - 51.312
   * - Retry 2, 3
     - R0, MY
     - 231.674, 248.394
     - 51.312
   * - Retry 4
     - R0
     - 270.514
     - 51.312

The positions are those of run 18's floorplan (``macros.tcl`` in the
frozen outline; ``place_macro`` puts the pins on the M4 track grid). The
last retry macro ends 0.046 um inside the core's east edge.

The lane maps fill the band above the PHY pins. Each one moves 320 bits
across half the die's width, and M4 and M6 give 20.8 and 15.6 horizontal
tracks per um, about 34.5 after the M6 straps. At half of those tracks the
320 bits need 18.6 um, so the band is 18.9 um (70 rows) high and its cell
density is capped at 50% during global placement.

A second cap of 40% covers the transmit lane map's AND-OR trees just above
the band, in front of the ``phy_tx_data`` registers (x = 195 to 260 um, up
to y = 40 um). They reach 20 to 22 pins a um\ :sup:`2` at a cell density
of only 0.45 to 0.5, and run 17's router left 8.6% of its markers there,
where global routing had used 93% of M2 and 87% of M3.

The density caps are partial placement blockages. The detailed placer reads
them as hard blockages and then finds no room for the cells and taps under
them, so they are removed after global placement, when they have done
their work (``place_legalize.tcl``).

``flow/config.mk`` pads every cell by one site on each side in global and
detailed placement. ``make route`` builds the tree in a flow call of its
own and then routes with ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0``
(``flow/route.mk``), so the override reaches only the routing steps. Until
commit ``8511de6`` one call built every stage, and a build from an empty
folder (runs 15 to 17) legalized without the padding while global
placement kept it. With the padding, the tree stage's legalization of its
repair cells fails (``DPL-0036``, on hold buffers by the protocol pins) and
falls back to no padding, and in run 18 setup at SS fell from -37.0 ps at
the end of the setup repair to -85.8 ps after the hold repair and the
legalization, where run 17 lost nothing; which of the two takes it has not
been separated.

Pins
~~~~

Pins are placed by ``pins.tcl`` in bit order, evenly over their stretch
of the edge and on the layer's track grid, on M5 on the south and north
edges and on M4 on the east edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``link_clk``, ``link_rst_n``
     - south
     - the first 1 um of the core, at the southwest corner
   * - ``phy_rx_data``, ``phy_rx_valid``
     - south
     - from 2 um into the core to 1 um short of the die's centre
   * - ``phy_tx_data``, ``phy_tx_valid``
     - south
     - from 1 um past the centre to 1 um short of the core's east end
   * - ``pl_rx_valid``, ``pl_rx_ready``, ``pl_rx_flit``
     - north
     - over the receive part
   * - ``pl_tx_valid``, ``pl_tx_ready``, ``pl_tx_credit``, ``pl_tx_flit``
     - north
     - over the transmit part
   * - ``fab_*``, ``ahb_*``
     - east
     - above the retry row, top down
   * - ``scan_*``
     - east
     - between the lane-map band and the retry row

The east pins keep clear of the retry row because the macro against the
east edge blocks M4 over its height.

Power grid
----------

The grid is a mesh on M8 and M9 fed from the package bumps, with lower
straps carrying the current down to the M1 and M2 rails. It was designed on
run 11's routed database with the workload's per-instance power and the
layer resistances that sign-off uses (``runs/12_grid_and_tree_trials.rst``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Pitch
   * - M1, M2
     - rails on every row, 0.018 um
     - 0.54 um
   * - M5
     - pairs of 0.12 um, 0.078 um apart, from 0.297 um, so that the M3 pads of the stacks below sit on M3 tracks
     - 5.4 um
   * - M6
     - pairs of 0.416 um, 0.096 um apart
     - 5.4 um
   * - M7
     - 0.544 um (the widest M7 width) under every M9 strap, to land the vias from M8 to M6
     - 6.0 um per rail
   * - M8, M9
     - 2.0 um (the layers' widest), VDD and VSS alternating 1.0 um apart
     - 6.0 um per rail
   * - over each SRAM
     - M5 pairs at 2.7 um crossing its M4 supply pins, M6 pairs of 0.288 um and M7 pairs of 0.544 um at 2.7 um, joined up to M8
     - 2.7 um

The bumps form a checkerboard at 50 um pitch with pads of 16 um. Rows are
centred on the die (y = 22.36, 72.36 and 122.36 um), so that the middle row
runs along the macro rows. Columns are set so that a VDD bump and a VSS
bump of the middle row stand half a pitch either side of the VNA pool
row's centre: x = 22.47 + 50 *k* um for *k* = 0 to 5, VDD at (72.47,
72.36). A bump is VDD where its column and row numbers add to an even
number, counting from 0 at the south-west bump. The mesh was meant to
centre a VDD M9 strap on the first bump column and an M8 strap on the
first row, but the offsets that ``pdn.tcl`` computes put the straps one
strap width (2.0 um) east and north of that: VDD M9 straps are centred at
x = 6.472 + 6 *k* um and VDD M8 straps at y = 6.36 + 6 *k* um. Two or
three straps of each rail still lie wholly under every pad, and each bump feeds every
one of them at eight points 2 um apart, each a square as wide as the
strap, so that together they cover the 16 um under the pad. The flow
writes these points to ``power_sources.toml`` beside its results, and the
floorplan check compares the list in the sign-off configuration with the
layout.

Drop budget. The worst static drop at the workload's 144.5 mW (sign-off's
power of run 11, with each SRAM at its Liberty power plus the
specification's 3.5 mW) is judged at 2.4% per rail, which is 3% at 1.25
times that power. The pool macros draw about 9.4 mW each on 280 um\
:sup:`2`, some 80 times the logic's density, so the worst points are at the
pool row. On run 11's database the drop is spread over the layers as
below (each group taken near zero in turn; the falls overlap, since taking
one group away lets current spread in the others):

.. list-table:: Worst drop at the workload, mV (estimate, rests on the SRAM power figure)
   :header-rows: 1

   * - Grid, rail
     - whole
     - fall with M9+V8 ideal
     - M8+V7
     - M7+V6
     - M6+V5
     - M5 to V2
     - rails
   * - run 11 grid, VDD
     - 37.7
     - 23.6
     - 24.3
     - 23.3
     - 21.9
     - 14.6
     - 5.5
   * - run 11 grid, VSS
     - 35.9
     - 19.5
     - 20.5
     - 19.8
     - 19.1
     - 11.8
     - 5.3
   * - this grid, VDD
     - 13.2
     - 5.9
     - 6.5
     - 5.2
     - 3.8
     - 4.8
     - 1.6
   * - this grid, VSS
     - 15.2
     - 7.5
     - 7.9
     - 7.0
     - 4.0
     - 7.2
     - 4.3

The M6 to M7 cuts are at a pitch of 0.34 by 0.08 um, since pdngen's default
array breaks the V6 spacing rule, and the M8 to M9 cuts at 0.114 um. The
platform gives M8 and M9 no resistance, so the grid check sets them to the
extraction rules' 8.4 and 8.9 ohm per um of wire (``set_layer_rc``
defaults for the layer's own width).

Clock tree
----------

Budget. The link clock enters at the south-west corner (2.4, 0.2 um) and
must reach about 16,400 register and SRAM clock pins over a 285 x 140 um
core within 350 ps at SS, with 80 ps of skew. At SS one ``BUFx24`` or
``BUFx16f`` stage with its wire takes 25 to 33 ps, and a repeated trunk
about 0.45 ps per um (run 12, ``runs/12_grid_and_tree_trials.rst``). The
budget for a tree that reaches 350 ps:

.. list-table:: Link-clock budget at SS
   :header-rows: 1

   * - Part
     - Length or count
     - Stages
     - Delay
   * - trunk, port to the centre of the register mass (145, 72 um)
     - about 215 um
     - 3 to 4
     - 100 ps
   * - balanced distribution from the centre to regional taps
     - to the farthest corner about 215 um
     - 4 levels
     - 110 ps
   * - leaf buffers, 30 registers within 60 um
     - 1 level
     - 1
     - 40 ps
   * - clock gate (``ICGx*``) and its own leaf level
     - gates at their register clusters
     - 2
     - 60 ps
   * - total, gated branch
     -
     -
     - 310 ps

A free branch then needs 60 ps of delay at its taps to match the gated
ones, which still lands within 350 ps, since the gate and its leaf take the
place of the free branch's leaf and one tap level.

What the flow builds. The tree builder of OpenROAD puts the 159 clock
gates on a tree of their own and delays the register tree to balance it,
so that trunk, gate tree, gate and the levels below the gate set the
insertion. With clusters of 30 registers within 60 um, buffers at most
120 um apart, and every SRAM clock pin on a leaf buffer of its own beside
the macro, fed from the net that feeds the nearest register leaf
(``flow/lunette_ll/clock_hookup.tcl``), run 12's trial on run 11's placement
reached 472 ps and 100 ps of skew at SS, against 554 and 165 ps with the
builder's defaults. The register tree takes 240 ps over four levels after
three balancing buffers of 85 ps; the budget above needs the gated branches
shortened so that no balancing buffers are needed, which the builder's
settings do not give (runs 12 and 13).

Leaf buffers stay beside their registers
(``flow/lunette_ll/clock_leaves.tcl``): each buffer that drives 16 or more
registers and stands more than 12 um from their middle is put back there,
before the tree stage's repair and again after its legalization, and
legalized on a pass of its own. In run 21 the padded legalization after
the repair failed near the credit check (``DPL-0036``), and the cells were
legalized from where that attempt left them: one leaf buffer ended 51 um
from its 30 registers, whose clock pins reached 103 ps at TT against
sign-off's 60 ps. Run 22 found the same buffer 51.9 um away after that
legalization and put it back.

The trunk nets, from the port to the first branch point, get a rule of
double spacing on M6 and M7, at the default width. Run 21 had double width
and spacing on M5 to M7; the kit's width tables admit no double width on
these layers (M5: 0.024, 0.12, 0.216 um and up; M6 and M7: 0.032, 0.16,
0.288 um and up), the routed trunk kept the default width, and its 48 nm
shapes on M5 gave the deck's 6 markers (M5.W.3, M5.AUX.3) and the router's
last 15 (M5 rectangle-only). ``fab_clk`` has 572 sinks and its own
tree from the east edge.

Reset synchronizers
-------------------

Each reset input is timed by a ``set_max_delay`` of one cycle from its
port, and its input delay already takes 40% of the period after the
registers' mean clock arrival, so the wire from the pin to the
synchronizer's first stage has a few tens of picoseconds. Global placement
put the link reset synchronizer 264 um from its pin (runs 14 and 15:
first stage at (267.1, 5.7) um, pin at (2.9, 0.0) um), and that flight
missed setup by 139 ps after the tree (run 14). After global placement,
``place_sync.tcl`` (sourced by ``scan_stitch.tcl``) moves both stages of
each reset synchronizer next to its pin, a row apart, and detailed
placement legalizes them there. On run 15's global placement it moved the
link stages to (2.9, 2.4) and (2.9, 2.7) um and the fabric stages from
(285.7, 119.0) to (285.1, 141.8) um; it lands after run 15 and has not yet
run through the flow.

Scan
----

The floorplan step swaps every ``DFFHQN`` for the ``SDFH`` of the same
drive (``scan_swap.tcl``) and leaves SE and SI open. After global placement
``scan_stitch.tcl`` puts every SE on ``scan_en`` and sorts the scan flops by the clock port behind their
clock, orders each domain in serpentine bands of 20 rows and cuts the order
into chains of equal length. The 32 chains are shared between the domains
by flop count. A synchronizer's first stage, a flop that takes D from the
other domain or from ``link_rst_n`` or ``fab_rst_n`` and feeds one flop of
its own domain, is followed in its chain by that second stage, and no chain
ends on it. SE waits for the stitch because a ``scan_en`` net with one
load per flop stalls the timing-driven placer, which rebuilds the net's
parasitics at every buffer that it tries. ``SDFH`` has only QN, so the data inverts at every stage of a
chain. The chains are listed in ``scan_chains.tsv`` beside the results.

Once the clock tree is built, ``clock_scan_order.tcl`` orders each chain
again by clock leaf: a chain keeps its flops, but the flops on one leaf
buffer follow each other, and the leaves come in the order in which the
placed chain first reaches them. Only a step from one leaf to the next can
then see clock skew. On run 14's tree this cut the steps between leaves
from 12,476 to 3,549 and the scan inputs that miss hold at FF before
repair from 5,225 (a shortfall of 86.9 ns in all) to 1,231 (17.9 ns), on
placement parasitics; the functional hold misses were unchanged. A flop
that alone feeds the next flop of the placed chain at its D input, as a
synchronizer's first stage feeds its second, stays just ahead of it. The
repeaters that placement put on long steps between flops are taken out
with their steps; those from ``scan_in`` to the first flop and from the
last flop to ``scan_out`` stay. The new last flop takes over the buffers
that serve the scan output alone; a buffer whose output also feeds logic
stays on the net that it buffers, and the port then moves on its own to a
``BUFx2`` of its own on the new last flop, on a net named after the port,
while the net that it leaves is renamed. Run 15 moved the port without
renaming that net, so the written netlist gave ``scan_out[N]`` a second
driver beside the port's assign: sign-off found 26 fighting drivers and
loops through ``scan_out``, and its equivalence check 899 registers and
``fab_irq`` that differ.
Run 14 moved such a buffer with the chain's end (at ``scan_out[31]`` a
buffer also fed the ``fab_irq`` logic), and sign-off's equivalence check
failed on 157 registers, ``fab_irq`` and two retry SRAM inputs; the fix is
tested by ``make scan-order-test`` (``tests/flow/scan_order_test.tcl``),
which the scripts of runs 14 and 15 fail: every net keeps its logic
loads, every scan output sits alone on a net driven by one buffer, and no
net carries the name of a port that it does not hold. The listing is written again with the new
first and last flops.

Constraints
-----------

``flow/constraints/lunette_ll.sdc`` serves the flow and both sign-off
modes. Sign-off sets ``SIGNOFF_MODE`` to ``func`` or ``shift``. The flow
leaves it unset, holds ``scan_mode`` at 0 and times the functional clocks
with ``scan_en`` free, so that shift paths get hold repair too. Times are in
ps and capacitances in fF. The file stops on any name that matches no port.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``link_clk``
     - 941 ps
     - 10,000 ps
   * - ``fab_clk``
     - 2,000 ps
     - 10,000 ps

In shift mode every output carries the tester's 10 fF. Setup uncertainty
is 28 ps and hold uncertainty 8 ps. Cells and nets carry
a 5% derate early and late, and both SRAMs 10% on their cell arcs, because
they have a typical view only. Every input is driven by ``BUFx4_ASAP7_75t_L``.

.. list-table:: Port budgets (func; shift takes 30% of 10 ns everywhere)
   :header-rows: 1

   * - Ports
     - Clock
     - Delay in and out
     - Load
   * - ``phy_*``
     - ``link_clk``
     - 380 ps
     - 4 fF
   * - ``pl_*``
     - ``link_clk``
     - 470 ps
     - 6 fF
   * - ``ahb_*``, ``fab_rst_n``, ``fab_irq``
     - ``fab_clk``
     - 900 ps
     - 10 fF
   * - ``link_rst_n``
     - ``link_clk``
     - 40% of the period
     -
   * - ``scan_en``, ``scan_mode``
     - both clocks
     - 40% of each period
     -
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``fab_clk``
     - 40% of the period
     - 10 fF
   * - other ``scan_in``, ``scan_out``
     - ``link_clk``
     - 40% of the period
     - 10 fF

Budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``. Before the clock
tree this is the ideal clock edge.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode`` (func)
     - scan shift is off and the reset synchronizers are in use
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode`` (shift)
     - every scan flop takes SI, every clock gate is open and the reset synchronizers are bypassed
   * - ``set_max_delay`` of one link period with ``-ignore_clock_latency``, and ``set_false_path -hold``, from ``fab_clk`` to ``link_clk`` and back
     - configuration and status cross as bundles held stable under a four-phase request and acknowledge, which pass 2-flop synchronizers in ``lunette_sync``. One link cycle bounds the skew within a bundle, well inside the two destination cycles that the synchronized request needs.
   * - ``set_max_delay`` of one period of its domain, and ``set_false_path -hold``, from ``link_rst_n`` and ``fab_rst_n``
     - both resets are asynchronous inputs, each taken by the 2-flop reset synchronizer of its own domain
   * - ``set_case_analysis 0`` on ``scan_mode``, in the flow alone
     - the flow times functional mode with the reset synchronizers in use, as sign-off does
   * - ``set_false_path -setup`` from ``scan_en``, in the flow alone
     - it is constant in functional mode, and at the 10 ns shift period its tree has nine tenths of the period to spare. The flow leaves it free only so that shift paths get hold repair, and sign-off times both modes with it held.

Checks in the flow
------------------

The flow stops when the design breaks one of these rules.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - Floorplan
     - every constraint names a port that exists
   * - Macro placement
     - all ten macros inside the core, on the manufacturing grid and clear of each other
   * - Power grid
     - every supply pin on its net, and both rails reach every macro and tap (``check_power_grid``)
   * - Global placement
     - no unconstrained endpoint, unclocked register or port without a delay, and every supply pin on its net
   * - Detailed placement
     - the same, and both rails reach every placed cell

``scripts/check_floorplan.py`` then holds the placed database to the
floorplan: the 2:1 die, the starting utilization (read on the first
floorplan, within 2 points of 54%, and at global placement within 2 points
below and 10 above), macro rows, orientation
and channels, the keep-outs, the edge of every interface's pins, the routing
and supply layers, the bump feed points, every scan chain from
``scan_in`` to ``scan_out`` within one clock domain, and the SLVT share.

Checks of the built design
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks hold the built design to the targets that the
sign-off command does not measure. ``make own-checks`` runs all five on the
final database, the eco variant's ``6_final.odb``, and fails at the end if
any of them failed, naming each. Every check also runs alone and prints a
PASS or FAIL line with its figure. You point a check at another database
with its variable, for example ``make clock-skew
SKEW_DB=build/orfs/results/asap7/lunette_ll/base/4_cts.odb``. Logs and
generated files go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - What is run
     - Limit
     - Database
   * - ``make scan-shift``
     - The netlist written from the database is simulated in Icarus with
       cell models that Yosys builds from the slow-corner Liberty, the SRAM
       models of ``tb/macros`` and the clock-gate model of ``tb/cells``.
       ``scan_en`` and ``scan_mode`` are high and both clocks run at 100 MHz.
       Each chain is traced in the netlist first, and a random pattern is
       shifted through all of them.
     - every chain returns the pattern after exactly its traced length
     - ``SCAN_DB``
   * - ``make xcheck``
     - A four-state Icarus simulation of the RTL through reset, a commit and
       traffic at the ports, then a read of every register word from
       ``0x000`` to ``0x050``.
     - no control output unknown after reset, and no unknown bit in the
       read data
     - none (RTL)
   * - ``make slvt``
     - Instances counted by Vt flavour, with taps, fillers and decaps left
       out.
     - at most 25% SLVT
     - ``SLVT_DB``
   * - ``make clock-skew``
     - The late rising arrival at every register and SRAM clock pin, in one
       OpenROAD session per corner with the functional SDC and propagated
       clocks, on the final SPEF or else on placement parasitics. Without a
       SPEF the clock wires take the platform's default RC unless
       ``--clock-layer`` names the layer that the tree step assumes.
     - ``link_clk`` insertion delay at most 350 ps and skew within 80 ps at
       SS and FF; ``fab_clk`` is reported only
     - ``SKEW_DB``, and ``SKEW_ARGS=--spef FILE`` or ``--clock-layer M5``
   * - ``make check-floorplan-final``
     - The floorplan check with ``--routed``, which leaves fillers and
       decaps out of utilization and density.
     - as for the placed database
     - ``FINAL_DB``

Because the chains invert at every ``SDFH``, the scan trace counts the
inversions on each chain and the testbench expects the pattern back
inverted when the count is odd. The clock check computes the arrivals
itself rather than use ``report_clock_skew``, whose figure can lie far from
the spread of the registers' arrivals. A clock pin on the clock port's
own net counts as a missing tree, so the check fails before the tree is
built.

Hand-off views
--------------

``make views`` writes the views for chip integration under
``build/views/`` from the final database and GDS, the eco variant's
``6_final.odb`` and ``6_final.gds``. You can name another database in
``VIEWS_DB`` and another GDS in ``VIEWS_GDS``. Every
view is written by its own OpenROAD session, and a step stops when its
input is missing. The SPEF step also stops on a database without routed
signal nets, so the views can only come from a routed block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is built
   * - GDS
     - ``lunette_ll.gds``
     - copy of the flow's ``6_final.gds``
   * - Netlist
     - ``lunette_ll.v``
     - ``write_verilog`` without taps, fillers and decaps
   * - LVS netlist
     - ``lunette_ll_lvs.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - Parasitics
     - ``lunette_ll_slow.spef``, ``lunette_ll_fast.spef``
     - ``extract_parasitics`` with the platform's rules, one corner a session
   * - Constraints
     - ``lunette_ll_func.sdc``, ``lunette_ll_shift.sdc``
     - the project's SDC read in each mode with the clock tree marked built, on the slow-corner SPEF, then ``write_sdc``
   * - Abstract
     - ``lunette_ll.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Pin order
     - ``lunette_ll_pins.tsv``
     - every signal port with its edge, layer and centre, in order along each edge (south and north from west to east, east and west from south to north)
   * - Timing models
     - ``lunette_ll_slow_func.lib``, ``lunette_ll_slow_shift.lib``, ``lunette_ll_fast_func.lib``, ``lunette_ll_fast_shift.lib``
     - ``write_timing_model``, one corner a session, with propagated clocks, the corner's SPEF and the mode's resolved SDC

The kit ships one set of extraction rules, so the slow (maximum RC) and
fast (minimum RC) SPEF files carry the same resistance and capacitance.
The resolved SDC holds the port budgets as they were resolved against the
mean clock arrival of this database, so it belongs to this database only.

The timing models are written from a copy of the resolved SDC without
``set_driving_cell``, because ``write_timing_model`` counts an input's
driving cell into every arc and the model would then show more hold margin
than flat timing. The clock source latency is set to zero in the model, and
the integrator sets the latency of the clock that drives the block. Arcs
through the SRAMs rest on their typical-only views, so those figures are
estimates.

Grid and bumps at the block boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is built for a package bump array over the block, and the
integrator must keep the bumps where the grid expects them.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value
   * - Bump array
     - checkerboard at 50 um pitch, centred on the die
   * - Pad
     - 16 um
   * - Rail of a bump
     - VDD where its column and row numbers add up to an even number, counted from the lower-left bump
   * - Bumps over this die
     - six columns by three rows, columns at x = 22.47 + 50 *k* um and rows at y = 22.36, 72.36 and 122.36 um, the lower-left bump on VDD
   * - Straps
     - a full mesh of 2.0 um straps 1.0 um apart, VDD and VSS alternating, each rail every 6.0 um: VDD M9 centred at x = 6.472 + 6 *k* um, VSS M9 at 3.472 + 6 *k*, VDD M8 at y = 6.36 + 6 *k*, VSS M8 at 3.36 + 6 *k*
   * - Feed model
     - each bump feeds the two or three M9 straps of its rail that lie under its pad, at eight points 2 um apart on each, as the flow writes them to ``power_sources.toml`` and the sign-off configuration lists them
   * - Supply pins of the abstract
     - the whole grid of each rail, M1 to M9

Static IR drop at 1.25 times power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 3% of static drop per rail at 1.25 times the
power of the peak workload. The sign-off command measures the drop at the
workload's own power against 2.4%, and ``make ir`` records the figure at
1.25 times that power for VDD and VSS. It feeds each rail at the bump feed
points of the ``[power]`` table in the sign-off configuration, so both
figures rest on the same sources.

The script works in two OpenROAD sessions. The first reads the Liberty of
the corner and writes the power of every instance. The second reads the
database without Liberty, because the solver adds the timer's own power to
any power that it is given, sets every instance to 1 and to 1.25 times its
power, and solves each rail with ``analyze_power_grid -vsrc``. Each feed
point becomes a square as wide as the M9 strap under it, and the script
stops when a point lies on no strap of its rail, since the solver would
otherwise move it to the nearest node without a warning. It also stops when
an instance that draws power is missing from the solution. The drop is
linear in current, so the 1.25 figure is exactly 1.25 times the figure at
the workload's power, and the script prints that ratio as a check. The
recorded figure is the solve at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Corner
     - typical (0.7 V, 25 C), where sign-off measures power and drop; ``IR_CORNER=slow`` gives 0.63 V at 100 C
   * - Power
     - the table that sign-off's power check leaves in ``build/signoff/lunette_ll/power/instances.tsv``, or another named in ``IR_POWER``, or else the timer's power with every input at ``IR_ACTIVITY`` transitions per cycle (0.5) and the rest propagated
   * - SRAM power
     - 3.5 mW for each SRAM on top of its Liberty power, from the sign-off limits, as sign-off adds it (``IR_MACRO_BASIS=added``); ``IR_MACRO_BASIS=total`` takes 3.5 mW as each SRAM's whole power, as the specification states it
   * - Layer resistance
     - the platform's ``setRC.tcl``, and 8.4e-3 and 8.9e-3 for M8 and M9 from the extraction rules
   * - Parasitics
     - the slow-corner SPEF of the views for the final database, otherwise placement estimates
   * - Limit
     - 3% of the corner's supply, on each rail

The two bases differ by the macros' Liberty power: at the workload a
pool macro's Liberty power is 5.9 mW and a retry macro's 3.0 mW, so the
judged basis gives 9.4 and 6.5 mW against the specification's 3.5 mW, and
the block 145.0 mW against 100.5 mW. The judged figure is therefore a
stress case. On run 17's final database, with sign-off's workload table,
``make ir IR_MACRO_BASIS=total`` reads 1.82% on VDD (12.75 mV at
``clkbuf_leaf_6_u_tx_credit.input_clk``, 268.8, 142.3 um) and 2.00% on
VSS (13.99 mV at ``clkbuf_4_5__f_link_clk_regs``, 76.1, 59.4 um) at 1.25
times, against 2.16% and 2.65% on the judged basis
(``runs/ir_run17_sram_total.tsv`` and ``runs/ir_run17.tsv``). Both rest on
the SRAM power figure and are estimates.

Results are written to ``IR_OUT`` (``build/ir/``): ``ir_summary.tsv`` with the power,
worst drop, its instance and place and the verdict per rail and scale, the
voltage of every instance pin per rail and scale, and the logs. Sign-off
empties its folder at each run, so you run ``make ir`` after the sign-off
run on the same final database. The script stops when the table does not
list exactly the instances of the database. Every
figure rests on the SRAM power estimate, so it is an estimate. The figure
for the specification needs the workload's power, which only sign-off's
power check on the final netlist gives, and a run without that table
always ends in FAIL. A figure from the stand-in activity only shows where
the grid is weak, because the propagated activity grows
through the CRC XOR trees to well above one transition a cycle. Note that
the sign-off command's drop check takes its own layer resistances, about
0.4 ohm a square on M8 and M9 against 0.336 and 0.356 here, so its figure
at the workload's power can lie somewhat above the 1x figure of this
script.

