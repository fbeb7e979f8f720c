Lunette-LL design review
========================

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. A second review of the plan added
cases S1 to S6. Each row gives the failing case, its severity, the fix in
the specification or the reason for none, and the test, model property or
run that covers it. Runs of the testbench are named by their ``+test``
value, as in the verification plan.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The VNA pool drained in arrival order. With ``pl_rx_ready[HOM]`` low
       until a DRS response arrives, and that DRS flit behind HOM flits in
       the pool, the link deadlocked.
     - Rows of one class, a linked list of rows per class and one free
       list, so each class drains on its own.
     - bench ``credit``; Murphi link model (deadlock)
   * - R2
     - Transmit credit was not visible at the port. A VNA group without
       credit waited inside the block and a VN0 escape flit behind it
       could never pass.
     - ``pl_tx_credit[12:0]`` with thresholds for four groups in flight; a
       group is never held.
     - bench ``credit``; Murphi pipeline model
   * - R3
     - A single VNA flit of a stalled class stayed in write staging for
       ever, since only full rows were written.
     - The output stage reads staged flits of a class with no row ahead.
     - bench ``credit``
   * - R4
     - One source per output cycle sent a mixed group out over four
       cycles, past the 8-cycle receive bound.
     - The output fills its slots from any mix of sources, and a group
       that bypasses storage leaves whole.
     - bench ``workload`` (``rx_latency_cycles``), ``credit``
   * - R5
     - In the 16-bit mode after an odd replay start the CRC of slot 3
       needed slot 0 of the next group, which was not yet known.
     - Every cycle from stage 3 on carries a full group, and stage 5 looks
       one group ahead.
     - bench ``replay16``
   * - R6
     - An odd replay start orphaned the flit before it in a pair.
     - Control flits carry their own CRC, stay out of the pair count and
       are sent only at a pair boundary.
     - bench ``replay16``
   * - R7
     - Sequenced link-init flits shifted the sequence count at each
       re-init.
     - Control flits are never sequenced or stored.
     - bench ``failover``; Murphi link model
   * - R8
     - A link reset of one end alone left the ends with different
       sequence numbers and credits.
     - The state-kept flag in ``INIT``; lost state resets both ends and
       raises ``fab_irq``.
     - bench ``reset_link``; Murphi link model
   * - R9
     - During replays no acknowledges left, and after about nine errors
       both retry buffers were full.
     - Cumulative values in unsequenced ``ACK_VNA`` flits.
     - bench ``replay8``; Murphi link model
   * - R10
     - At quarter width a four-flit group broke the 8-cycle transmit
       bound.
     - Only slots 0 to W-1 are used at both protocol ports.
     - bench ``half``, ``quarter`` (``tx_latency_cycles``)
   * - R11
     - With the protocol layer always ready, the sustained run never used
       the pool, and the IR check missed its power.
     - The workload run builds a pool backlog before its power window.
     - bench ``workload``; power window figures
   * - R12
     - The west half was overfilled by the VN0/VN1 queues.
     - The receive side takes about 60% of the width.
     - placed utilization per region, floorplan script
   * - R13
     - Static IR drop at peak power was about 3.5% against 2.4%.
     - Several source points per bump, an M9 strap under every bump, the
       pool row under a bump pair.
     - sign-off ``ir`` per rail
   * - R14
     - Registering every input first broke the zero-wait AHB-Lite IDLE
       response.
     - Address-phase controls may pass a few gates into the address-phase
       and ``ahb_hreadyout`` registers.
     - bench ``ahb``
   * - R15
     - Five retry macros side by side left no room in the east half.
     - Alternate macros are mirrored in pairs that share a pin channel.
     - floorplan script, layout picture

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Finding
     - Fix
     - Covered by
   * - m1
     - Replayed payloads need the stage-4 CRC.
     - Replay select at the input of stage 4.
     - bench ``replay8``, ``replay16``
   * - m2
     - Banking by four needs a depth of 8, 12 or 16.
     - ``VN_QUEUE_DEPTH`` is 8, 12 or 16.
     - trial synthesis record
   * - m3
     - VN0/VN1 credits return only in control flits.
     - The sustained workload is all VNA.
     - bench ``workload``
   * - m4
     - A write in the first cycle after ``fab_rst_n`` rose could be
       dropped.
     - ``ahb_hreadyout`` low until the synchronized reset is released.
     - bench ``reset_fab``
   * - m5
     - A lane map written in several AHB writes could be sampled half
       written.
     - A commit register starts the handshake.
     - bench ``failover``, ``ahb``
   * - m6
     - BIST during a failover could overwrite entries for replay.
     - BIST only while the link is down, and it clears the kept flag.
     - bench ``bist``
   * - m7
     - 10-bit sequence numbers alias with 1,024 entries outstanding.
     - 12-bit sequence numbers.
     - Murphi link model
   * - m8
     - The cell area estimate was low.
     - Die size from the trial synthesis.
     - trial synthesis record
   * - m9
     - SRAM hold buffers were left out of the size estimate.
     - Counted.
     - placement record
   * - m10
     - A straddling pair uses the eighth receive cycle.
     - Stated; the bound holds.
     - bench ``replay16`` latency check
   * - m11
     - A hand-built trunk left gated branches unbalanced.
     - Every gated branch balanced, measured by the project's own script.
     - clock tree run (not yet built)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - With all ready bits low, per-class staging of seven flits overflows
       for arrivals A,B,C,D / B,C,D,E / C,D,E,E / D,D,E,E, because only
       one row is written per cycle.
     - A shared staging store of 22 flits with largest-first row writes.
       At most 18 flits remain after each cycle's write.
     - steering unit test with that sequence; bench ``credit``
   * - S2
     - With queues of eight flits a credit threshold of 12 never shows
       VN0/VN1 as available, and one of 8 overruns the queue.
     - At most one flit of each VN0/VN1 class in a group, and a stated
       flag latency of two cycles; the VN threshold is 4.
     - bench ``credit``; Murphi pipeline model
   * - S3
     - A corrupted null with nothing to replay left the receiver in its
       discard window, and a credit total sent after a partial replay
       counted credits twice.
     - The window ends at the ``RETRY_ACK``, sent even for an empty
       replay, and an ``ACK_VNA`` applies only when ``rx_exp`` equals its
       ``position``.
     - bench ``replay8``; Murphi link model
   * - S4
     - Re-init after lost state restored credits but left the receive
       storage full, so the pool overflowed.
     - Lost state also empties the pool lists, staging, queues and output
       stage.
     - bench ``reset_link``; Murphi link model
   * - S5
     - A data flit whose control bit flipped was checked against an 8-bit
       CRC only.
     - Control flits also carry a CRC-16 over the rest of their payload,
       and both must match.
     - bench ``replay16``
   * - S6
     - An AHB write in the first cycle after ``fab_rst_n`` rose, with
       ``ahb_hready`` high from another subordinate, was dropped and
       answered OKAY.
     - The address phase is captured also during reset, and
       ``ahb_hreadyout`` holds the transfer until reset ends.
     - bench ``reset_fab``

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D1
     - A ``RETRY_REQ`` that also acknowledged entries before its sequence
       number let the requester's still-owed acknowledges count twice.
     - ``RETRY_REQ`` acknowledges nothing.
     - Murphi link model
   * - D2
     - An end that came up first sent flits that the other end, still in
       link init, dropped, and the other end then took later flits under
       the wrong sequence numbers.
     - Every end enters up in its discard window and sends
       ``RETRY_REQ(rx_exp)``.
     - bench ``reset_link``, ``failover``; Murphi link model
   * - D3
     - An ``INIT`` flit in slot 0 with nulls behind it left a pair open at
       the next ``INIT`` in the 16-bit mode.
     - ``INIT`` flits fill every slot during link init.
     - bench ``replay16``
   * - D4
     - Replayed groups pack flits of several original groups, so one
       received cycle can hold four flits of one VN class.
     - The VN0/VN1 queues take four writes per cycle.
     - bench ``mixed``
   * - D5
     - A reset end came up on a stale ``INIT`` with ``seen`` set that its
       partner had sent earlier, while the partner stayed up with its old
       sequence numbers (Murphi counterexample, 23 steps).
     - An end that goes down stays quiet for 128 link cycles before link
       init, so the partner sees the loss of signal.
     - bench ``reset_link``; Murphi link model
   * - D6
     - The retry timer sent a second ``RETRY_REQ`` with the same number,
       and the second replay was taken as new flits (Murphi
       counterexample, 23 steps).
     - A ``RETRY_ACK`` outside the discard window that does not equal
       ``rx_exp`` is a receive error.
     - bench ``replay8``; Murphi link model
   * - D7
     - An answer ``INIT`` sent after a state-lost link init carried
       ``kept`` set, and the partner kept its old state (Murphi
       counterexample, about 40 steps).
     - ``kept`` in every ``INIT`` is the flag as it was at the start of the
       last link init.
     - bench ``reset_link``; Murphi link model
   * - D8
     - Two ends that were up answered each other's ``INIT`` answers for
       ever (Murphi liveness failure).
     - An ``answer`` bit in ``INIT``; answers are not answered.
     - bench ``workload`` (no ``INIT`` after link-up); Murphi link model
   * - D9
     - A corrupted ``ACK_VNA`` was never sent again when nothing more was
       owed, and the link deadlocked (Murphi deadlock, 30 steps).
     - After each replay an ``ACK_VNA`` and both ``CREDIT_VN`` flits are
       sent even if nothing is owed.
     - bench ``replay8``; Murphi link model
   * - D10
     - A replay that ended at the ``tx_seq`` of the request's arrival lost
       the groups still draining out of slot assembly (Murphi pipeline
       model, 3 cycles).
     - ``tx_seq`` for the replay end is taken when the ``RETRY_ACK`` leaves
       slot assembly.
     - bench ``replay8``; Murphi pipeline model
   * - D11
     - Per-class staging rings of 12 flits, tried to save area, overflowed
       when all 128 pool rows were held, partly read at quarter width, and
       18 returned credits went to one class (directed steering run).
     - The shared 22-flit store stays; the specification states the
       full-pool case.
     - steering unit test ``full_pool_quarter``
   * - D12
     - After the clock tree, the clock gates of the staging entries and of
       the VN0/VN1 queue rows are clocked about 200 ps ahead of the
       registers that launch their enables, and the enables' logic (row-write
       decision, arrival ranks, free-entry numbering) no longer fits. Slow
       setup fell from -7 ps at placement to -226 ps on 2,595 ``ENA``
       endpoints (run 07).
     - Every gate enable now comes from registers through a few gates.
       Free staging entries load on every VNA arrival, so the store has 26
       entries for its 22 flits. Queue rows, output slots and retry staging
       open on registered state and the presence of arrivals, the retry
       buffer registers its replay start and issued row, and the status
       counters saturate in their data path. At synthesis, with ideal
       clocks and no wires, the worst link-clock enable from a register
       arrives at 450 ps at SS (732 ps before), inside the 600 ps that the
       early gate clock leaves.
     - steering and transmit unit tests (``no_overflow``,
       ``slot_open_cover`` and the issued-row assertions), bench; the clock
       tree on this RTL and sign-off ``slack`` are still to be run

