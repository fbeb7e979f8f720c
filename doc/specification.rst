Lunette-LL specification
========================

Lunette-LL is the link layer of one coherent socket link of a server
processor. It sits between an abutting PHY on its south edge and the
protocol layer on its north edge. It turns the PHY's 20 lanes of 16 bits per
link cycle into up to four 80-bit flits per cycle and back, checks and
generates the CRC, stores transmitted flits for replay, keeps the credit
accounts of both directions and steers received flits into per-class
storage. It is one flat ASAP7 block, ``lunette_ll``, closed at 1.0625 GHz
at SS (0.63 V, 100 C).

The ports, the ready and credit rules and the register map are in the
interface document, which is the part you need to attach the block. This
document describes what the link does on the wire and inside the block.
The floorplan, power grid and constraints are in the physical design notes.

Flit format
-----------

A flit is 80 bits on the wire. Bits 71 to 0 are the payload and bits 79 to
72 are the CRC field. Bits 71 to 64 of the payload are the link header, and
bits 63 to 0 are the body.

.. list-table:: Header of a protocol or null flit (bit 71 is 0)
   :header-rows: 1

   * - Bits
     - Field
     - Owner
     - Meaning
   * - 71
     - ``ctl``
     - link layer
     - 0 for a protocol or null flit, 1 for a control flit
   * - 70
     - ``ack``
     - link layer
     - one acknowledge increment
   * - 69
     - ``vcr``
     - link layer
     - one VNA credit increment
   * - 68:67
     - ``vn``
     - protocol layer
     - 0 VN0, 1 VN1, 2 VNA, 3 null
   * - 66:64
     - ``class``
     - protocol layer
     - 0 HOM, 1 SNP, 2 NDR, 3 DRS, 4 NCS, 5 NCB (6 and 7 are reserved)

A null flit has ``vn`` = 3, and every other bit of its payload is 0. Null
flits fill empty slots. They are never sequenced and never carry
increments.

A protocol flit is every flit with ``ctl`` = 0 and ``vn`` below 3. Each
protocol flit is given the next 12-bit sequence number when it leaves slot
assembly. Sequence numbers are not carried on the wire. The receiver counts
them.

Control flits
~~~~~~~~~~~~~

A control flit has ``ctl`` = 1. Bits 70 to 68 give its type, bits 67 to 64
are 0, bits 63 to 48 hold a CRC-16 over the rest of its payload (see
CRC), and bits 47 to 0 hold its fields. Control flits are never sequenced,
never stored in the retry buffer and never replayed.

.. list-table:: Control flit types
   :header-rows: 1

   * - Type
     - Name
     - Fields in bits 47:0
   * - 0
     - ``INIT``
     - 47 ``seen``, 46 ``kept``, 45 ``crc16``, 44:43 ``width``, 42 ``answer``
   * - 1
     - ``RETRY_REQ``
     - 11:0 sequence number to replay from
   * - 2
     - ``RETRY_ACK``
     - 11:0 sequence number of the first replayed flit
   * - 3
     - ``ACK_VNA``
     - 47:36 ``position``, 35:24 ``ack_through``, 9:0 ``vna_total``
   * - 4
     - ``CREDIT_VN0``
     - 29:0 six 5-bit running totals, class 0 in bits 4:0
   * - 5
     - ``CREDIT_VN1``
     - 29:0 six 5-bit running totals, class 0 in bits 4:0

Types 6 and 7 are reserved. A received control flit of a reserved type, or
with bits 67 to 64 not zero, is treated as a CRC error. Unused field bits
are sent as 0 and ignored on receipt.

CRC
---

Both CRCs are computed most significant bit first with no reflection and
no final inversion.

.. list-table::
   :header-rows: 1

   * - Name
     - Polynomial
     - Initial value
     - Check value of ASCII ``123456789``
   * - CRC-8
     - x^8 + x^2 + x + 1 (0x07)
     - 0xFF
     - 0xFB
   * - CRC-16
     - x^16 + x^12 + x^5 + 1 (0x1021)
     - 0xFFFF
     - 0x29B1

