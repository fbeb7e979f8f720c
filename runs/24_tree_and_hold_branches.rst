Run 24: the mended RTL with new tree settings, routed
=====================================================

Run 24 lays out the RTL of run 23 (commit ``31e340c``; later RTL commits
change no RTL file) on run 23's placement, with the tree builder's
settings and the global route's hold step of commit ``70d5ab7``. Synthesis,
floorplan and placement are run 23's results, kept by their stage stamps
(their inputs are unchanged to ``70d5ab7``).

Why the tree settings changed
-----------------------------

Run 23's tree stage ended at -275.0 ps of setup at SS. Its tree, read
with the platform's wire RC and clock wires as on M5 (the tree stage's
own estimate), had the register tree's root buffer
``clkbuf_0_link_clk_regs`` at the middle of the core driving its eight
level-3 buffers directly over 40 to 120 um of wire: the inputs of those
buffers saw 100 to 190 ps of slew at SS, and the leaves in the north-east
corner, where slot assembly stands, came latest. Register clock pins of
``link_clk`` spread from 214 to 282 ps at FF, with the gated groups (the
credit check's two stages, the configuration registers, the retry and
pool staging) at 208 to 230 ps, at the early end. The builder's latency
balancing had put 33 delay buffers in, two of them in front of the
register tree.

Trials on run 23's placement
----------------------------

