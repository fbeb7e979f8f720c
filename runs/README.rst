Lunette-LL runs
===============

``table.csv`` holds one line for each flow run of the full RTL, with the
stage that it reached and its figures at that stage. Setup and hold figures
are at the slow corner unless the record says otherwise, on placement
parasitics with ideal clocks. DRC counts wait for routing. Each run that
decided something has a record:

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``01_scan_enable_fanout.rst``
     - SE joins ``scan_en`` at the stitch, after global placement
   * - ``02_constant_clock_gate.rst``
     - the floorplan step removes clock gates whose enable is tied high
   * - ``04_test_control_paths.rst``
     - setup from the test controls is not timed in the flow, and each scan port carries its own chain's clock
   * - ``05_first_placement.rst``
     - first complete placement and the worst paths for the RTL
   * - ``06_checks_on_bad_input.rst``
     - each of the flow's own checks seen to fail once
   * - ``07_first_clock_tree.rst``
     - SRAM clocks hang on free register leaves, timing repair after the tree is bounded, and the clock gate enables need an RTL change
   * - ``08_ir_on_placement.rst``
     - the grid is not expected to hold 3% per rail at 1.25 times power, pending the workload's power
   * - ``09_first_route.rst``
     - routing of run 07 stopped after the first detailed pass (72,578 violations); the causes are read at the first pass before the next run
   * - ``10_tree_with_early_enables.rst``
     - the D12 enables take the gate enables out of the worst paths, and skew between gated and free registers is what remains
