Run 01: global placement stalls on scan_en
==========================================

The first placement of the full RTL swapped in the scan flops at the
floorplan step and put every SE pin on ``scan_en`` there. Synthesis and the
floorplan finished (die 286.20 x 143.10 um, 54.3% starting utilization),
but the timing-driven global placement stayed in its first virtual repair
for 27 minutes without printing a line::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    101071

A stack trace of the running process showed it deep in
``sta::ReduceToPiElmore::reduceElmoreDfs`` under
``rsz::RepairDesign::repairNet``. The only signal net with more than 300
loads besides ``link_clk`` (5,703) was ``scan_en`` with 16,790, and the
placer rebuilds its parasitics every time it resizes a load.

Fix: the scan swap leaves SE open, and the stitch after global placement
connects SE together with SI. Repair then buffers ``scan_en`` once, on the
placed design. The run was stopped by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - SE connected
     - Global placement
   * - 01
     - at the floorplan
     - stopped after 27 min in the first timing-driven step
   * - 02
     - at the stitch
     - 824 s
