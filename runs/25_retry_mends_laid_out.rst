Run 25: the RTL with the retry mends, laid out from an empty build folder
========================================================================

Run 25 lays out the RTL of commit ``8e39a42``: run 23's RTL with two more
mends in the retry path (a ``RETRY_REQ`` for an error found in the cycle
in which the previous request reaches the receive check, and the first
replay row read in the cycle of the lead group), both with bench phases
that fail on the RTL before them (commit ``e6eb4b5``). Synthesis inputs
changed, so the run starts from synthesis, in the clone ``/work/integ``
with an empty results folder, by ``make global-route NUM_CORES=14`` from
15:15 UTC.
``flow/config.mk`` now carries run 24's tree builder settings, which
``clock_prepare.tcl`` had set until then.

Synthesis and floorplan
-----------------------

Synthesis took about 10 minutes: 117,152 cells and 20,575 um2 (run 23:
117,823 and 20,662). The frozen core of 285.12 x 140.40 um starts at 54.8%
utilization.

First attempt: the reset input's flight
---------------------------------------

With the flow of commit ``e6eb4b5``, global placement took 23 minutes and
placement repair ended at +0.05 ps at SS (ideal clocks). The tree stage
(29 minutes at 14 threads; run 24's trial I: 64 minutes at 4) read
-235.7 ps of setup at SS before its repair, with 5,903 endpoints under
setup, and ended at -68.4 ps, with 7,433 hold buffers. The worst path was
the asynchronous reset input::

    link_rst_n (in) ... input external delay            757.4
    link_rst_n (in)                         55.9        813.3
    wire24844/Y (BUFx12f_ASAP7_75t_SL)      37.8        851.1
    load_slew38226/Y (BUFx12f_ASAP7_75t_SL) 52.7        903.8
    wire38224/Y (BUFx12f_ASAP7_75t_SL)      57.1        960.9
    u_link_reset.rst_n_meta$_DFF_P_/D       23.3        984.2
    max_delay 941.0, library setup -25.2, required      915.8
    slack                                               -68.4

``place_sync.tcl`` had put both synchronizer stages 2 um from the pin,
but the port also drives the scan-mode reset bypass (``_108167_``, a
NOR2 of ``lunette_reset_sync``'s ``rst`` output), which global placement
had put at (264.4, 48.3) um, 262 um east of the pin. Timing-driven global
placement had buffered the port's net toward it (``wire24844`` at
(111.1, 2.5) um), and the placement repair's buffers fed the first stage
back from there, 227 ps from the pin where the bound leaves about 158 ps
after the input delay. Commit ``78c42aa`` moves every cell on the port's
net, through its buffers, beside the pin too (on this attempt's
``3_3_place_gp.odb``: ``wire24844``, ``place38115`` and ``_108167_`` of
``link_rst_n``, ``input420`` and ``_108146_`` of ``fab_rst_n``). The tree
stage's other worst paths were in the receive queues' read rows
(``u_rx_steer.g_queue[*].u_queue.read_row``, -35.0 ps and better), which
the later repairs and the ECO address. The attempt was stopped at the
start of its global route, and placement ran again. Since the attempt
had not reached the end of ``make global-route``, where the stage stamps
are recorded, the build folder held no stamps, and the flow's make does
not follow the dates of hook scripts: ``make global-route`` went straight
back to the global route. The results from ``3_3_place_gp.odb`` on were
therefore moved out of the build folder by hand before the second start.

Placement and tree stage
------------------------

With commit ``78c42aa``, from 16:48 UTC: global placement 23 minutes,
placement repair 15 minutes (+0.05 ps at SS, ideal clocks), detailed
placement 5 minutes. The tree stage took 27 minutes at 14 threads::

    Before repair, corner slow: setup WNS -222.8 ps, hold WNS -64.8 ps
    Before repair, corner fast: setup WNS 18.5 ps, hold WNS -76.4 ps
    Found 4212 endpoints with setup violations.
    Inserted 7217 hold buffers.
    After repair, corner slow: setup WNS -35.2 ps, TNS -6705.4 ps, hold WNS 10.5 ps
    After repair, corner fast: setup WNS 98.2 ps, TNS 0.0 ps, hold WNS 3.6 ps
    Vt mix: 135442 cells, LVT 95.0%, SLVT 5.0%, RVT 0.0%

Run 24's trial I on run 23's placement had 766 endpoints under setup
before repair and -27.5 ps (TNS -1,237.7 ps) after it; the same tree
settings on this placement leave more endpoints before repair, and the
setup repair, bounded at 10% of the failing endpoints, ends 7.7 ps
further off.

Global route
------------

The global route started at 17:59 UTC and the stage took 61 minutes. The
route needed three of its extra iterations and left no overflow; the
stage's repair (``flow/lunette_ll/route_repair.tcl``)::

    Before global-route repair, corner slow: setup WNS -139.0 ps, hold WNS -7.7 ps
    Before global-route repair, corner fast: setup WNS 190.6 ps, hold WNS -14.2 ps
    Before global-route repair: 225 slew and 2 capacitance violations
    [INFO RSZ-0038] Inserted 459 buffers in 318 nets.
    Hold branches: 547 buffers on the short branches of hold paths (four rounds: 428, 91, 17, 11)
    Hold round 1: repair stopped at its buffer bound, 2 buffers by hand    (1,092 buffers)
    Hold round 2: repair ended, 0 buffers by hand                          (594 buffers)
    After global-route repair, corner slow: setup WNS -61.8 ps, hold WNS 21.5 ps
    After global-route repair, corner fast: setup WNS 235.7 ps, hold WNS 7.2 ps
    After global-route repair: 0 slew and 0 capacitance violations
    Vt mix: 139066 cells, LVT 95.1%, SLVT 4.9%, RVT 0.0%

Run 24 read -60.2 ps before and -68.3 ps after its repair, with 86 slew
violations before it; here the slew repair took setup at SS from -139.0
to -61.8 ps. The stage has no setup repair of its own; the ECO's
threshold swaps on the routed database come next. Final congestion
report (usage of each layer's resource, no overflow on any)::

    M2  64.73%   M3  60.86%   M4  49.68%   M5  29.80%   M6  30.28%   M7  7.68%

``make global-route`` took 131 minutes from its second start and recorded
the stamps of all five stages. ``runs/layout_25_grt.png`` is
``5_1_grt.odb`` drawn by ``scripts/layout_picture.py --mesh`` from its
DEF (133,689 cells drawn).

Detailed routing
----------------

``make finish NUM_CORES=14`` in the same clone, from 19:11 UTC, found
every stage up to the global route unchanged by its stamps and started
the detailed route (``5_2_route``) with the build's eight passes at 14
threads. The first pass took 67.7 minutes (14 h 54 min of CPU time, peak
47.8 GB, no swap used) and left 63,383 violations (run 24: 61,294 in 88
minutes at 12 threads, with another job beside it), most of them M2
end-of-line keep-outs as before::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      1      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1031      0   1303      0    138      0     77      0
    EOL                  0   3422      0    761      0    647      0    137      0     30      0      8
    Metal Spacing       34   1309      0   1379      0   2256      0   1006      0    149      0     17
    Recheck             33   6824      0   4552      0   1713      0    534      0    163      0     17
    Short                0   3767    149   1972     61   2128    172   1064     38    349     23     52
    eolKeepOut           0  19209      0   2414      0   3600      0    726      0     93      0     24

At run 22's ratio of the whole route to its first pass (4 h 15 min to
50.6 minutes), the eight passes take about 5.7 hours here at 14 threads.
The router cannot resume a stopped route (run 19), and this route
started four hours before the session's end, so it ends with the
session. The global route's results and the
stamps of all five stages stay in the build folder, so that
``make finish NUM_CORES=14`` started at the beginning of the next session
goes on from the detailed route; the ECO, finishing and sign-off follow.