Review of the changed physical plan
-----------------------------------

The grid, floorplan and clock tree of runs 12 to 17 change the plan, so
they were reviewed in the same way: from the requirements and the
physical design notes alone, without run results, by working cases with
the kit's tech LEF, Liberty tables and layer resistances. The grid was
built by ``macros.tcl`` and ``pdn.tcl`` in the frozen die with the ten
macros only and solved as a sheet fed at the flow's bump points, at 1.25
times the plan's 144.5 mW and 0.7 V (limit 21.0 mV a rail); the far
clock path was timed in OpenSTA from the plan's own tree. G, T and F
number grid, tree and floorplan findings.

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 26 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The table of bumps and straps at the block boundary in the physical
       notes described an earlier grid (first bump at 18.1, 21.55 um, 1.6 um
       straps under the bump rows and columns only, five feed points on one
       strap). With that feed model the pool row's drop in M8 and M9 rises
       from 12.8 to 16.0 to 16.9 mV, and with the 5.2 mV below M8 it is over
       21.0 mV.
     - The table now gives the built mesh and the eight-point feed on every
       strap under a pad, and the integration notes the strap positions
       measured on run 18's floorplan.
     - physical notes and integration notes (commit of this table); sign-off
       ``ir`` and ``make ir`` of each run use the built feed
   * - G2
     - serious
     - The pool row's drop at 1.25 times power is 18.0 mV (2.57%), and
       19.6 mV (2.80%) at sign-off's 0.4 ohm a square on M8 and M9, 1.4 mV
       inside the limit. The per-layer table of falls adds to 27.8 and
       37.9 mV against totals of 13.2 and 15.2 mV, so it is not a budget.
       About 70% of the drop is the spread in M8 and M9 between a VDD and a
       VSS bump; below M8 the 0.288 um M6 straps over the SRAMs select the
       bar-via rule, 2 cuts a crossing against 12 in the core (2.7 of the
       5.2 mV).
     - M6 over the SRAMs at 0.416 um (V5 then 0.44 mV); a series budget
       per layer at sign-off's resistances.
     - open; run 17's ``make ir`` read 2.16% and 2.65%
   * - G3
     - minor
     - The plan adds 3.5 mW to each SRAM's Liberty power, so a pool macro
       draws 9.4 mW, 2.7 times the requirement's figure, and the M6, M7
       landings and SRAM straps were sized for it (20%, 24% and 76% of
       those layers' tracks over the macros). On the requirement's figure
       the pool row drops 8.1 mV (1.16%).
     - Record the drop on the requirement's figure as well and keep the
       present one as a stress case; revisit the M7 landings.
     - drop recorded on both bases (``make ir IR_MACRO_BASIS=total`` on
       run 17: 1.82% VDD, 2.00% VSS at 1.25 times, against 2.16% and
       2.65%; ``runs/ir_run17_sram_total.tsv``); M7 landings open
   * - G4
     - minor
     - No M8 or M9 strap is centred on a bump: the offsets in ``pdn.tcl``
       come out one strap width east and north of the intent. Every bump
       still covers two or three straps of its rail. The notes gave the M8
       and M9 resistances as mohm per square where they are ohm per um.
     - Notes and comment corrected to the built positions and units; the
       offset itself is unchanged.
     - open (offset); notes corrected
   * - T1
     - serious
     - The plan's tree (BUFx24 root, three BUFx16f over 214 um, four H
       levels, a BUFx12f leaf, the ICGx1 and its leaf) gives 364 ps to a
       gated register in the north-east corner at SS on M5, 383 ps with the
       5% late derate, against 350 ps. The H levels break it: the plan's
       0.45 ps a um holds for one load a stage, but an H level carries 1.3
       to 2.6 um of wire a um of path (157 ps against 110).
     - Trunk and top two levels on M7 with the wide rule, ICGx2 SLVT
       gates, a budget of 333 ps nominal (model: 316 ps, 332 ps derated).
     - open; ``make clock-skew`` of runs 13 to 17 (406 ps in run 17)
   * - T2
     - minor
     - The tree is estimated on M5 wire (``clock_prepare.tcl`` and the
       skew check before extraction), but only the trunk nets get the
       routing rule and the leaf nets route on M2 to M4, whose resistance
       is 1.9 to 2.4 times M5's, so figures before routing are optimistic.
     - Estimate leaf nets on M3.
     - open
   * - F1
     - serious
     - The lane-map band is sized on 13.7 M6 tracks a um, which 0.288 um
       straps would leave; the 0.416 um straps leave 12.4. The M2-to-M5
       stacks put an M4 pad on every rail, mostly off the M4 grid, which
       leaves 13.9 usable horizontal tracks a um for long wires. At half
       the tracks the 320 bits need 24.3 um (27.1 um after the reserves)
       against the band's 18.9 um.
     - A band of 100 rows (27 um), or no M5 straps and stacks in the band.
     - open; run 18 adds a 40% cap over the transmit trees above the band
   * - F2
     - minor
     - The core stacks inside each pin channel block the straight M4
       escape of 68 of the 210 pins of pool macro 0 and 45 of the 139 pins
       of each retry macro, 1.1 to 3.9 um from the pins.
     - Widen the SRAM grid's halo to the channel on the pin side, or keep
       the core grid off M3 to M5 over the channels.
     - open
   * - F3
     - minor
     - The macro table gave positions that ``macros.tcl`` no longer places
       (pool at 64.152 + 13.76 *k*, retry from 189.594 um); the script
       places them at 65.772 + 13.76 *k* and 192.834 um, the receive part is
       about 185 um wide, and the last retry macro ends 0.046 um inside the
       core.
     - Table taken from run 18's floorplan.
     - physical notes
   * - F4
     - minor
     - A build from an empty folder legalized without the cell padding
       that ``config.mk`` sets for pin access.
     - The tree is built in its own flow call (commit ``8511de6``).
     - run 18

Cases that showed no fault: the die, core and 54.4% starting utilization;
the channels' hold-buffer shares (34.5% and 28.4%); M8 and M9 straps and
M7 landings within the kit's width and spacing rules; every bump inside
the die, on its rail's parity and over two or three of its rail's straps;
V7 and V8 at 182 and 306 cuts a crossing; logic away from the macro rows
at most 4.2 mV in M8 and M9; one BUFx16f or BUFx24 stage with its wire at
27 to 34 ps; gated and free branches within about 5 ps at FF once
balanced at SS; SRAM pins on the M4 tracks; about 1,700 vertical tracks
over the retry row for 1,000 to 1,300 crossing wires. Not checked: the
tree that the builder actually makes, how sign-off's solver counts bar
vias and injects macro current, metal resistance at 100 C, and local
routing demand, which needs the netlist.
