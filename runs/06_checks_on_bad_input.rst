The flow's own checks on bad inputs
===================================

Each check that the flow and ``scripts/check_floorplan.py`` add was run
once on a deliberately broken input, and each stopped with an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Constraint names (``lunette_ports`` in the SDC)
     - ``phy_rx_data*`` misspelled in a copy of the SDC
     - ``Error: bad.sdc, 94 no port matches phy_rx_dta*``
   * - Supply pins (``lunette_check_supplies``)
     - VDD of one tap disconnected on the floorplan database
     - ``1 supply pins unconnected, first PHY_EDGE_ROW_0_Right_0/VDD``
   * - Unconstrained endpoints (``lunette_check_constrained``)
     - the floorplan database before the stitch, with SI and SE open
     - ``There are 33348 unconstrained endpoints``, ``timing constraints are incomplete``
   * - Macro legality (``macros.tcl``)
     - the pin channel set to -6 um, so that the pool macros overlap
     - ``[ERROR MPL-0041] Couldn't place ... Found overlap with other macros``
   * - Grid connectivity (``check_power_grid``)
     - tie cells left at unplaced spots on the rows' edge during bring-up
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``
   * - Floorplan check
     - a copy of ``3_3_place_gp.odb`` with retry macro 1 turned to R0, one ``phy_tx_data`` pin moved to the north edge and one SI opened
     - eight failures and exit code 1, among them ``retry row orientations R0 R0 R0 MY R0 pair the pin edges``, ``phy_tx_* on the south edge, 320 of 321``, ``chain 0: 391 flops on fab_clk, does not reach scan_out[0]``

The macro check's own tests for a macro off the core or off the grid were
not reached in these runs, since the placer refused the overlap first.
The floorplan check also fails when a file it needs is missing.

Own checks
----------

The project's own checks beside the sign-off command were each run once on
a bad input as well, and each failed with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make xcheck``
     - a copy of the RTL in which the reset of ``link_state`` in
       ``lunette_link_ctrl`` holds its old value (``XCHECK_ROOT`` pointing at the copy)
     - ``xcheck: FAIL, 747 samples with an unknown control output``, after
       ``phy_tx_valid=x pl_rx_valid=xxxx pl_tx_ready=x``
   * - ``make slvt``
     - a copy of ``1_synth.odb`` with every third LVT cell swapped for its
       SLVT twin
     - ``slvt: FAIL, SLVT 33.3% of 112,195 instances (at most 25%)``
   * - ``make scan-shift``
     - a copy of ``3_3_place_gp.odb`` in which SE of the first flop of
       chain 5 is tied low, so that the flop loads D in shift
     - ``chain  5  link_clk   520 flops ... FAIL (227 mismatches)``, then
       ``scan-shift: FAIL, 1 of 32 chains do not return the pattern after their length``
   * - ``make clock-skew``
     - ``3_place.odb``, which has no clock tree yet
     - ``no tree on link_clk at slow (5562 clock pins on the port's own net, 155 tree cells)``,
       then ``clock-skew: FAIL, link_clk slow insertion 23148 ps max ... skew 21723 ps``
   * - Floorplan check with ``--routed``
     - ``3_3_place_gp.odb``, before legalization
     - ``FAIL  no cell centred within 1.0 um of a macro (368 are)``, ``1 failed``
   * - ``make ir``
     - ``3_place.odb`` with a copy of the sign-off configuration whose first
       VDD feed point is moved from x = 19.1 to 24.1 um, off its M9 strap
     - ``VDD feed point (M9, 24.1, 15.55) lies on no M9 wire of VDD``, then
       ``ir_drop: FAIL  ir_solve stopped with exit code 1``

A missing tool, Liberty file or database also makes each of them fail.
On ``4_cts.odb`` the floorplan check first failed 16 chains that the scan
shift simulation passed, because its walk from one SI pin to the next gave
up after six cells and hold repair had put six buffers after
``scan_in[6]`` alone. With a deeper walk it gives 0 failed there, and
still 0 failed on ``3_3_place_gp.odb`` with ``--starting``.

The IR script also stopped on ``3_3_place_gp.odb``, where the solver's own
connectivity check fails before legalization (``PSM-0069``). Its check that
every instance with power reaches the grid failed on ``4_1_cts_tree.odb``,
whose new clock buffers are not yet on the supply nets (``3262 instances
that draw 0.01287 W are not on the grid``).
