Run 19: the route past its third pass
=====================================

Run 19 asks whether the detailed route of this design converges at all.
Every earlier route stopped after two or three passes (runs 11, 14 to 18),
and their last passes removed only 11 to 17% of the violations, which the
records read as a plateau. Run 19 takes run 18's global route (commit
``35fc79f``, the tree built again at a hold margin of 5 ps, see
``18_cells_grid_and_margin.rst``) in the same clone and build folder and
runs the flow's detailed route step again with the flow's own limit of 64
passes (``ROUTE_PASSES=64``) at 10 threads; nothing else changed. It is
not a release and has no ECO or sign-off.

Passes
------

The first two passes repeat run 18's exactly (60,553 and 11,521
violations), as they should at a fixed thread count. Times and memory are
the router's own lines (``DRT-0267``); the third column names the pass as
the router's log does.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Router's name
     - Minutes
     - Router's peak, GB
   * - 1
     - 60,553
     - 0th optimization iteration
     - 42.8
     - 44.6
   * - 2
     - 11,521
     - 1st optimization iteration
     - 66.0
     - 47.7
   * - 3
     - 9,581
     - 2nd optimization iteration
     - 53.8
     - 47.7
   * - 4
     - 421
     - 3rd optimization iteration
     - 32.9
     - 47.7
   * - 5
     - 38
     - 4th optimization iteration
     - 5.9
     - 47.7
   * - 6
     - 17
     - 5th guides tiles iteration
     - 7.6
     - 47.7
   * - 7
     - 16
     - 6th guides tiles iteration
     - 4.6
     - 47.7
   * - 8
     - 16
     - 7th guides tiles iteration
     - 4.4
     - 47.7

The fourth pass is the step that no earlier run reached: it took the
count from 9,581 to 421 in 33 minutes, and the fifth to 38 in 6. Passes
1 to 3 use every thread for most of their time (6 to 10 CPU hours each);
passes 6 to 8 use under two threads on average and leave 16 or 17. The
run was stopped at the start of pass 9 ("8th stubborn tiles iteration"),
3 hours 39 minutes after the router started: at 4 to 8 minutes a pass,
the 55 passes left to the limit would have ended after the session, and
a stopped router writes nothing.

The M2 markers inside the high-pin-count cells, which runs 17 and 18 had
traced to pin access, are repaired by the fourth pass. Markers within an
instance's outline, by master, from the router's reports after passes 2
and 4:

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
     - M2 end-of-line keep-outs after pass 2
     - after pass 4
   * - ``OA222x2_ASAP7_75t_L``
     - 4,628
     - 1,155 (25.0 per 100)
     - 66 (1.4 per 100)
   * - ``OA22x2_ASAP7_75t_L``
     - 8,992
     - 663 (7.4)
     - 24 (0.3)
   * - ``OA33x2_ASAP7_75t_L``
     - 1,495
     - 396 (26.5)
     - 6 (0.4)
   * - ``AO221x2_ASAP7_75t_L``
     - 579
     - 282 (48.7)
     - 3 (0.5)
   * - all
     - 134,378
     - 3,729
     - 114

``AO221x2`` took the place of the barred ``AO221x1`` and has the highest
rate after pass 2. A synthesis that also bars ``OA222x2``, ``OA33x2``,
``AO221x2`` and ``AO32x2`` (in a clone of its own, through global
placement) gave 20,863.6 um2 of cells against 20,481.6 um2 and failed the
floorplan check::

    FAIL  starting utilization 56.8% within 2 points of 54%

Since the router repairs these cells itself once it reaches pass 4, no
further cell is barred.

The 16 violations left after pass 8, by the router's report:

- nine M5 rectangle-only markers, three on ``link_clk`` at its pin on the
  south edge (x 2.39 to 2.44 um, y 0.29 to 0.34 um) and six on
  ``net38967`` at (146.2, 100.8) and (147.7, 100.8) um;
- one M2 end-of-line and three M2 end-of-line keep-outs between
  ``_005449_`` and ``net28092`` at (19.9, 23.3) um;
- one M5 spacing and one V4 cut spacing marker on the clock net of a
  queue row (``clknet_0_u_rx_steer.g_queue[7]...entry_clock``) at
  (69.2, 123.8) um;
- one M3 short between VDD and a queue row's clock net at (62.1, 125.5) um.

Whether the router's later passes clear them was not seen.

A route cannot be resumed
-------------------------

Before run 19, ``detailed_route`` was started on run 18's routed database
(two passes, 11,521 violations) to go on from it. It assigned tracks to
all 1,245,351 wires again and started its first pass, as a route from
the global route does, so it routes every net from the guides; it was
stopped there, three minutes in. With the guides of every routed net cleared first, it stops at
once::

    [ERROR DRT-0626] Guide loading failed.

A stopped route is lost, so a build's route must run to its end in one
call, and the pass limit must be set before it starts.

Tree-stage trial
----------------

A trial of the tree stage's repair order on run 18's tree
(``4_1_cts_tree.odb``: setup repair, hold repair, legalization, then a
second setup repair) was started beside the route at 4 threads. With the
router near 47 GB, the machine's 48 GB filled and 10 GB went to swap, so
the trial was stopped in its first setup repair, 25 minutes in, before it
gave a figure. Its only output is the tree's state before repair: setup
-232.8 ps and hold -145.2 ps at FF, on placement estimates.

A shorter schedule
------------------

After run 19 was stopped, the same global route was routed in a scratch
session with the router's single-step mode (``detailed_route
-single_step_dr``, then ``drt::step_dr`` a pass): one pass with the
arguments ``7 0 3 8 0 8 0.95 1 true`` (size, offset, maze bound,
shape, marker and fixed-shape costs, marker decay, rip-up mode, guides),
then ``7 OFFSET 8 8 32 8 0.95 0 true`` with offsets 0, -1, -2 and so on:
passes meant to be of the kind that the flow starts at its fourth (rip-up
at the markers, marker cost 32), leaving out the flow's passes 2 and 3.
The arguments are not documented; only the first pass was checked
against the flow's, and it gave 60,553 violations, exactly the flow's.
Passes at 10 threads, by the router's lines:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
     - Minutes so far
     - Flow's schedule at the same pass
   * - 1
     - 60,553
     - 44.5
     - 44.5
     - 60,553 at 42.8
   * - 2
     - 21,997
     - 81.2
     - 125.7
     - 11,521 at 108.8
   * - 3
     - 1,926
     - 45.9
     - 171.6
     - 9,581 at 162.6
   * - 4
     - 268
     - 16.2
     - 187.8
     - 421 at 195.5

The first marker-driven pass after the first pass is slower than the
flow's second and leaves twice as many violations; the schedule reaches a
few hundred about 8 minutes sooner than the flow's (268 after 188 minutes
against 421 after 196, and 38 after 201). That is no gain worth a
schedule of the project's own, so the build keeps the flow's. The scratch
session was stopped in its fifth pass for time, so this schedule has no
database and its last passes were not seen.

What follows
------------

- ``flow/route.mk`` ends the route after eight passes (``ROUTE_PASSES``
  is 8 by default, 2 before): with run 19's passes that takes about 3.6
  hours at 10 threads and leaves about 16 violations. The flow's own
  limit of 64 could add about seven hours of passes at 4 to 8 minutes
  each, and whether they clear the last 16 was not seen. ``make signoff``
  from an empty folder then takes about 6.5 hours, over the six hours that
  the build aims at.