The link uses one of two CRC modes, chosen at link init.

In the 8-bit mode the CRC field of every flit holds the CRC-8 of its own
72-bit payload, bit 71 first.

In the 16-bit rolling mode the protocol and null flits are counted in wire
order in pairs, starting at link init and again at each ``RETRY_ACK``. The
CRC-16 of a pair runs over the first flit's payload and then the second's
(144 bits). Bits 15 to 8 of the result go into the first flit's CRC field
and bits 7 to 0 into the second's. A pair can straddle two link cycles.

A control flit is checked in the same way in both modes. Its CRC field
holds the CRC-8 of its payload, and its bits 63 to 48 hold the CRC-16 of
the 56 bits formed by payload bits 71 to 64 followed by bits 47 to 0.
Both must match. In the 16-bit mode a control flit is sent only where a new
pair would start, and it does not count in the pairs. The second CRC
guards against a flit whose ``ctl`` bit flipped from 0 to 1. Such a flit
would otherwise be checked against an 8-bit CRC that a random payload
matches once in 256 times.

.. list-table:: Check values
   :header-rows: 1

   * - Input
     - Result
   * - CRC-8 of payload 0x00_0000_0000_0000_0000
     - 0x0F
   * - CRC-8 of payload 0x12_3456_789A_BCDE_F012
     - 0xCA
   * - CRC-8 of payload 0xFE_DCBA_9876_5432_10AB
     - 0x26
   * - CRC-16 of the pair 0x12_3456_789A_BCDE_F012, 0xFE_DCBA_9876_5432_10AB
     - 0xF211
   * - CRC-16 of two zero payloads
     - 0x45AB

The nonzero initial values make a flit of all zeros, as dead lanes deliver
it, fail its check.

Lanes, widths and the lane map
------------------------------

Physical lane ``p`` carries bits ``16p+15`` to ``16p`` of ``phy_rx_data``
and ``phy_tx_data``, with unit interval 0 in the lowest bit. The PHY
delivers deskewed lanes, and flit boundaries are aligned to link cycles.

The receive lane map gives, for each logical lane ``l``, the physical lane
that feeds it. The transmit lane map gives, for each logical lane ``l``,
the physical lane that carries it. The two maps are separate registers.
After the map, logical lanes are concatenated into a 320-bit word with
logical lane 0 in bits 15 to 0, and slot ``k`` of the cycle is bits
``80k+79`` to ``80k`` of that word.

.. list-table:: Widths
   :header-rows: 1

   * - Width
     - Code
     - Logical lanes
     - Slots per cycle (W)
     - Throughput at 17 GT/s
   * - full
     - 0
     - 0 to 19
     - 4
     - 340 Gb/s
   * - half
     - 1
     - 0 to 9
     - 2
     - 170 Gb/s
   * - quarter
     - 2
     - 0 to 4
     - 1
     - 85 Gb/s

At half and quarter width only slots 0 to W-1 are used, at the PHY and at
both protocol ports. A physical lane that no logical lane maps to is driven
with 0, and so is one that only logical lanes above the width map to. A receive map entry of 20 or more feeds 0 into its logical lane.
Mapping two logical lanes to one physical lane is a software error, and
the lane then carries their OR.

A width change, a lane-map change and a CRC-mode change take effect only
through a commit, which takes the link down and initializes it again.

Sequence numbers, acknowledges and replay
-----------------------------------------

Each end keeps these counters for its own transmit direction.

* ``tx_seq``, the sequence number of the next new protocol flit.
* ``ack_ptr``, the oldest sequence number not yet acknowledged. Entries
  from ``ack_ptr`` to ``tx_seq - 1`` stay in the retry buffer, at index
  ``seq mod 1024``. At most 1,024 are outstanding.

And these for its receive direction.

* ``rx_exp``, the sequence number of the next protocol flit it expects.
* the discard flag, set from a receive error to the matching
  ``RETRY_ACK``.

All sequence arithmetic is modulo 4096.

Normal receipt
~~~~~~~~~~~~~~