``scripts/tree_trial.tcl`` builds the tree on ``3_place.odb`` with given
builder settings, takes the tree stage's steps up to its repair, and
prints slack and clock arrivals by gated group before repair
(``scripts/clock_groups.tcl``). The base settings are the SLVT buffers and
root buffer of ``flow/config.mk`` with clustering on; the rows change the
cluster size and diameter (``30/60`` is run 23's) and the distance between
buffers. Rows F, G and H were read with an earlier copy of the same steps
in a scratch folder; rows A and E were run again with the committed
scripts and gave the same figures. Setup at SS, hold at FF, in ps and ns:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters
     - Buffer distance
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Endpoints under setup / hold
   * - A (run 23)
     - 30 / 60 um
     - 120 um
     - -127.2 / -99.2 ns
     - -102.1 / -77.0 ns
     - 4,318 / 2,412
   * - E
     - 30 / 60 um
     - 60 um
     - -135.1 / -61.2 ns
     - -94.2 / -47.3 ns
     - 2,250 / 2,018
   * - F
     - 20 / 40 um
     - 120 um
     - -129.6 / -92.6 ns
     - -91.8 / -50.4 ns
     - 4,518 / 2,392
   * - G
     - 20 / 40 um
     - 60 um
     - -113.2 / -126.4 ns
     - -64.2 / -46.3 ns
     - 6,005 / 2,162
   * - H
     - the builder's own
     - 120 um
     - -121.0 / -36.3 ns
     - -78.3 / -57.4 ns
     - 2,049 / 2,412

On trial E, register clock pins of ``link_clk`` spread from 209 to 262 ps
at FF (A: 214 to 282 ps). Three settings then ran as full tree stages
(the ORFS tree step with ``CTS_ARGS`` on the command line, 4 threads, the
tree stage's hooks of commit ``e163e78``), side by side:

- E and H were stopped after 68 minutes, still in their setup repair (E at
  -47.1 ps, H at -55.3 ps).
- I, the builder's own clusters and 60 um between buffers, ended in 64
  minutes. Before repair: setup -136.7 ps at SS with 766 endpoints under
  (A: 4,318), hold -74.9 ps at FF. The setup repair ended at -27.4 ps (TNS
  -1,180 ps, 163 endpoints; 1,832 threshold swaps, 58 upsized cells, 12
  buffers), the hold repair added 6,737 buffers, and the stage ended at
  -27.5 ps (TNS -1,237.7 ps) at SS and +3.9 ps hold at FF.

``scripts/clock_groups.tcl`` on I's tree before repair (its
``4_1_cts_tree.odb``, loaded and timed as ``scripts/hold_trial.tcl`` does):
setup at SS -139.7 ps, TNS -19.7 ns; hold at FF -74.9 ps, TNS -43.5 ns;
register clock pins of ``link_clk`` from 207.1 to 256.4 ps at FF (mean
226.1), the credit check's two gated stages at 224.5 to 230.4 ps.

I is the setting of commit ``70d5ab7`` (``flow/lunette_ll/clock_prepare.tcl``,
which replaces ``CTS_ARGS`` of ``flow/config.mk``; that file is an input of
synthesis and is left as it is until synthesis changes for another reason,
so its comment and ``CTS_ARGS`` now describe run 23's settings). Run 24's
tree stage is trial I's result, copied into the build folder and stamped
with the commit's tree-stage inputs, which are the hooks that I ran with
plus the setting. The ORFS tree step was then run again with the
commit's own configuration (``clock_prepare.tcl`` giving the arguments),
4 threads, on the same placement in a folder of its own, from 07:12 UTC:
its ``4_cts.odb`` and ``4_cts.sdc`` are byte for byte trial I's (``cmp``),
with the same figures in its log. ``make cts`` itself, which runs that
step after the stamps, was not run, and no other thread count was tried.

``make clock-skew`` on its ``4_cts.odb`` (clock wires as on M5)::

    clock-skew: slow   link_clk   16655     325.6     372.6     402.8      77.2
    clock-skew: slow   fab_clk      572     247.2     264.3     275.3      28.2
    clock-skew: fast   link_clk   16655     225.3     262.0     298.0      72.7
    clock-skew: fast   fab_clk      572     160.1     179.4     191.8      31.7
    clock-skew: FAIL, link_clk slow insertion 403 ps max, 373 ps mean, skew 77 ps; fast insertion 298 ps max, 262 ps mean, skew 73 ps (limits 350 ps and 80 ps)

Run 23's tree read 337.5 to 424.9 ps (skew 87.4 ps) at SS the same way.
Insertion stays over the own check's 350 ps, as in every release.

The hold step on short branches
-------------------------------

The flow's hold repair judges the setup cost of a delay cell at the corner
where hold fails (FF). On trial E's tree, 123 of the 2,621 endpoints under
5 ps of hold at FF had less than 60 ps of setup at SS, and on every one of
them the hold path passed an input pin with at least 317 ps of setup at
SS (the data input of the selecting gate ahead of the D pin).
``flow/lunette_ll/clock_hold.tcl`` puts the delay of endpoints with under
250 ps of setup at SS on that pin. ``scripts/hold_trial.tcl`` on trial E's
database (no setup repair; the same figures came from an earlier copy of
it in a scratch folder)::

    start:                  setup -138.2 ps, TNS -61,266.5 ps at SS; hold -94.2 ps at FF
    after the branch step:  setup -138.2 ps, TNS -61,249.6 ps; hold -93.1 ps
                            (four rounds: 1,450, 688, 120 and 13 buffers)
    after the flow's repair: setup -138.2 ps, TNS -61,239.7 ps; hold +5.0 ps
                            (5,660 buffers)

The tree stage does not call the step, since with trial I's tree the
flow's repair there cost 0.1 ps at SS; the global route's repair calls it
ahead of its hold rounds.

Global route
------------

``make finish NUM_CORES=12`` in the clone at commit ``70d5ab7``, from
04:19 UTC, found synthesis, floorplan, placement and the tree unchanged by
their stamps and started at the global route. The route needed two of its
extra iterations and left no overflow (run 23's tree: still overflowing
after 29 of 30, about 70 minutes); the stage took 74 minutes, most of it
the repair::

    Before global-route repair, corner slow: setup WNS -60.2 ps, hold WNS -11.9 ps
    Before global-route repair, corner fast: setup WNS 184.0 ps, hold WNS -11.7 ps
    Before global-route repair: 86 slew and 2 capacitance violations
    [INFO RSZ-0038] Inserted 412 buffers in 290 nets.
    Hold branches: 786 buffers on the short branches of hold paths
    Hold round 1: repair stopped at its buffer bound, 1 buffers by hand     (1,089 buffers)
    Hold round 2: repair stopped at its buffer bound, 0 buffers by hand     (1,098 buffers)
    Hold round 3: repair ended, 0 buffers by hand                           (212 buffers)
    After global-route repair, corner slow: setup WNS -68.3 ps, hold WNS 19.5 ps
    After global-route repair, corner fast: setup WNS 184.0 ps, hold WNS 7.3 ps
    After global-route repair: 0 slew and 0 capacitance violations
    Vt mix: 138425 cells, LVT 95.5%, SLVT 4.5%, RVT 0.0%

Run 22 read -172.8 ps before and -173.3 ps after its global-route repair.
Final congestion report (usage of each layer's resource, no overflow on
any)::

    M2  63.72%   M3  59.91%   M4  48.44%   M5  30.11%   M6  30.10%   M7  8.60%

Detailed routing
----------------

Detailed routing started at 05:34 UTC with the build's eight passes at 12
threads. The first pass took 88 minutes and left 61,294 violations
(run 22: 62,387 in 50.6 minutes at 10 threads; run 11: 59,944 in 32
minutes at 12 threads, on earlier machines), 16 h 52 min of CPU time,
peak 47.5 GB. Its violations lie where earlier runs' did, most of them M2
end-of-line keep-outs beside cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    998      0   1329      0    109      0     48      0
    EOL                  0   3422      0    636      0    639      0    130      0     14      0      5
    Metal Spacing       30   1286      0   1268      0   2071      0    943      0     75      0     18
    Recheck             31   6534      0   4333      0   1631      0    563      0    134      0     15
    Short                0   3708    145   1938     72   1996    165   1052     36    246     14     42
    eolKeepOut           0  19281      0   2130      0   3460      0    651      0     80      0     15

So this machine routes a pass in 1.7 times run 22's time with 1.2 times
its threads. At run 22's pass times (4 h 15 min at 10 threads) the eight
passes would take about 7 hours here at 12 threads, so the route cannot
end within the session that started it at 05:34, and the router cannot
resume a stopped route (run 19). The global route's results and a stamp
of the route stage's inputs (``stage_stamps.py record --stage route``,
taken by hand, since ``make finish`` was still running) stay in the build
folder, so that a later ``make finish`` starts at the detailed route.
