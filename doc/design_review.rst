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
