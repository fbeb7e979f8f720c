Run 14: SLVT tree buffers, scan order by clock leaf, and routing
=================================================================

Run 14 takes the frozen RTL (commit ``1da3de0``) through the flow in a new
build folder, with run 13's floorplan, grid and placement settings and two
changes at the clock tree: the tree's buffers are SLVT (commit
``1d91608``), and each scan chain is ordered again by clock leaf once the
tree is built (commit ``c378cb0``). Synthesis took 6:46, the floorplan
2:30, global placement 18:10, placement repair 10:19 and detailed
placement 4:03, at 8 threads; placement repeats run 13 exactly (122,780
cells, SLVT 0.5%, setup -4.2 ps at SS and hold -7.4 ps at FF on placement
parasitics with ideal clocks).

Global route on the placed design
---------------------------------

Run 13's global route overflowed in the north-east corner after the tree.
The same global route, with run 13's second layer adjustments, on run 14's
placed database before the tree (``3_place.odb``, a trial outside the
flow) routed with no overflow after one extra iteration, in 1:16::

    M2  60.60%   M3  59.16%   M4  44.00%   M5  26.81%   M6  22.69%   M7  6.46%
    Total  2,072,821 of 5,641,610 (36.74%), overflow 0

so the overflow came from what the tree stage adds: run 13's 13,664 hold
buffers, the tree, and the cells legalized without padding.

First tree stage: where the hold buffers go
-------------------------------------------

The first tree stage of run 14 (SLVT buffers, scan order of placement)
gave, from ``make clock-skew`` on ``4_1_cts_tree.odb`` (placement
parasitics, clock wires as on M5), ps:

.. list-table::
   :header-rows: 1

   * - Corner, clock
     - min
     - mean
     - max
     - skew
   * - SS, link_clk
     - 349.1
     - 386.8
     - 434.4
     - 85.3
   * - FF, link_clk
     - 242.3
     - 273.5
     - 324.1
     - 81.9
   * - SS, fab_clk
     - 270.5
     - 289.8
     - 303.1
     - 32.5
   * - FF, fab_clk
     - 181.1
     - 195.9
     - 209.0
     - 27.8

Against run 13's LVT tree (477.2 / 92.9 ps at SS) the insertion fell by
43 ps and the skew by 8 ps. Before repair the stage's hook read setup
-90.1 ps at SS and hold -62.7 ps (SS) and -79.9 ps (FF), against -103.8,
-77.0 and -82.8 ps in run 13.

The hold misses of that tree at FF (``report_checks -format end
-slack_max 5``, counted by endpoint pin):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Misses
     - Worst, ps
     - Shortfall to +5 ps, ns
   * - link_clk, scan flop SI
     - 5,225
     - -164.3
     - 86.9
   * - link_clk, flop D
     - 1,589
     - -130.0
     - 54.6
   * - link_clk, SRAM inputs
     - 635
     - -81.1
     - 29.0
   * - fab_clk, flop D
     - 206
     - -68.6
     - 4.8
   * - fab_clk, scan flop SI
     - 100
     - -76.7
     - 2.9
   * - scan flop SE
     - 82
     - -44.5
     - 1.4
   * - ports
     - 5
     - -16.9
     - 0.1

Two thirds of the misses were shift paths: placement stitched the chains
in serpentine bands before the tree, so that 12,476 of the steps in the
chains went from one leaf buffer to another. The stage was stopped during
its hold repair, and ``clock_scan_order.tcl`` now orders each chain by
leaf after the tree (``doc/physical.rst``, Scan). On the same tree it left
3,549 steps between leaves and 1,231 scan inputs missing hold at FF
(shortfall 17.9 ns), with the functional misses unchanged; the total
shortfall fell from 179.7 to 107.3 ns.

A trial of hold repair with the platform's HB delay cells freed (a
negative minimum input delay on 111 ports, on the placed database) put in
524 HB4xp67 against 536 BUFx2, for 53 against 39 um2; the cells were left
barred.

