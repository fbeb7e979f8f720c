Lunette-LL interface
====================

This document gives what you see at the ports and registers of
``lunette_ll``. The wire format, the link protocol and the storage rules
are in the specification. Every input from the PHY and the protocol layer
goes straight into a register, and every output comes from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``link_clk``
     - in
     - 1
     -
     - link clock from the PHY, 1.0625 GHz
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link-domain reset, active low
   * - ``phy_rx_data``
     - in
     - 320
     - link
     - 20 received lanes of 16 bits
   * - ``phy_rx_valid``
     - in
     - 1
     - link
     - the lanes carry data this cycle
   * - ``phy_tx_data``
     - out
     - 320
     - link
     - 20 transmitted lanes of 16 bits
   * - ``phy_tx_valid``
     - out
     - 1
     - link
     - the lanes carry data this cycle
   * - ``pl_rx_valid``
     - out
     - 4
     - link
     - slot valid, contiguous from slot 0
   * - ``pl_rx_flit``
     - out
     - 288
     - link
     - four 72-bit payloads, slot ``k`` in bits ``72k+71`` to ``72k``
   * - ``pl_rx_ready``
     - in
     - 6
     - link
     - one bit per message class
   * - ``pl_tx_valid``
     - in
     - 4
     - link
     - slot valid, contiguous from slot 0
   * - ``pl_tx_flit``
     - in
     - 288
     - link
     - four 72-bit payloads
   * - ``pl_tx_ready``
     - out
     - 1
     - link
     - a group is accepted in a cycle in which this is high
   * - ``pl_tx_credit``
     - out
     - 13
     - link
     - one bit per credit type
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``link_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - ``fab_irq``
     - out
     - 1
     - fab
     - interrupt, high while any enabled cause is set
   * - ``ahb_*``
     - 
     - 
     - fab
     - AHB-Lite subordinate, 32-bit data, 12-bit address
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     -
     - scan chain ends

Protocol layer, transmit
------------------------

The protocol layer presents a group of up to W flits on ``pl_tx_flit``,
valid from slot 0 upwards. The group is accepted at the end of a cycle in
which ``pl_tx_valid[0]`` and ``pl_tx_ready`` are both high. There is no
wait on the block's side: the protocol layer may drop the group or change
it in any cycle in which ``pl_tx_ready`` is low. A valid bit at slot W or
above is ignored and counted as a protocol error.

Bits 71 to 69 of each presented payload are ignored, since the link layer
owns them. ``vn`` = 3, or a class of 6 or 7, is a protocol error.

``pl_tx_ready`` is low in reset, while the link is not up, from a
``RETRY_REQ`` until its replay has been read, while fewer than 48
retry-buffer entries are free, and for one cycle when a control flit
needs a slot (see the specification's section on sending control
flits). It falls without notice, and a group that
met it high is never lost.

``pl_tx_credit[x]`` governs the group presented two cycles later: a group
presented in cycle t may hold a flit of type ``x`` only if
``pl_tx_credit[x]`` was high in cycle t-2. Type 0 is VNA, types 1 to 6
are VN0 classes 0 to 5, types 7 to 12 are VN1 classes 0 to 5. A group may
hold at most one flit of each VN0 and VN1 class. A flit that breaks either
rule is a protocol error. It is sent as a null and sets the ``proto``
cause. ``PROTO_ERRORS`` counts each accepted group that holds a protocol
error once.

The transmit latency is 6 cycles: a flit accepted in cycle t is on
``phy_tx_data`` in cycle t+6, in the same slot, when no replay intervenes.

Protocol layer, receive
-----------------------

``pl_rx_valid`` and ``pl_rx_flit`` carry up to W flits per cycle, valid
from slot 0 upwards, with no handshake: every flit shown is delivered.
Bits 71 to 69 of each delivered payload are 0. The payload of a slot whose
valid bit is low has no meaning.

