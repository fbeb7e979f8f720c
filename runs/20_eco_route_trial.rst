Run 20: an ECO's route on the routed database
=============================================

Hold at FF (-9.5 ps, 51 endpoints) and slew (47 pins at SS, 91 at FF) on
release 1.0.1 need buffers, and a buffer needs its nets routed again.
Run 16 had found that a router started on a routed database routes every
net again, because every net there still carries its global-route
guides. Run 20 asks whether the router routes only the nets that keep
their guides, and what one such pass costs at this size.

What ran
--------

Run 17's routed database (``5_2_route.odb`` of release 1.0.1, commit
``2f6c85b``, 14,031 violations) in a scratch session of OpenROAD at 4
threads, beside the tree stage of run 21, by an earlier form of
``scripts/route_eco_trial.tcl`` with the same choice of nets: the wires
of 300 signal nets with three or more pins (every 97th routed net) were
taken off, their guides kept, and the guides of all other nets cleared,
as an ECO that moves those nets' pins would leave them. Then the first
detailed pass (``detailed_route -droute_end_iter 0``). The trial was
stopped when the machine's free memory fell under 10 GB, so that run
21's router would start; it never reached its end, and the nets were not
counted.

Result
------

The router took only the 300 nets as its work, and took the other wires
as they were::

    [INFO DRT-0184] Done with 2557 vertical wires in 11 frboxes and 1945 horizontal wires in 6 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:10:45, memory = 19532.77 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:20:22, memory = 35664.32 (MB).

Track assignment placed 4,502 wires, against 1,245,351 in a route from
the global route, and no violation was counted in the first fifth. So
an ECO's route is incremental when only the ECO's nets carry guides;
run 16's full re-route came from the guides that every net still had.

But the pass still walks every tile of the die: 10% of it took 10.75
minutes at 4 threads, about the pace of a full first pass (42.8 minutes
at 10 threads in run 19), and before it, pin access took 10.8 minutes.
Memory grew by about 16 GB for each tenth of the pass (19.5 GB at 10%,
35.7 GB at 20%, 37.3 GB resident when stopped), where the full route of
run 19 peaked at 44.6 GB over its whole first pass. Whether the growth
goes on to the end of the pass was not seen; if it does, one pass would
need several times the machine's 48 GB.

Decision
--------

An ECO stage with buffers is not built on this machine: its route would
not fit in memory, on the trend seen, and would cost about as much as a
full first pass in time. Hold, slew and the rest of setup are therefore
to be met before detailed routing, at the tree and global-route stages,
with margins that cover the change from estimated to routed wires. The
routed ECO stays the threshold swap, which needs no new wire.
