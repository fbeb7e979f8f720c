Run 13: the new grid, padded placement and the tuned tree
=========================================================

Run 13 takes the frozen RTL (commit ``1da3de0``) through the flow with the
grid and tree settings chosen in run 12 and a site of padding on each side
of every cell (flow inputs of commits ``40ee377`` to ``0157dda``), at 8
threads (12 for the second tree stage). Synthesis gives the frozen netlist
again, and the floorplan the frozen outline.

Floorplan and placement
-----------------------

The floorplan step reports 54.4% starting utilization in the frozen
289.44 x 144.72 um die. The power grid check passes, and the 168 VDD and
184 VSS feed points lie on the M9 straps (``make check-floorplan`` on the
globally placed database: every check passes, starting utilization 55.9%
with the scan input buffers and the timing-driven placer's resizing).

The first global placement stopped after 18 minutes at the scan stitch:
``insert_buffer`` for the scan inputs met ``EST-0104 inconsistent
parasitics state`` after the chains were stitched by odb. The buffers are
now made in the database (commit ``562956b``), and the second global
placement took 17:50 (overflow 0.0995 after 831 iterations; the placer's
timing-driven resizing added 11.7% area). Setup repair after placement
(8:48) left no setup miss on placement parasitics with ideal clocks;
detailed placement took 3:45, with an average displacement of 0.2 um.
122,780 cells, SLVT 0.5%.

Clock tree
----------

The first tree stage stopped after 41 minutes in the project's hook: after
timing repair, detailed placement with padding found no legal place for 152
cells, hold buffers and the flops beside them near the PHY and protocol
pins (``DPL-0036``). The hook now legalizes the cells left over without
padding (commit ``0157dda``); the second stage took 40:02 and needed that
fallback.

Tree arrivals from ``make clock-skew`` on the tree before repair
(``4_1_cts_tree.odb``, placement parasitics with clock wires as on M5), ps:

.. list-table::
   :header-rows: 1

   * - Corner, clock
     - min
     - mean
     - max
     - skew
   * - SS, link_clk
     - 384.2
     - 425.7
     - 477.2
     - 92.9
   * - FF, link_clk
     - 254.6
     - 284.2
     - 336.2
     - 81.6
   * - SS, fab_clk
     - 302.0
     - 323.1
     - 338.3
     - 36.4
   * - FF, fab_clk
     - 185.6
     - 205.0
     - 220.4
     - 34.8

Against run 11's tree on the same measure (554.0 / 165.1 ps at SS, 386.9 /
122.6 ps at FF, ``runs/12_grid_and_tree_trials.rst``) insertion fell by
77 ps and skew by 72 ps at SS; both still miss 350 and 80 ps.

Timing after the tree (the hook's own report, SS on placement parasitics):
setup -103.8 ps and hold -77.0 ps (FF -82.8 ps) before repair. Setup repair
(300 moves) reached -61.5 ps, its worst endpoint the ``link_rst_n``
synchronizer's set_max_delay path. Hold repair then inserted 13,664
buffers (+4.3% area) and left hold at +5.8 ps (SS) and +4.1 ps (FF), but
setup fell to -171.8 ps, TNS -40.2 ns: the hold buffers went onto setup
paths too. The worst path::

    u_tx_assemble.ack_owed[0]/CLK    473.4   leaf buffer 104 ps after its parent, 31 loads
    ... 12 gates of x1 drive          1359.3
    hold48406, hold40268, hold48407  1513.2   three BUFx2 from hold repair, 154 ps
    u_tx_assemble.assembled_flit[37]/D, captured at 403.8 ps   slack -171.8

The routed ECO's setup pass may take buffers out (commit of this record),
and its hold pass puts back only what hold needs. 139,364 cells, SLVT 3.9%.

Global routing
--------------

With the layer adjustments of run 11 (M2 0.45, M3 0.35, M4 0.25, M5 to M7
0.15) global routing did not converge: after 30 extra iterations 1,165
gcells were over capacity (1,810 tracks in all), every one in the
north-east corner (x 250 to 289 um, y 100 to 145 um), above the retry row
where the transmit assembly, the credit check and the retry write data
meet the protocol pins (``congestion-25.rpt``). The new grid takes more of
M6 and M7 than run 11's (derated resources 738,819 and 688,579 against
780,270 and 801,129), and the hold buffers and padding fill the corner.
The attempt was stopped after 37 minutes, during the router's second round
with the clock rules taken off. The second attempt keeps less in reserve
on M4 (0.15) and M5 to M7 (0.05), and the same on M2 and M3.
