Run 04: setup paths from the test controls
==========================================

Run 04 placed the full RTL and passed every check of global placement:
32 chains (31 on ``link_clk`` of 519 or 520 flops, one on ``fab_clk`` of
572), all endpoints constrained, all supply pins connected, and the
floorplan check passed on ``3_3_place_gp.odb``. Timing repair after
``repair_design`` then reported::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
     997*| ... | -673.941 |   -31761.5 | -8369596.0 |  19378

Timing of the global placement showed the cause. Every one of the worst
paths started at ``scan_en``, which the flow leaves free so that shift paths
get hold repair::

    Startpoint: scan_en (input port clocked by fab_clk)
    Endpoint: u_rx_steer.u_staging.g_entry[1].body_q[8]$_DFF_P_
    Path Group: path delay
       800.0  800.0 v input external delay
      16678 ... input1029/Y (BUFx8_ASAP7_75t_L)
       941.0  941.0   max_delay

The test controls carried input delays against both clocks, so their fab_clk
delay of 800 ps met the 941 ps bound of the clock crossing at every link_clk
flop, and the scan inputs did the same at the chains of the other domain.

Fix: in the flow alone, setup from ``scan_en`` and ``scan_mode`` is not timed.
They are constant in functional mode and have nine tenths of the 10 ns shift
period to spare, and sign-off times both modes with them held by case
analysis. Each scan input and output now carries the clock of its own chain,
and the stitch puts the ``fab_clk`` chain on port 31. The run was stopped
during repair.