Second tree stage
-----------------

The second tree stage (30:26 at 12 threads, peak 3.6 GB) built the same
tree and ordered the chains by leaf (12,476 steps between leaves before,
3,549 after, 2 repeaters between flops taken out). Its hook read, before
repair, setup -98.6 ps at SS and hold -57.5 ps (SS) and -71.2 ps (FF).
Setup repair (bounded) left 1,982 endpoints failing; hold repair found
2,463 endpoints and inserted 7,517 buffers, against 13,664 in run 13.
Detailed placement with padding again found no place for 10 cells
(``DPL-0036``), and the fallback legalized them without padding. After
repair, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, ps
     - Setup TNS, ns
     - Hold WNS, ps
   * - SS
     - -91.5
     - -8.9
     - +13.4
   * - FF
     - +51.1
     - 0.0
     - +4.2

against -171.8 ps and -40.2 ns at SS in run 13. 133,221 cells (139,364 in
run 13), SLVT 4.9%. The worst setup paths are both ends of ``link_rst_n``
under its ``set_max_delay`` of one link period: the port's input delay of
376 ps from the mean clock arrival, then a repeater, a rebuffered fanout of
two and the reset synchronizer's first stage, 139 ps over at SS::

    link_rst_n (in)                     882.8
    wire10452/Y (BUFx16f_ASAP7_75t_SL)  907.4
    rebuffer40149/Y (BUFx6f_ASAP7_75t_SL) 1013.6   106 ps, 20 fF
    rebuffer40148/Y (BUFx2_ASAP7_75t_SL)  1079.8
    _106772_/B (NOR2x1_ASAP7_75t_L)     1079.9   required 941.0, slack -138.9

Global route
------------

The first global route of the second tree stage's database reached no
overflow after four extra iterations, in 2:04 (1,610,619 um of wire)::

    M2  64.22%   M3  60.90%   M4  48.84%   M5  31.82%   M6  30.68%   M7  9.02%
    Total  2,315,220 of 5,641,072 (41.04%), overflow 0

The stage then stopped at its placement check after antenna repair
(``DPL-0011 Padding check failed (48)``, ``DPL-0033``): the 48 cells are
the tree stage's hold buffers and flops legalized without padding beside
the protocol pins. The routing stage now checks legality without padding
(commit ``dd7f75a``), and global routing ran again.

Detailed route, first attempt
-----------------------------

Detailed routing started at 10 threads with the pass limit of 64. Its
first pass took 48 minutes, peaked at 46.6 GB (the router's figure; the
machine showed 45.5 GB in use and no swap) and left 61,323 violations,
against 59,944 in run 11 (``scripts/route_passes.py`` on the stage's log)::

    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5   V5   M6  V6  M7
    CutSpcTbl        0      0     0      0   908      0  1281     0  125    0  43   0
    EOL              0   3054     0    643     0    681     0   130    0   13   0   4
    Metal Spacing  759   1282     0   3283     0   2117     0   910    0  114   0  21
    Recheck         34   6605     0   4296     0   1711     0   526    0  106   0   7
    Short            0   3781   137   1168    54   1798   141   938   30  288  10  34
    eolKeepOut       0  17964     0   2171     0   3459     0   611    0   58   0  12

The site of padding on each side of every cell did not lower the first
pass's count: M2 end-of-line keep-outs (17,964) still lead, as in run 11.
At 48 minutes a pass and run 11's course (13,300 and 11,809 after passes
2 and 3), a route to zero would not end within the session, and the
router cannot resume. The attempt was stopped in its second pass, and the
route runs again with a limit of two passes (``ROUTE_PASSES=2``), so that
the ECO, the finishing steps and a whole sign-off run measure the new grid
and tree on a routed database, with the routing violations left open.

Detailed route, second attempt
------------------------------

