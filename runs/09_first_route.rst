Run 08: first routing, stopped in detailed routing
==================================================

Run 08 routed the clock tree of run 07 (commit ``2ea4901``, the RTL
before the D12 enables) with ``make route`` at 8 threads. Repair at global
route was skipped (``SKIP_INCREMENTAL_REPAIR``), so global routing went
straight to antenna checks and detailed routing.

Global routing
--------------

Global routing took 18 minutes, 7 of them in pin access, and left no
overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              897535        496960           55.37%             0 /  0 /  0
    M3             1242382        657523           52.92%             0 /  0 /  0
    M4              955980        397855           41.62%             0 /  0 /  0
    M5              967004        255055           26.38%             0 /  0 /  0
    M6              667830        180184           26.98%             0 /  0 /  0
    M7              685084         65673            9.59%             0 /  0 /  0
    Total wirelength: 1450266 um
    Found 0 net violations.  Found 0 pin violations.

On global-route parasitics the slow corner read WNS -210.9 ps and TNS
-78.3 ns, against -105.3 ps and -39.2 ns on placement parasitics after the
tree. The same clock gate enables lead.

Detailed routing
----------------

The first pass of the detailed router took 56 minutes and ended with
72,578 violations at 40.8 GB of memory. The second pass reached 10% in
8.5 minutes with the count unchanged and 41.8 GB in use, which left under
5 GB free on the machine::

    Completing 100% with 58996 violations.
    elapsed time = 00:56:08, memory = 40760.93 (MB).
    [INFO DRT-0199]   Number of violations = 72578.
    Completing 10% with 72578 violations.
    elapsed time = 00:08:33, memory = 41842.22 (MB).

At that rate the router would have needed several more hours, and the RTL
that it routed is already replaced by the D12 enables. The run was stopped
and no routed database was written. The kinds and places of the
violations were not read, because the router writes its report only at
every fifth pass.

Before the next routing run, the causes need reading at the first pass
(``DETAILED_ROUTE_ARGS`` with ``-drc_report_iter_step 1`` and
``-droute_end_iter 1`` on the new RTL): pin access in the densest
standard-cell areas (M2 at 55% of its global resource, 1.77 million vias),
the lane-map bands and the double-width clock trunk are the first
suspects. The 15,612 hold buffers of run 07 also raise local density, and
they should fall once the tree's skew comes down.
