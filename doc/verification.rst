Lunette-LL verification
=======================

The top-level testbench ``lunette_tb`` drives one ``lunette_ll`` as ``dut``
and checks it against the specification and the interface document. The
other end of the link is a behavioural model, the far end, which implements
the link protocol as the specification describes it: CRC-8 and the rolling
CRC-16 with pairs that straddle cycles, control flits, link init with the
state-kept flag, INIT answers and the quiet time before link init, the
discard window, the retry timer, replay, owed increments and running
totals, and the credits of a 512-flit pool and of VN0 and VN1 queues of 8
flits. A lane model sits between the two ends, a
transmit source and a receive sink stand in for the protocol layer, and an
AHB-Lite manager drives the register file. Nothing in the testbench reads a
signal inside ``dut``.

Running the testbench
---------------------

You build and run every run with::

    scripts/run_bench.sh

or some runs by name, for example ``scripts/run_bench.sh replay8 bist``.
The script takes the runs and their plusargs from ``design.json``, builds
with Verilator (``--binary --timing``) into ``build/tb``, with the SRAM
models of ``tb/macros`` and the cell models of ``tb/cells``, runs each run
with ``+period_ns=0.941`` and writes one log per run. It prints the verdict and the figures of each run, and ends with
``N passed, N failed``. It exits with a non-zero status when a run fails or
the build fails.

A run is chosen with ``+test=NAME``. ``+seed=N`` reseeds the random
stimulus and ``+errors=N`` sets how many errors are printed before a run
stops (5 by default). Each run ends with the line ``BENCH PASS``, or with
``BENCH FAIL`` and the errors that caused it. A watchdog stops a run that
exceeds its budget of link cycles.

The SRAM models can carry one cell fault per macro, given as
``+sram_faultN=KIND,ROW,BIT,VICTIM`` for macro ``N`` numbered as in
``BIST_RESULT``. The models find their number from the generate index in
their instance path.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Fault
   * - 0, 1
     - ``BIT`` reads as 0 or 1, in row ``ROW`` or in every row for -1
   * - 2
     - a write that raises ``BIT`` in row ``ROW`` also sets it in row
       ``VICTIM`` (a coupling fault)
   * - 3
     - ``BIT`` reads as bit ``VICTIM`` of the same word (a bridge), which
       March C- with solid data does not find

