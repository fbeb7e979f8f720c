Run 11: routing the D12 tree
============================

Run 11 routed the clock tree of run 10 (RTL of commit ``1da3de0``, the
D12 gate enables) with the routing settings of commit ``a4fe158``.

Global routing
--------------

Against run 08, global routing reserved more of M2 and M3 for pin access
(layer adjustments 0.45 on M2, 0.35 on M3, 0.25 on M4 and 0.15 on M5 to
M7, in place of the platform's 0.25 everywhere; ``flow/route.mk`` and
``flow/lunette_ll/route_layers.tcl``). It took 14 minutes and left no
overflow; the wires moved up from M2 and M3 for 4% more wire length::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              657841        388723           59.09%             0 /  0 /  0
    M3             1059148        601902           56.83%             0 /  0 /  0
    M4              980737        472700           48.20%             0 /  0 /  0
    M5             1107651        341202           30.80%             0 /  0 /  0
    M6              780270        250501           32.10%             0 /  0 /  0
    M7              801129         79906            9.97%             0 /  0 /  0
    Total          5386776       2134934           39.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1509337 um

(run 08: M2 demand 496,960, total 1,450,266 um).

Detailed routing
----------------

The first pass at 12 threads took 32 minutes (56 at 8 threads in run 08)
and left 59,944 violations against 72,578. M2 still holds most of them,
chiefly end-of-line keep-outs beside cell pins; M2 shorts halved::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    790      0    860      0     92      0     17      0
    EOL                  0   3115      0    678      0    597      0     91      0      5      0      1
    Metal Spacing      691   1340      0   3175      0   1465      0    649      0     62      0      4
    Recheck             40   7308      0   4715      0   1663      0    494      0    114      0     12
    Short                0   3787    131   1282     57   1402     93    626     19    176     15      8
    eolKeepOut           0  18507      0   2294      0   3100      0    408      0     21      0      3

The first attempt ran the router with the flow's limit of 64 passes. In
its second pass the process grew to 49 GB, above the machine's 47 GB, and
was killed by the kernel (``Command terminated by signal 9``) with nothing
written. At 8 threads run 08 had peaked at 42 GB, so memory grows by
about 1.7 GB a thread at this size.

The second attempt (``make route NUM_CORES=12 ROUTE_PASSES=2``) ran with
16 GB of swap on the machine and a limit of two passes, so that the
routed database, the GDS and a whole sign-off run fit in the session; it
hands the remaining violations to sign-off's routing and DRC checks.

Its second pass took 50 minutes, peaked at 47.7 GB (with 1 GB in swap)
and left 13,300 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    355      0    252      0     16      0      6
    EOL                  0    851      0    214      0    265      0     36      0      3      0
    Metal Spacing      432    279      0   1758      0    359      0     75      0      4      0
    Recheck             19    421      0    262      0     30      0      0      0      0      0
    Rect Only            0      0      0      0      0      0      0     18      0      0      0
    Short                0    569     14    424      2    300      3     33      0      6      0
    eolKeepOut           0   4194      0    743      0   1178      0    153      0     24      0

The router counts its passes from zero, so a limit of two gives three
passes.

The third pass took 44 minutes and left 11,809 violations, so the
violations no longer fall quickly at this pass size; the whole detailed
route took 2 hours 11 minutes at a peak of 48.9 GB (with swap)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      1      0      0      0      1      0      0      0      0      0
    CutSpcTbl            0      0      0      0    318      0    222      0     16      0      5
    EOL                  0    774      0    209      0    256      0     34      0      3      0
    Metal Spacing      410    234      0   1515      0    302      0     68      0      8      0
    Recheck             18    340      0    239      0     34      0      1      0      0      0
    Rect Only            0      0      0      0      0      0      0      9      0      0      0
    Short                0    500     23    382      0    223      1     18      0      2      0
    eolKeepOut           0   3702      0    698      0   1102      0    132      0      9      0

Finishing
---------

To leave time for a whole sign-off run, the ECO stage was not run: the
routed database was copied into the eco variant as it stands (what the
ECO stage does with ``LUNETTE_ECO_REPAIR = 0``, less its slack report),
and the flow's finishing steps wrote ``6_final.odb``, the SPEF, the
netlist and the GDS in four minutes, with the flow's own drop analysis
left out (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty on the
command line). ``runs/layout_routed.png`` is that GDS, drawn by
``scripts/gds_picture.py`` (metal layers only).

On this database ``make own-checks`` passed all five checks and ``make
views`` wrote every view; their logs were read for the pass lines only.
