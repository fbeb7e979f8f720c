Run 26: the RTL with the third retry-request mend, to the tree stage
=====================================================================

Run 26 lays out the RTL of commit ``f94eaf9`` (the receive check keeps a
``RETRY_REQ`` needed after one placed in a cycle in which ``rx_exp``
moved) with the flow of the same commit, from an empty build folder, in
the clone ``/work/integ`` by ``make global-route NUM_CORES=14`` from
21:53 UTC. The machine was replaced during its global route, and the
build folder with it, so this record holds the figures read from the
log while the run went on; no database and no layout picture of it is
left.

Synthesis and placement
-----------------------

Synthesis: 118,323 cells and 20,675 um2 (run 25: 117,152 and 20,575).
Global placement took 22 minutes, placement repair 18 minutes (1,058
endpoints under setup before it, +0.25 ps at SS after it, ideal clocks),
and detailed placement ended at 22:52 UTC.
``signoff run --only lock,placement,exceptions,constrained,sdc`` on its
``3_3_place_gp.odb`` passed all five; the floorplan check found no failed
item (55.1% utilization at the first floorplan, 56.5% at global
placement), and all 17,212 scan flops stood on chains.

Tree stage
----------

The tree stage took 34 minutes at 14 threads::

    Before repair, corner slow: setup WNS -208.8 ps, hold WNS -67.4 ps
    Before repair, corner fast: hold WNS -77.2 ps
    setup repair: 5,092 endpoints, -24.5 ps after it
    Inserted 8041 hold buffers.
    After repair, corner slow: setup WNS -195.2 ps, TNS -25,443 ps
    After repair, corner fast: hold WNS 2.6 ps
    136,752 cells, SLVT 4.8%

Run 25 ended the same stage at -35.2 ps with 7,217 hold buffers. The
flow's hold repair, which puts its delay in front of the endpoint's D
pin and judges its setup cost at FF, took 170.7 ps of setup at SS here:
the pattern of run 23, whose worst path carried three hold buffers in
front of a D pin that a failing setup path shares. The paths themselves
were not read before the build folder was lost. Commit ``3cce20e``
therefore calls the global route's hold step on the short branch of the
hold path (``lunette_hold_branches`` of ``flow/lunette_ll/clock_hold.tcl``)
in the tree stage too, ahead of the flow's repair, and writes the worst
setup paths at SS after the setup repair and after the hold repair
(``4_tree_setup_after_setup_repair.rpt``,
``4_tree_setup_after_hold_repair.rpt``). Run 27 is its first run.

The global route started at 23:26 UTC and ended with the machine.