``fab_clk`` runs at 2.0 ns and ``link_clk`` at the period given by
``+period_ns``. Both resets are held at the start for 12 link cycles.
No check judges an output before that reset has acted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Full width, all VNA traffic with random classes and payload both
       ways. A 300-cycle window at light load measures receive and
       transmit latency per flit. ``pl_rx_ready`` is then held low for 100
       cycles to build a pool backlog of about 400 flits, and a 400-cycle
       window at four flits per cycle each way measures throughput. The run
       fails if the backlog does not hold through that window.
     - throughput and latency targets, R4 (latency), R11, m3
   * - ``half``
     - Half width on both ends, mixed traffic in the latency window, then
       VNA traffic at two flits per cycle. Replays both ways at this width,
       one of them long after a lost request, and a valid bit at slot 2,
       which must be counted as a protocol error. A ``RETRY_REQ`` of the
       block must reach the far end within 16 cycles of the error while
       every transmit slot is busy.
     - R10, half-width throughput
   * - ``quarter``
     - The same at quarter width, with the protocol error at slot 1. Then
       the pool is filled with every class held off, three flits of each
       class are let out, and 18 flits of one class are sent while no pool
       row is free. All must arrive in order.
     - R10, quarter-width throughput, shared staging store
   * - ``replay8``
     - 8-bit CRC mode with one error at a time: corrupted protocol, null and
       control flits, a reserved class, a flipped ``ctl`` bit, a reserved
       control type, non-zero control header bits, errors on the block's
       own flits, the block's ``RETRY_REQ`` lost (its timer must repeat it
       after 128 cycles), a request that the far end answers only when the
       timer repeats it, and then answers twice, so that the second
       ``RETRY_ACK`` is an error outside the discard window, a request
       that the far end answers 112 to 128 cycles late while the timer's
       repeat is lost, with a corrupted flit right behind its
       ``RETRY_ACK`` and, in a second sweep, behind the first entry after
       it (the block must send a request carrying the bad flit's number
       within 48 cycles of it, counted at the far end and also when the
       wire loses that request, so that two requests are answered and
       flits are delivered again), the far
       end's ``RETRY_ACK`` lost, the far end's own request lost, the block's ``RETRY_ACK`` lost, replays of exactly
       1, 2, 3 and 5 entries, an ``INIT`` with a broken CRC-16 and one with a
       broken CRC-8 in each slot (which must not take the link down) and an invalid ``RETRY_REQ``. Empty replays
       in both directions with one-way traffic. Then 24 errors both ways at
       full rate. The counters are compared exactly, and a credit audit
       closes the run.
     - R9, S3, replay and discard-window rules, ``bad_retry``
   * - ``replay16``
     - 16-bit rolling mode. A far-end replay starting in slot 1, then
       straddling pairs at full rate with a receive latency bound of 8,
       idle cycles inside straddling pairs, replays of the block checked by
       the far end's pair CRC, ``RETRY_ACK`` in slots 1 to 3, a reserved
       class in the second flit of a pair whose CRC matches, a flipped
       ``ctl`` bit whose CRC-8 matches, a control flit where a pair's
       second flit is due, lost acknowledges both ways, a long replay after
       a lost request and repeated errors. Then, at quarter, half and full
       width, retry requests of the far end in two-way traffic that makes
       the block send credit flits, and requests outside the far end's
       discard window, each answered by an empty replay. The block's own
       stream is checked at its ports for a valid CRC-16 on every pair,
       for no control flit where a pair's second flit is due, and, once
       the block's sequence number is known from the wire, for the first
       entry in the slot right after a ``RETRY_ACK`` whose replay has
       entries. The run reports how many replays at half width had a lead
       null and the ``RETRY_ACK`` alone in a group before a row's last
       entry.
     - R5, R6, S5, m10, ``RETRY_ACK`` at a pair boundary
   * - ``credit``
     - VNA credit exhaustion at ``pl_tx`` while VN0 and VN1 escape flits
       keep passing, then VN0 class credit exhaustion. Protocol errors: a
       flit against a low flag, two flits of one VN1 class in a group, a
       null virtual network and, at half width, a valid bit beyond the
       width, counted in ``PROTO_ERRORS`` and raising ``fab_irq``. On the
       receive side: HOM held off while the DRS it waits for sits in the
       pool behind it, a single stored flit of each class at light load,
       mixed-network groups that must leave whole in one cycle, the
       staging worst case with every class held off followed by 40 random
       groups, every VN0 and VN1 queue filled to its depth three times, and
       single VN0, VN1 and staged VNA flits that must get through a
       sustained stream of pool rows within 240 cycles. Groups of four
       flits of one VN0 or VN1 class, as a replay can deliver them, cross
       the first and the last row of every queue behind two held flits.
     - R1, R2, R3, R4, S1, credit rule
   * - ``reset_link``
     - ``link_rst_n`` alone for 4 cycles in mid-traffic: the far end must
       see the link drop, both ends come up with state reset, the
       ``state_lost`` cause is set and the counters are cleared. The far
       end then sends 512 VNA flits into the emptied pool. The far end's
       own reset while the block holds undelivered flits, which must be
       dropped. Three more resets at random moments of random traffic.
       Then the far end misses flits of the block and goes quiet with a
       reset 0 to 40 cycles after the block's ``RETRY_ACK`` of a long
       replay and 1 to 15 cycles after its request reached the block,
       one link init for each of the 56 cases. After each, the block's
       first control flit must be ``RETRY_REQ(0)``, and every ``ACK_VNA``
       and ``CREDIT_VN`` flit after it must carry values of the reset
       state.
     - R8, S4, link reset rules, first cycle up
   * - ``reset_fab``
     - ``fab_rst_n`` alone for 4 cycles in mid-traffic, with the link kept
       up and the register file back at its reset values. A write and a
       read in the first cycle after ``fab_rst_n`` rises, with
       ``ahb_hready`` high from another subordinate. A read of ``RX_MAP0``
       and a write of ``RX_MAP1`` with the address phase at each
       ``fab_clk`` edge from E-1 to E5, where E1 is the first edge after
       ``fab_rst_n`` rises and E3 the first at which the register file is
       out of reset, on an idle bus and right after another subordinate's
       transfer. The read must return the reset value, and from E3 on it
       must have exactly one wait state and the write none. Fabric resets at 16
       offsets across the status copy, fabric and link resets at 14
       offsets across a commit in flight, and both resets together at
       their minimum length, after which the link must stay down until a
       commit.
     - S6, m4, reset and handshake rules
   * - ``failover``
     - Re-initialization with kept state in mid-traffic: lanes reversed by
       the lane model and compensated by the lane maps, full to half width
       around two dead lanes, quarter width in the 16-bit mode and back to
       full width with the far end's own ``INIT`` flits lost, so that the
       block comes up on answers in slot 1, a commit in mid-traffic and one
       during a replay, and
       ``phy_rx_valid`` low for 7 cycles (link stays up) and 8 cycles
       (link init restarts). Two replays of the block at quarter width in
       the 16-bit mode, where every pair straddles cycles. No flit may be
       lost or repeated. Then the 56 cases of ``reset_link``'s quiet far
       end with state kept, the far end going quiet for 8 cycles. The
       block's first control flit after link init must be ``RETRY_REQ``,
       and the values after it must agree with the kept state. Then
       commits that change the configuration while the link is up. The far
       end is given the same settings once it has seen the link drop,
       as software reconfigures both ends. Lane-map changes, with slots 0
       and 1 swapped and then random maps, are made while four flits of one
       class are accepted every cycle. Full width changes to quarter width
       with four flits accepted every cycle, and quarter width back to full
       width with valid bits in slots 1 to 3 of every group, which must
       raise ``PROTO_ERRORS`` by one for each such group and must never
       reach the far end. The receive side narrows with
       flits stored in held classes, once with the link up and once during
       the quiet time after a loss of signal, with the ``COMMIT`` write
       placed from 8 cycles before to 6 cycles after ``pl_rx_ready`` rises.
       Commits of the CRC mode alone must leave ``CRC_ERRORS`` at 0 and the
       ``crc`` cause clear. In the 16-bit mode the width changes between
       quarter and half with only nulls on the link, also with the way back
       committed during link init and with the far end reconfigured first.
       During a long replay
       of the block at quarter width, widening commits are aimed at every
       cycle from two before its ``RETRY_ACK`` to 20 after it. No flit may
       be lost, repeated or sent under settings that the far end was not
       given, and no state may be lost. ``+part=a`` to ``+part=g`` runs one
       group alone, and ``+part=d2`` the receive group after a loss of
       signal.
     - R7, m5, lane-map and width rules, first cycle up, commit rules,
       state-kept flag
   * - ``ahb``
     - Register reset values, unmapped and read-only addresses, IDLE and
       BUSY transfers with zero wait states, reads with one wait state,
       back-to-back writes and reads including a read right after a write
       to the same address, a ``COMMIT`` followed at once by a ``CONTROL``
       write and a second ``COMMIT`` (ignored while busy),
       ``commit_busy`` read in the transfer right after a ``COMMIT``, a
       second ``COMMIT`` at 12 offsets of one in flight, the interrupt
       causes with their enables and write-one-to-clear, counters read
       while they change, and a configuration mismatch.
     - R14, m4, register map
   * - ``bist``
     - Runs with five SRAM faults: a bridge from a parity bit to its
       neighbour in every row of pool macro 1 and of retry macro 6, a
       parity bit (bit 24) that reads 1 in every row of pool macro 2, a
       coupling fault in pool macro 3 (raising bit 40 of row 5 raises it
       in row 17), and a coupling fault in retry macro 8 whose aggressor
       is the top row, so that only the descending March elements find
       it. A pool backlog and a long replay must count parity errors, set
       the ``parity`` cause and raise ``fab_irq``, with every payload
       delivered intact. Then a commit with ``link_enable`` clear and
       ``bist_run`` set runs memory BIST on all ten macros.
       ``BIST_RESULT`` must be exactly 0x10C (pool macros 2 and 3, retry
       macro 8; BIST does not see the two bridges), ``bist_done`` set,
       the state-kept flag clear, and the next link init must reset state
       on both ends. The run is seen to fail when a fault is planted where
       BIST cannot reach it: a stuck bit in row 200 of pool macro 3, a row
       the 128-row macro does not have, left ``BIST_RESULT`` at 0x100
       against the expected 0x108 (``BENCH FAIL``). BIST is then committed
       with received flits stored: four times at half width while pool
       rows are being delivered, each time a cycle later, and once at half
       and once at full width with VNA, VN0 and VN1 flits held by every
       class's ready bit, which is raised once BIST has finished. No flit
       may be shown twice or shown that the far end did not send. Flits
       stored before BIST may be shown, in order, until BIST has finished,
       and never after it.
     - m6, BIST and parity rules, BIST with stored flits
   * - ``mixed``
     - Random soak over VN0, VN1 and VNA and all classes with random rates,
       random ``pl_rx_ready``, random errors both ways and idle cycles, in
       the 8-bit mode, then the 16-bit mode, then half width.
     - all delivery rules under random stress

