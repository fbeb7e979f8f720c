Static IR drop at 1.25 times power on the placed design
=======================================================

``make ir`` was run on ``3_place.odb`` of the flow run that started from
the RTL of commit ``0103e0e`` and the committed grid. No workload power
exists before the final netlist, so the power came from the timer, with
every input at 0.5 transitions per cycle, the rest propagated, ideal
clocks and placement parasitics. Each SRAM carried
3.5 mW on top of its Liberty power. The feed points were the 45 per rail of
the sign-off configuration.

::

  IR: power 0.3139 W over 112535 instances, of which 0.0350 W is the SRAM figure
  ir_drop: VDD x1.25: power 0.3924 W, worst drop 133.16 mV = 19.022% of 0.7 V at _196456_ (270.13, 26.73) over 117878 pins  FAIL against 3%
  ir_drop: VDD drop ratio x1.25 / x1 = 1.2500
  ir_drop: VSS x1.25: power 0.3924 W, worst drop 113.48 mV = 16.211% of 0.7 V at _194883_ (144.96, 64.26) over 117878 pins  FAIL against 3%

.. list-table:: Worst drop, 1x and 1.25x power (mV, % of the supply)
   :header-rows: 1

   * - Corner
     - Input activity
     - Power at 1x
     - VDD
     - VSS
   * - typical, 0.7 V
     - 0.5
     - 0.314 W
     - 106.5 and 133.2 (15.2%, 19.0%)
     - 90.8 and 113.5 (13.0%, 16.2%)
   * - typical, 0.7 V
     - 0.1
     - 0.234 W
     - 74.7 and 93.3 (10.7%, 13.3%)
     - 78.3 and 97.9 (11.2%, 14.0%)
   * - slow, 0.63 V
     - 0.5
     - 0.271 W
     - 97.5 and 121.8 (15.5%, 19.3%)
     - 82.8 and 103.6 (13.1%, 16.4%)

The power is 7.7 W/mm2 over the 286.2 by 143.1 um die, about 3.6 times
the plan's estimate of 2.1 W/mm2. Most of it is internal power of
combinational cells, and single ``XNOR2x2`` gates of the CRC trees draw 60
to 90 uW, because the propagated activity adds up through the XOR trees.
The stand-in therefore overstates the power, even at an input activity of
0.1.

The drop is not only a hot spot. At 1x and 0.5 the median instance sees 30
mV (4.3%) on VDD and the 90th percentile 51 mV. The worst places are the
transmit lane-map band in the south-east, 70 to 80 mV on average over 25 um
squares there, and the middle band between the pool row and the retry row.
Scaled down to the plan's power density, the worst VDD drop at 1.25 times
would still be about 5%, so the grid as it stands is not expected to meet
3% per rail. The figure for the specification waits for the final database
and the workload's power from sign-off (``IR_POWER``).

Not done: the workload's power, the routed SPEF, and the drop with the
layer resistances that the sign-off command takes.