The second attempt repeated the first pass exactly (61,323 violations,
48.2 minutes). The router's ``-droute_end_iter 2`` ends after its
iteration 2, so the limit of "two" gives three passes; the third was
still running when this record was written. Per pass
(``scripts/route_passes.py``; peak is the router's figure, and the
machine used up to 6 GB of swap in the second pass):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
     - Peak, GB
   * - 1
     - 61,323
     - 48.2
     - 45.5
   * - 2
     - 13,611
     - 72.1
     - 46.7

After the second pass (run 11: 13,300)::

    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5   V5   M6  V6  M7
    CutSpcTbl        0      0     0      0   420      0   250     0   15    0  12   0
    EOL              0    895     0    205     0    262     0    39    0    1   0   0
    Metal Spacing  493    261     0   1705     0    434     0    77    0   22   0   2
    Recheck         13    485     0    317     0     29     0     0    0    0   0   0
    Short            0    582     8    330     7    410     3    44    0   13   0   0
    eolKeepOut       0   3993     0    719     0   1351     0   189    0    6   0   0

The third pass took 61.5 minutes and left 11,847 violations (run 11:
11,809); the detailed-route step took 3:03:50 in all, at a peak of 48.96
GB by ``time`` (with swap)::

    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5   V5   M6  V6
    CutSpcTbl        0      0     0      0   339      0   246     0   20    0   4
    EOL              0    800     0    188     0    249     0    29    0    1   0
    Metal Spacing  460    224     0   1548     0    354     0    78    0    3   0
    Recheck         11    399     0    244     0     29     0     4    0    1   0
    Short            0    511    16    327     3    302     0    21    0    2   0
    eolKeepOut       0   3534     0    638     0   1117     0   129    0    3   0

ECO and finishing
-----------------

For time, the ECO stage ran without repair (``LUNETTE_ECO_REPAIR=0``): it
extracted the routed wires and handed the database on. Its slacks on the
extracted parasitics of the routed design, with its open violations:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, ps
     - Setup TNS, ns
     - Hold WNS, ps
     - Hold TNS, ns
   * - SS
     - -188.7
     - -102.6
     - +7.3
     - 0.0
   * - FF
     - +158.9
     - 0.0
     - -41.1
     - -1.9

Setup is 97 ps worse than after the tree on placement parasitics
(-91.5 ps), and hold at FF misses by 41 ps with no routed hold repair.

The routed tree (``make clock-skew`` on the final database with its
extracted parasitics): link-clock insertion 320.1 ps minimum, 362.5 ps
mean, 434.3 ps maximum at SS, skew 114.2 ps; at FF 225.4, 259.7 and
335.9 ps, skew 110.4 ps. ``fab_clk`` skew 33.2 ps at SS and 29.8 ps at FF.

Sign-off, stopped: equivalence failed
--------------------------------------

The whole ``signoff run signoff/lunette_ll.toml -j 12 --record`` on the
GDS of run 14 passed design, placement and bench, and failed equivalence:
157 registers, the ``fab_irq`` output and two retry SRAM write-data inputs
no longer matched the RTL (run 11 passed equivalence on the same RTL). The
run stopped with the session before its end, and its results were lost
with the build folder, so no run 14 sign-off figures are recorded.

The cause is the new scan order: the script moved the buffer that fed a
chain's ``scan_out`` with the chain's end, also when that buffer's output
fed logic as well. At ``scan_out[31]`` the buffer ``wire39906`` on the
``fab_irq`` register's output also drove the repeater toward ``fab_irq``,
so after the new order ``fab_irq`` and the logic behind it took another
register's value. The script now walks back from the port and moves only
buffers that serve the scan output alone, or else the port by itself
(commit ``58f360b``). ``tests/flow/scan_order_test.tcl`` (``make
scan-order-test``) orders the chains of a placed database on stand-in
leaves and checks that every net keeps its logic loads and every chain its
flops: on run 15's placed database the fixed script passes, and the
script of commit ``c378cb0`` fails, with 36 nets changed (for example
``_000317_``, the ``fab_irq`` register's output, loses ``wire39906/A``).