``pl_rx_ready[c]`` allows class ``c`` four cycles later. A flit of class
``c`` (of any virtual network) is shown in cycle t only if
``pl_rx_ready[c]`` was high in cycle t-4. The protocol layer must
therefore have room for 16 more flits of a class when it lowers that
class's ready bit. Within each virtual network and class, flits are
delivered in the order received. Between classes, and between networks,
the order is free.

The receive latency is counted from the cycle in which the last phit of
a flit, or of its CRC pair, is on ``phy_rx_data`` to the cycle in which the
flit is on ``pl_rx_flit``, for a flit whose class was allowed, with the
receive storage empty. It is 6 cycles, also where pairs straddle cycles.

PHY
---

``phy_rx_valid`` low means that the cycle carries nothing. Such a cycle is
skipped, also within a straddling pair. While the link is up,
``phy_rx_valid`` low for 8 cycles running takes the link down, and link
init starts again after 128 quiet cycles.

``phy_tx_valid`` is low in reset and while the link is down, except in up
to three cycles after it goes down, which carry the transmit pipeline's
last groups, and high in link init and while the link is up.

AHB-Lite
--------

The register file is an AHB-Lite subordinate on ``fab_clk``. Every
register is 32 bits wide and word aligned. ``ahb_hsize`` is not checked,
and every access is taken as a word. ``ahb_hresp`` is always 0 (OKAY). An
address with no register reads 0 and ignores writes.

.. list-table:: Transfer timing
   :header-rows: 1

   * - Transfer
     - Data phase
   * - IDLE or BUSY
     - zero wait states
   * - write
     - zero wait states; the register takes ``ahb_hwdata`` at the end of the
       data phase
   * - read
     - one wait state; ``ahb_hrdata`` is valid with ``ahb_hreadyout`` high

An address phase is taken whenever ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, also while the fabric domain is still in reset.
``ahb_hreadyout`` stays low until the synchronized reset has been released,
and a transfer taken during reset is then performed.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x4C4C_0001
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0 ``link_enable``, 1 ``crc16``, 3:2 ``width``, 4 ``bist_run``
   * - 0x008
     - ``COMMIT``
     - W
     -
     - writing 1 to bit 0 sends ``CONTROL`` and both lane maps to the link
   * - 0x00C
     - ``STATUS``
     - R
     - 0
     - 1:0 link state (0 down, 1 init, 2 up), 2 ``commit_busy``,
       3 ``config_applied``, 4 ``bist_busy``, 5 ``bist_done`` (cleared
       when the next commit is applied),
       6 ``state_kept``
   * - 0x010 to 0x01C
     - ``RX_MAP0`` to ``RX_MAP3``
     - RW
     - identity
     - receive lane map, 5 bits per logical lane, lane ``6i+j`` of
       ``RX_MAPi`` in bits ``5j+4`` to ``5j``
   * - 0x020 to 0x02C
     - ``TX_MAP0`` to ``TX_MAP3``
     - RW
     - identity
     - transmit lane map, in the same layout
   * - 0x030
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - causes, see below
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per cause
   * - 0x040
     - ``CRC_ERRORS``
     - R
     - 0
     - receive errors, 16 bits, saturating
   * - 0x044
     - ``REPLAYS``
     - R
     - 0
     - replays started, counted when the replay starts, also if the link
       then goes down, or a new ``RETRY_REQ`` restarts it, before its
       ``RETRY_ACK`` is sent, 16 bits, saturating
   * - 0x048
     - ``PROTO_ERRORS``
     - R
     - 0
     - accepted groups with a protocol error at ``pl_tx``, 16 bits,
       saturating
   * - 0x04C
     - ``PARITY_ERRORS``
     - R
     - 0
     - pool parity errors, 16 bits, saturating
   * - 0x050
     - ``BIST_RESULT``
     - R
     - 0
     - 9:0 fail bit per macro (pool 0 to 4, retry buffer 5 to 9)