Checks
------

Every run applies these checks all the time.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Checker
     - Rule
   * - scoreboards
     - Exactly-once, in-order delivery per virtual network and class in
       both directions, with payload bits 68 to 0 compared. Only a state
       loss may drop flits, and only those sent before the far end came
       up with its state reset. Flits sent from that cycle on carry new
       sequence numbers and must arrive. A flit that a state-lost link
       init should have dropped may not appear later. The scoreboards
       count flits from the end of the first reset on: before it the
       registers hold their power-up state, which a netlist run from a
       random start shows.
   * - receive sink
     - A class ``c`` flit is shown only if ``pl_rx_ready[c]`` was high four
       cycles earlier. Valid slots are contiguous from slot 0 and below the
       width. Bits 71 to 69 of a delivered flit are 0.
   * - far end
     - Every flit from the block passes its CRC and format checks unless
       the testbench corrupted it. Nulls are all zero, unused control
       field bits are 0, unused physical lanes carry 0, ``INIT`` fields
       match the configuration and the expected ``kept`` bit. Returned
       acknowledges and credits never exceed what was sent. No flit
       arrives without credit for the 512-flit pool or the 8-flit queues.
       ``RETRY_REQ`` numbers are valid, and a ``RETRY_ACK`` outside the
       discard window carries ``rx_exp``. A repeated ``RETRY_REQ`` after a
       loss arrives 124 to 152 cycles after the first. After a
       ``RETRY_ACK`` no protocol flit follows a null in the same group.
       Every gap in ``phy_tx_valid`` lasts at least 128 cycles, and the
       block never answers an ``INIT`` answer. A cycle that holds an
       ``INIT`` other than an answer holds one in every used slot. Every ``RETRY_REQ`` of the
       block follows within 300 cycles an error that the testbench made, a
       link init or a lost request or acknowledge. Outside its discard
       window the far end counts a control flit where a pair's second flit
       is due as a receive error. Inside the window it checks every flit
       with ``ctl`` set as a control flit and counts no error.
   * - port streams
     - In the phases that enable them, the block's own transmit stream is
       decoded at ``phy_tx_data`` through its lane map. In the 16-bit mode
       every pair carries its CRC-16 and no control flit stands where a
       pair's second flit is due. After link init the first control flit
       other than an ``INIT`` answer is ``RETRY_REQ``, within the first 4
       cycles, and ``RETRY_REQ(0)`` when either end sent ``kept`` clear.
       An ``ACK_VNA`` carries as ``position`` the count of protocol flits
       sent before it, known from a state reset or the last
       ``RETRY_ACK``, and, while the far end is up, an ``ack_through``
       between the far end's ``ack_ptr`` and ``tx_seq``. No running total
       leads the deliveries on ``pl_rx`` since the last state reset.
   * - returns
     - At the end of each drain every acknowledge and credit is back on
       both sides and ``pl_tx_credit`` shows all 13 types available. The
       credit audit at the end of ``replay8``, ``replay16``, ``failover``
       and ``mixed`` holds the far end's releases: the block must then use
       at least 496 VNA credits and 5 of each VN0 and VN1 class.
   * - latency and throughput
     - In measured windows, receive latency at most 7 cycles (8 with
       straddling pairs), transmit latency exactly 6 cycles in the same
       slot. In throughput windows exactly W flits per cycle each way.
   * - resets
     - ``pl_tx_ready``, ``pl_rx_valid`` and ``phy_tx_valid`` are low from
       the fourth cycle of ``link_rst_n`` on, and the first two are low
       for 8 cycles after it. ``ahb_hreadyout`` is low from the fourth
       cycle of ``fab_rst_n`` until two cycles after it.
   * - AHB manager
     - ``ahb_hresp`` is always 0. A read has exactly one wait state; a
       write, IDLE or BUSY has none.
   * - outputs
     - ``fab_irq`` stays low while every cause is disabled, and no control
       output is unknown after reset. ``scan_out`` is not checked in
       functional mode: the interface gives it no value there, and in the
       laid-out netlist it is the state of each chain's last flip-flop. The
       first whole sign-off run failed every netlist run on the earlier
       forms of these two rules (runs, run 11).