A flit is good when its CRC check passes (in the 16-bit mode, when its
pair's check passes) and it breaks no format rule. Outside the discard
window each good flit is handled in wire order.

* A protocol flit is taken as sequence number ``rx_exp``, and ``rx_exp``
  advances. Its ``ack`` bit advances the transmit side's ``ack_ptr`` by
  one and its ``vcr`` bit adds one VNA credit. The flit goes to steering.
* A null flit is dropped.
* A control flit acts as given under Control flit actions.

Control flit actions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Outside the discard window
     - Inside the discard window
   * - ``INIT``
     - passed to link init (see Link init)
     - passed to link init
   * - ``RETRY_REQ``
     - starts a replay if valid (see Replay)
     - starts a replay if valid
   * - ``RETRY_ACK``
     - accepted if equal to ``rx_exp``, else a receive error
     - ends the window if equal to ``rx_exp``, else ignored
   * - ``ACK_VNA``
     - applied if ``rx_exp`` equals ``position``
     - ignored
   * - ``CREDIT_VN0``, ``CREDIT_VN1``
     - applied
     - ignored

Receive errors inside the discard window are not counted, nor are those
of an end in link init, since every flit there is dropped anyway.

Errors and the discard window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receive error is a failed CRC-8, CRC-16 or control check, a control flit
of a reserved type, a control flit where a pair's second flit is due, or a
protocol flit with a reserved class. On the first receive error outside
the discard window the receiver sets the discard flag and asks its own
transmit side to send ``RETRY_REQ(rx_exp)``.

Inside the discard window every flit is dropped, good or not, except good
control flits of types ``INIT``, ``RETRY_REQ`` and ``RETRY_ACK``. In the
16-bit mode the receiver may have lost the pair alignment, so inside the
window it checks every flit with ``ctl`` set as a control flit, whatever
its position. A good
``RETRY_ACK`` whose sequence number equals ``rx_exp`` ends the window. A
``RETRY_ACK`` with another number is ignored inside the window. Outside
the window a good ``RETRY_ACK`` equal to ``rx_exp`` is accepted, and one
with another number is a receive error, because the replay behind it
would repeat flits already taken. This happens when the retry timer sent
a second request with the same number. In the 16-bit mode the pair
count restarts after the ``RETRY_ACK``.

If no matching ``RETRY_ACK`` has arrived 128 link cycles after the
``RETRY_REQ`` was sent, the receiver sends ``RETRY_REQ(rx_exp)`` again.
This covers a lost request and a lost acknowledge.

Replay
~~~~~~

A good ``RETRY_REQ(s)`` is valid when ``s - ack_ptr`` is at most
``tx_seq - ack_ptr``. It acknowledges nothing, since the acknowledges that
its sender still owes may yet travel as increments. The transmit side stops
accepting new protocol flits, lets the groups already accepted leave slot
assembly, and sends ``RETRY_ACK(s)`` followed by the entries from ``s`` to
``tx_seq - 1``, in order, with their stored header bits. ``tx_seq`` is
taken when the ``RETRY_ACK`` leaves slot assembly, after the groups
accepted before the request have been given their numbers. The rest of the last replay group is filled with null flits, and
new flits follow. A request with ``s`` equal to ``tx_seq`` is valid and
gives an empty replay, with the ``RETRY_ACK`` alone. An invalid request is
ignored and sets the ``bad_retry`` cause.

A valid ``RETRY_REQ`` that arrives during a replay starts a new replay from
its own sequence number, with its own ``RETRY_ACK``.

The ``RETRY_ACK`` goes in the first slot of the first replay group, or,
where a pair is open there in the 16-bit mode, in the next slot after a
null flit that closes the pair. At full and half width a replay without
that null starts in an odd slot, and its pairs straddle cycles. Control
flits that are due during a replay wait until it ends.

Increments and cumulative values
--------------------------------

Acknowledges and VNA credits return to the other end in two ways. Each
protocol flit piggybacks at most one acknowledge and one VNA credit in its
``ack`` and ``vcr`` bits, and an ``ACK_VNA`` control flit carries running
totals. VN0 and VN1 credits return only as running totals in
``CREDIT_VN0`` and ``CREDIT_VN1``.

The sender keeps, for acknowledges and for VNA credits alike, a count of
what it owes and a count of what it has returned. Each increment set in a
new protocol flit is returned at once. An ``ACK_VNA`` returns everything
that is owed. Its ``ack_through`` is the sender's ``rx_exp``, its
``vna_total`` is the total of VNA credits released, modulo 1024, and its
``position`` is the sender's ``tx_seq``.

The receiver of an ``ACK_VNA`` applies it only when its own ``rx_exp``
equals ``position``, that is, when it has received every protocol flit
sent before the control flit. It then sets ``ack_ptr`` to ``ack_through``
and its count of VNA credits received to ``vna_total``. Otherwise it
ignores the flit. The increments in replayed flits were counted in the
sender's totals when they were first sent, and the receiver never counted
them, so nothing is counted twice. A lost control flit is superseded by the
next.

``CREDIT_VN0`` and ``CREDIT_VN1`` hold the number of credits of each class
released since the last state reset, modulo 32. They are applied outside
the discard window.

When to send control flits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Control flits are sent in this order of priority, each only where a new
pair may start and never during a replay: ``INIT`` during link init and
``INIT`` answers while up, then ``RETRY_REQ``, ``RETRY_ACK`` (with its
replay), ``ACK_VNA``, then
``CREDIT_VN0`` and ``CREDIT_VN1`` in turn. A control flit goes into a slot
that would otherwise hold a null. An ``ACK_VNA`` is due when anything is
owed, and a ``CREDIT_VN`` flit when its totals changed since it was last
sent. After the replay that answers a valid ``RETRY_REQ``, an ``ACK_VNA``, a
``CREDIT_VN0`` and a ``CREDIT_VN1`` are due even if nothing is owed. A
lost control flit always causes a receive error and a ``RETRY_REQ`` at
the other end, so its values are always sent again. The transmit pipeline
never stalls, so a control flit that finds no
null slot makes room by lowering ``pl_tx_ready`` for one cycle. This
happens at once for a ``RETRY_REQ``, and after 32 cycles of waiting for
the others, except for an ``ACK_VNA`` that owes fewer than 8 of each kind.
The 32 cycles count from the later of the cycle in which the flit became
due and the last control flit sent, so under full load ``CREDIT_VN0`` and
``CREDIT_VN1`` go out in turn, each after its own 32 cycles. If the slot so
freed cannot take the flit (at quarter width in the 16-bit mode, where a
pair's second flit is due), ``pl_tx_ready`` falls again 5 cycles later. The
flit may take an earlier null slot instead, and the freed slot then
carries a null.
A ``CREDIT_VN`` flit that has waited 32 cycles goes ahead of the next
``ACK_VNA``, since acknowledges also travel in protocol flits and credit
totals do not.

In sustained two-way VNA traffic at full rate each end returns four
acknowledges and four credits per cycle in its flits, which is what the
other end consumes, so no control flit is needed.

Credits
-------

The transmit side keeps one counter of available credits for each of 13
credit types. Type 0 is VNA, types 1 to 6 are VN0 classes 0 to 5 and types
7 to 12 are VN1 classes 0 to 5. A state reset sets VNA to 512 and each VN0
and VN1 type to ``VN_QUEUE_DEPTH``.

The credit check takes one group per cycle from the input register. It
subtracts the group's count of each type and adds the credits returned in
the same cycle, so back-to-back groups never wait. It never holds a group.

``pl_tx_credit[x]`` is high when type ``x`` has at least its threshold of
credits after the group in the input register is charged. A group at the
port may use type ``x`` only if ``pl_tx_credit[x]`` was high two cycles
earlier. Up to four groups can then be accepted against one flag value
before the flag falls. A group may hold at most one flit of each VN0 and
VN1 class.

.. list-table:: Credit thresholds
   :header-rows: 1

   * - Type
     - Threshold
     - Reason
   * - VNA
     - 16
     - four groups of four flits
   * - each VN0 and VN1 class
     - 4
     - four groups of one flit

A flit of a type whose flag was low two cycles before it was presented, or
a second VN0 or VN1 flit of one class in a group, is a protocol error. It
is replaced by a null and sets the ``proto`` cause, and ``PROTO_ERRORS``
counts each accepted group that holds a protocol error once. VN0 and VN1 escape
flits therefore always pass a VNA stream that has run out of credit.

Receive storage and delivery
----------------------------

Received protocol flits are stored by virtual network and class.

* VNA flits go into a shared pool of 512 flits, in 128 rows of four, held in
  five two-port 128 x 64 SRAMs. A row holds flits of one class. Each class
  has its own list of rows, and free rows are on one free list, so each
  class drains on its own.
* A shared write staging store of 22 flits collects VNA flits in order per
  class. Whenever a class has four staged flits and a pool row is free, one
  row of that class is written, the class with the most staged flits
  first. One row is written and one row read per cycle. Per-class staging
  of seven flits, as first planned, overflows for arrivals A,B,C,D /
  B,C,D,E / C,D,E,E / D,D,E,E with all ready bits low. A shared store is
  needed because one class can stage 18 flits: at quarter width all 128
  rows can be held with three flits of each head row delivered, which
  returns 18 credits while no row is free.
* The output stage reads a class's staged flits directly when no row of
  that class is ahead of them, so a single flit of a stalled class never
  waits for three more.
* VN0 and VN1 have one queue per class in flip-flops, twelve queues of
  ``VN_QUEUE_DEPTH`` flits. ``VN_QUEUE_DEPTH`` is 8, 12 or 16.

Each output cycle is either a pool cycle or a mixed cycle. A pool cycle
shows W flits of one pool row, chosen three cycles ahead among the classes
with rows and ready, round robin. A mixed cycle shows up to W flits of one
stored stream (a queue, or the staged flits of a VNA class with no row
ahead), followed by the flits just received that may bypass. Pool rows
have priority, but after 32 pool cycles in a row one cycle goes to a
waiting queue or to a staged class that has waited 32 cycles at full
width, 64 at half or 128 at quarter width with its class ready. Order is kept
within each virtual network and class, and only classes that
``pl_rx_ready`` allows are shown. At half and quarter width a row is read
W flits at a time and freed after its last part. A received flit goes straight to the output when
nothing of its own network and class is ahead of it, so a group whose
flits all find their classes empty and ready leaves whole in one cycle.

Each flit is stored with 8 even parity bits, one for each 9 payload bits.
A parity error on a pool read is counted, once per cycle, and sets the ``parity`` cause. The flit
is delivered as read. Retry-buffer entries carry the same parity, checked
on replay reads and counted in the same counter.

A VNA credit is released when a VNA flit is delivered on ``pl_rx_*``. A
VN0 or VN1 credit is released when a flit of that class is delivered.

Link init
---------

The link is down after reset and after a commit. A commit with
``link_enable`` set starts link init. Each end then sends ``INIT``
control flits in every slot of every cycle, carrying its CRC mode, width
and state-kept flag. ``seen`` is set once the
end has received a good ``INIT`` from the other end.

An end moves to up when it has received a good ``INIT`` with ``seen`` set
and has itself sent at least one ``INIT`` with ``seen`` set. An end that is
up and receives an ``INIT`` with ``seen`` set and ``answer`` clear answers
with one ``INIT`` with ``seen`` and ``answer`` set, so that a lost one is
replaced. ``INIT`` flits that arrive while an answer waits share it. Answers are never answered, or two ends that are up would
answer each other for ever. An end that is up and
receives an ``INIT`` with ``seen`` clear has lost its partner and starts
link init again. So does an end whose ``phy_rx_valid`` stays low for 8
cycles while it is up.

Whenever an end leaves the up state, and whenever it goes down by reset,
commit or memory BIST, it keeps ``phy_tx_valid`` low and ignores its
receive lanes for 128 link cycles before it starts link init. The other
end then always sees the loss of signal and starts link init again, and
every ``INIT`` sent before is drained. Without the quiet time a reset end
could come up on a stale ``INIT`` while its partner stayed up with its old
sequence numbers.

An ``INIT`` whose CRC mode or width differs from the receiver's own is a
configuration mismatch. The receiver stays in link init and raises
``fab_irq``.

The state-kept flag
~~~~~~~~~~~~~~~~~~~

The state-kept flag is clear after a link-domain reset and after memory
BIST, and it is set when the link comes up. The ``kept`` bit of every
``INIT`` that an end sends, answers included, is its state-kept flag as it
was when the end started its last link init. An answer sent after a
state-lost link init must not tell the other end that state was kept. When both ends sent ``kept``
set, link init keeps the retry buffer, sequence numbers, credits and
receive storage, so a failover loses no flit.

Every end enters up with its discard flag set and sends
``RETRY_REQ(rx_exp)`` as its first act after any ``INIT`` answers. Flits that the other end sent
before this end came up are then replayed, and none is taken under a
wrong sequence number. A request that reaches an end still in link init
is dropped and sent again by the retry timer.

When either end sent ``kept`` clear, both ends reset their state as they
come up. Sequence numbers, ``ack_ptr``, retry pointers, credit counters,
owed increments and running totals return to their initial values. The
receive side also empties the pool row lists, the staging store, the VN0
and VN1 queues and the output stage, and drops the flits in them. The end
then raises ``fab_irq`` with the state-lost cause. Without the storage
reset the other end would send 512 new flits into a pool still holding the
old ones.

Memory BIST
-----------

One BIST controller on ``link_clk`` tests all ten SRAMs through their
wrappers with a March C- algorithm, {w0, up(r0 w1), up(r1 w0), down(r0
w1), down(r1 w0), r0}, on all bits of every word. It runs only while the
link is down, when a commit sets ``bist_run`` with ``link_enable`` clear,
and it clears the state-kept flag. It drops the flits held in receive
storage, as a state-lost link init does. It reports done and one fail bit
per macro. The macros are numbered 0 to 4 for the pool and 5 to 9 for the
retry buffer.

Clocks and resets
-----------------

``link_clk`` (0.941 ns) clocks everything but the AHB-Lite register file
and its side of the two handshakes, which run on ``fab_clk`` (2.0 ns). The
clocks are asynchronous.

Both resets are active-low asynchronous inputs. Each is synchronized in
its own domain by two flip-flops, and ``scan_mode`` bypasses the
synchronizer. All flip-flops inside a domain reset synchronously.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``link_rst_n``
     - 4 ``link_clk`` cycles, and while ``fab_rst_n`` is also low, until
       ``fab_rst_n`` is released
     - Every link-domain register returns to its reset value, the link is
       down and the state-kept flag clear. ``pl_tx_ready``,
       ``pl_rx_valid`` and ``phy_tx_valid`` are low. After the reset the
       last committed configuration is applied again through the
       handshake, and if it enables the link, link init starts with
       ``kept`` clear. AHB-Lite accesses go on.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - The register file returns to its reset values, and
       ``ahb_hreadyout`` is low. The link keeps its applied configuration
       and keeps running. A handshake in progress is abandoned on both
       sides. A later link reset then leaves the link down until software
       commits.

The minimum length covers the two synchronizer stages, one cycle of
synchronous reset and one cycle of margin. The link-domain pipelines clear
in that one cycle because every pipeline register resets. The handshakes
use four-phase request and acknowledge signals that both return to zero in
reset, so no pending transfer survives on either side. The fabric domain
withdraws a configuration request only when its own synchronized reset
acts, up to 3 ``fab_clk`` cycles after ``fab_rst_n`` falls, so a link
domain released earlier would still take that request and apply it.

Clock gating
------------

Registers with a common load enable of at least 8 bits are clocked through
the ``lunette_clock_gate`` wrapper around an ``ICGx*`` cell, whose test
enable is ``scan_en``.

Scan
----

Full scan. 32 chains, each within one clock domain, are stitched by the
flow. ``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in
shift mode. ``scan_out`` is driven low until the chains are stitched.