The identity lane map has logical lane ``l`` on physical lane ``l``.

.. list-table:: Interrupt causes (``IRQ_STATUS`` and ``IRQ_ENABLE``)
   :header-rows: 1

   * - Bit
     - Cause
   * - 0
     - ``state_lost``: the link came up with its state reset
   * - 1
     - ``crc``: ``CRC_ERRORS`` increased (not once it has saturated)
   * - 2
     - ``proto``: ``PROTO_ERRORS`` increased (not once it has saturated)
   * - 3
     - ``parity``: ``PARITY_ERRORS`` increased (not once it has
       saturated)
   * - 4
     - ``link_down``: the link left the up state (a link reset does not set
       it)
   * - 5
     - ``bist_done``: memory BIST finished
   * - 6
     - ``mismatch``: an ``INIT`` with another CRC mode or width arrived
   * - 7
     - ``bad_retry``: an invalid ``RETRY_REQ`` arrived

``STATUS``, the counters, ``BIST_RESULT`` and the interrupt causes are
copied from the link domain by a status handshake. A copy is at most
about 30 ``fab_clk`` cycles old.

Commit
~~~~~~

Writing 1 to ``COMMIT`` bit 0 copies ``CONTROL`` and both lane maps into a
holding register and starts a four-phase handshake to the link domain.
``commit_busy`` is set until the handshake completes. A write to
``COMMIT`` while ``commit_busy`` is set is ignored. Writes to ``CONTROL``
and the maps during a commit change the registers but not the copy in
flight.

The link domain applies a commit by taking the link down and, with
``link_enable`` set, starting link init with the new settings. The new
width, lane maps and CRC mode take effect three cycles after the link goes
down. A group accepted before then is checked against the old width,
numbered and kept for replay, and whatever the transmit side still sends
after the commit leaves under the old lane map and CRC mode. With
``link_enable`` clear and ``bist_run`` set it runs memory BIST.
``config_applied`` is set once the link domain holds a committed
configuration. After a reset of the link domain alone it clears, and the
register file sends the last committed configuration again by itself
(none after a fabric reset).

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - Events in one cycle or on one resource
     - Outcome
   * - AHB write to ``IRQ_STATUS`` clearing a cause that the link sets in
       the same ``fab_clk`` cycle
     - the cause stays set
   * - AHB read of a counter while the status copy updates
     - the read returns either the old or the new copy, never a mix
   * - AHB write to ``CONTROL`` in the data phase right after a
       ``COMMIT`` write
     - the commit carries the old ``CONTROL``
   * - ``COMMIT`` during link init or a replay
     - the link goes down at once; flits held for replay stay in the retry
       buffer, and with ``kept`` set on both ends they are replayed after
       link init
   * - ``COMMIT`` while BIST runs
     - BIST stops, ``bist_busy`` and ``bist_done`` clear, ``BIST_RESULT``
       keeps the fail bits found so far, and the commit is then applied
   * - ``RETRY_REQ`` received during a replay
     - the replay restarts from the new sequence number with a new
       ``RETRY_ACK``
   * - ``RETRY_REQ`` received while the end's own ``RETRY_REQ`` waits to be
       sent
     - both are served; the waiting request is sent after the replay
   * - credit return and consumption of one type in one cycle
     - both count in that cycle; the flag uses the result
   * - pool row write and read of one class in one cycle
     - the read takes the oldest row, never the one being written
   * - ``pl_rx_ready[c]`` falls while flits of class ``c`` are staged
     - flits already allowed (ready high four cycles earlier) are shown;
       the rest wait
   * - two flits of one VN0 or VN1 class in one group at ``pl_tx``
     - the second is a protocol error, the first is sent
   * - ``link_rst_n`` and ``fab_rst_n`` together, with ``link_rst_n``
       released no earlier than ``fab_rst_n``
     - both domains reset; the register file's reset values apply, and the
       link stays down until a commit