Figures
-------

Runs print ``FIGURE`` lines, which sign-off takes as ``bench_`` figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``rx_latency_cycles``
     - ``workload``
     - largest receive latency in the latency window
   * - ``tx_latency_cycles``
     - ``workload``
     - largest transmit latency in the latency window
   * - ``full_rx_flits_per_cycle``, ``full_tx_flits_per_cycle``
     - ``workload``
     - flits delivered on ``pl_rx`` and accepted at ``pl_tx`` per cycle
   * - ``power_start_ns``, ``power_end_ns``
     - ``workload``
     - simulation time bounding the full-rate window, for power
   * - ``half_tx_latency_cycles``, ``half_rx_flits_per_cycle``,
       ``half_tx_flits_per_cycle``
     - ``half``
     - the same at half width
   * - ``quarter_tx_latency_cycles``, ``quarter_rx_flits_per_cycle``,
       ``quarter_tx_flits_per_cycle``
     - ``quarter``
     - the same at quarter width

Sign-off figures
----------------

The figures below come from one run of ``signoff run
signoff/lunette_ll.toml --only lock,design,bench,mutants,coverage -j 4`` on
commit ``beb7e6f``. That run passed every check that it ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
     - Time
   * - ``bench``
     - 12 of 12 runs pass
     - every run
     - 184 s
   * - ``mutants``, all modules
     - 29 of 30 caught, 1 more proved equivalent
     - 26
     - 558 s
   * - ``mutants``, control logic
     - 20 of 20 caught
     - 14
     -
   * - ``coverage``, lines
     - 100% (1,615 of 1,615)
     - 90%
     - 188 s
   * - ``coverage``, branches
     - 99.8% (518 of 519)
     - 90%
     -

