Lunette-LL integration notes
============================

What chip integration needs to place, connect, time and power
``lunette_ll``, and nothing else. Figures name the run that made them
(``runs/``); the views come from ``make views`` on that run's final
database and are read back by ``make views-check``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views/``
   * - GDS
     - ``lunette_ll.gds``
   * - Netlist (with and without fill and taps)
     - ``lunette_ll.v``, ``lunette_ll_lvs.v``
   * - Constraints per mode
     - ``lunette_ll_func.sdc``, ``lunette_ll_shift.sdc``
   * - Parasitics at the sign-off corners
     - ``lunette_ll_slow.spef``, ``lunette_ll_fast.spef``
   * - Abstract and pin order
     - ``lunette_ll.lef``, ``lunette_ll_pins.tsv`` (``doc/pin_order.rst``)
   * - Timing models, SS and FF, each mode
     - ``lunette_ll_{slow,fast}_{func,shift}.lib``

Each timing model is written in a session of its own, from the mode's
constraints without ``set_driving_cell`` and with the clocks' source
latency at zero, so that the top sets the latency of the clock that drives
the block and its own input drivers. The models carry nominal delays: the
top applies its own derates.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` loads the abstract under a top that instantiates the
block and the netlist against the cells' and SRAMs' LEF in OpenROAD, and
compares, for each corner and mode, every port's worst setup and hold
slack under the timing model with the block's own from its netlist and
SPEF, in OpenSTA. The tolerance is 10 ps a port. The block's budgets
count from a register's clock arrival (``-reference_pin``), which a model
has no pin for, so the read-back restates each budget against the clock
port: an input's with that register's late arrival for setup and early
arrival for hold, an output's with its late arrival for both, as OpenSTA
times the block.

On release 1.0.1's views (run 17), 8,275 of the 8,284 port slacks agree
within the tolerance. The other 9:

- The reset inputs ``link_rst_n`` and ``fab_rst_n``, setup in every
  corner and mode (8). The block times them by ``set_max_delay
  -ignore_clock_latency``. Liberty has no form for a delay that ignores
  the clock's latency, so the models' setup arcs on the two resets count
  the clock's insertion delay and read 92 to 306 ps better than the
  block. Time the resets at the top from the hand-off SDC, not from the
  models.
- Output hold at ``scan_out[27]`` in ``shift`` at SS: 11.0 ps better in
  the model than in the block. On release 1.0's views such rows reached
  12.8 ps (``scan_out[24]``, ``scan_out[27]``, ``ahb_hreadyout``), and on
  run 15's, where the ``scan_out`` ports had no buffer of their own and
  slews up to 640 ps, 37 ps; the models' tables are indexed by the load
  alone.

Outline and pins
----------------

The die is 289.44 x 144.72 um (41,887.8 um\ :sup:`2`), fixed since RTL
freeze. Signal pins sit on M5 on the south and north edges and on M4 on
the east edge, inside the die by at most 0.5 um; the west edge has none:

- south: ``link_clk``, ``link_rst_n``, the receive PHY lanes
  (``phy_rx_data``, ``phy_rx_valid``) on the west half and the transmit
  lanes (``phy_tx_data``, ``phy_tx_valid``) on the east half, split at the
  centre, so that each lane map spans half the edge;
- north: the protocol layer (``pl_*``);
- east: ``fab_clk``, ``fab_rst_n``, the AHB-Lite port, ``fab_irq`` and the
  test ports (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``).

``doc/pin_order.rst`` gives every run of pins with its layer and position,
generated from ``lunette_ll_pins.tsv``.

Clocks, resets and budgets
--------------------------

``link_clk`` runs at 0.941 ns and ``fab_clk`` at 2.0 ns; they are
asynchronous. Both resets are active-low asynchronous inputs, each
synchronized by two flip-flops in its own domain and bypassed by
``scan_mode``. Each must stay low for at least 4 cycles of its own clock;
either may be applied alone and in any order (``doc/specification.rst``,
Clocks and resets). When the two overlap, release ``link_rst_n`` no
earlier than ``fab_rst_n``.

Port budgets count from the mean arrival of the clock at the registers
inside the block, that is the block's mean insertion delay after the clock
edge at its clock port. In ``func`` an input's data may arrive up to the
budget after that point and an output's data is valid by the budget after
it; in ``shift`` every port has 30% of the 10 ns tester period.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out
     - Load the block drives
   * - ``phy_*``
     - ``link_clk``
     - 380 ps
     - 4 fF
   * - ``pl_*``
     - ``link_clk``
     - 470 ps
     - 6 fF
   * - ``ahb_*``, ``fab_*``
     - ``fab_clk``
     - 900 ps
     - 10 fF
   * - other ports
     - their clock
     - 40% of the period
     - 10 fF

Inputs are driven by ``BUFx4_ASAP7_75t_L`` in the block's own timing.

Link-clock insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY's lane registers must match the block's link-clock insertion
delay, which ``make clock-skew`` measures on the final database with its
extracted parasitics: see the README's table for the figure of the latest
run (mean and latest arrival at SS and FF). The block's insertion delay
misses its own limit of 350 ps, so the PHY must be balanced to the
measured mean, not to the limit.

Power and bumps
---------------

The block expects the package bumps on a 50 um checkerboard with 16 um
pads: rows at y = 22.36, 72.36 and 122.36 um, columns at x = 22.47 + 50
*k* um for *k* = 0 to 5, VDD where column and row numbers (from 0 at the
south-west bump) add to an even number, so VDD at (22.47, 22.36). The
block's top supply layer is M9. M9 (vertical) and M8 (horizontal) carry
2.0 um straps, VDD and VSS alternating 1.0 um apart, so that each rail
repeats every 6.0 um: VDD M9 straps are centred at x = 6.472 + 6 *k* um
and VDD M8 straps at y = 6.36 + 6 *k* um, the VSS straps 3 um below
those. No strap is centred on a bump. Each bump lands on the two or three
straps of its rail wholly under its pad, and sign-off feeds each of them
at eight points 2 um apart.

At the workload (144.5 mW at TT, an estimate that rests on the SRAM
figure of 3.5 mW each), the block draws about 206 mA, some 23 mA on
each of the nine VDD bumps on average; the pool row's bumps carry more.
The block's static drop at 1.25 times that power must stay within 3% per
rail together with the package and the top: the block's own share is the
figure of ``make ir`` in the README, and the rest of the 3% is what the
top may spend.

SRAMs
-----

The ten SRAMs are the kit's ``fakeregfile_128x64`` (five, the VNA pool)
and ``fakeram_256x64`` (five, the retry buffer). They have a typical
Liberty view only; sign-off times them at every corner with that view
and a 10% derate on their arcs. Their power is not modelled; each is taken
at 3.5 mW when accessed every cycle. Every figure that rests on either is
an estimate. Their GDS is an empty outline: the top's GDS merge must
allow the empty cells ``fake*``.

What the block leaves to the chip
---------------------------------

- Metal fill: the block has filler cells in its rows but no metal or
  via fill; density fill is the top's, over the whole die.
- The supply: bumps, package and the top's share of the 3% drop.
- Clock sources with the insertion delay above, and the two resets.
- The test controls: ``scan_mode`` and ``scan_en`` held at 0 in
  functional use.