The three checks run side by side, and the whole run took 586 s. Most of
the bench time is the Verilator build, and the twelve runs simulate for
about 14 s together. The landing checks run the same command.

Checks outside the testbench
----------------------------

Verilator simulates two states, so a bit that no statement drives reads as
0 in every run. A fault that leaves a bit undriven where the design drives
it to a constant 0, such as the loss of the line that sets the
``crc_error`` bit of the top level's ``unit_events`` to 0, changes no
output of any run. Two checks find such faults, and the landing checks run
both:

- ``make lint`` runs Verilator's lint over the sources of ``design.json``
  with every warning on and fails on any ``UNDRIVEN`` warning, or when
  Verilator stops with an error. On the RTL at the head it reports no
  undriven bit and 9 other warnings (8 unused signals, 1 empty pin).
- ``make xcheck`` elaborates the RTL with Yosys and simulates it in Icarus
  with four states: reset, a commit with the link enabled and 100 cycles
  of traffic. It fails on an unknown control output after reset, and then
  reads every register word from ``0x000`` to ``0x050`` and fails on an
  unknown bit in the read data. On the RTL at the head it passes, with no
  unknown control output in 667 link cycles and no unknown bit in 21
  register reads.

Both were run on a copy of the RTL with that ``crc_error`` line removed,
and both failed: the lint named ``unit_events`` bit 7, and ``xcheck`` read
``0000000X`` at ``IRQ_STATUS`` (``0x030``), whose bit 1 is the ``crc`` cause. It read
the other 20 words as known values, ``CRC_ERRORS`` among them, which read
``0x025B`` against ``0x0000`` on the RTL at the head: in Icarus the
counter's clock gate passes clock edges while its enable is unknown, so
the counter counts each cycle rather than turning unknown. ``xcheck``
compares no read value with an expected one, so it catches such a fault
only where the unknown value reaches a register bit.

What is not covered
-------------------

- The mutant that survives inverts the clock into one clock gate of a
  VN0 queue row. In zero-delay simulation the row then loads half a cycle
  early with the same value, and no port changes. A check bound into every
  ``lunette_clock_gate`` (a gated clock edge only while the clock is high)
  failed the bench with every gate's clock inverted, but run 15's sign-off
  failed it on the rule that the bench must not reach inside the design,
  and the mutant still survived there: the check did not act on the
  design as sign-off mutates it. The check was taken out again. No
  stimulus that the specification allows kills the mutant from the ports.
  A pulse on ``scan_en`` while both clocks are high would, since the
  normal gate's latch is closed then and the inverted one's is open, but
  ``scan_en`` is 0 in functional mode.
- The bench holds ``scan_mode`` low, so the scan-mode bypass of the reset
  synchronizers is not reached.
- The 16-bit counters are not driven to saturation.
- Verilator has no unknown values, so the check for unknown control
  outputs only acts in a four-state simulator.
- "A random start state" is the state that mid-traffic resets meet. The
  register state at power-up is randomized only in gate-level simulation.
- The AHB write to ``IRQ_STATUS`` in the same cycle as the link sets that
  cause, and a counter read during the status copy, are exercised but not
  forced into the same cycle.
- The port-stream checks decode ``phy_tx_data`` with the lane maps that
  the testbench last wrote, which run ahead of the block's during a
  retrain and differ from them after the ``ahb`` run's map writes. They
  therefore act only in the phases that enable them, and the other runs
  do not judge the block's own pairs or its first cycle up.
- The receive latency check fails a flit only above 7 cycles (8 where
  pairs straddle cycles), though the interface document gives 6.
- The bench cannot override parameters, so only ``VN_QUEUE_DEPTH`` = 8 is
  simulated.
- In the first-cycle-up sweep only a stale ``ACK_VNA`` ever showed on the
  RTL before the mend; the checks for a stale ``RETRY_REQ`` or
  ``CREDIT_VN`` never fired there.
- The commit tests aim the commit's arrival from measured delays
  (``phy_tx_valid`` falling, the ``RETRY_ACK`` at the far end), since no
  port shows it, and the replay sweep skips a few offsets.
- Where the specification left a rule open, the far end follows the
  reading given in the testbench's questions on the specification.
