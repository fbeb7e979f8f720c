Lunette-LL microarchitecture
============================

This document gives the units of ``lunette_ll``, their pipeline stages and
the signals between them. The types are in ``rtl/lunette_pkg.sv``. Every
unit runs on ``link_clk`` with the synchronous reset ``rst`` (active high,
from the reset synchronizer) unless stated.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Receive
     - Transmit
   * - 1
     - ``lunette_rx_lanes``: ``phy_rx_*`` input register
     - ``lunette_tx_credit``: ``pl_tx_*`` input register
   * - 2
     - ``lunette_rx_lanes``: lane map
     - ``lunette_tx_credit``: credit check
   * - 3
     - ``lunette_rx_lanes``: gearbox, register ``rx_group_t``
     - ``lunette_tx_assemble``: slot assembly, sequence numbers, retry
       staging write
   * - 4
     - ``lunette_rx_check``: CRC compute
     - ``lunette_tx_crc``: replay select at its input, CRC contributions
   * - 5
     - ``lunette_rx_check``: CRC compare, sequence, decode, register
       ``rx_deliver_t``
     - ``lunette_tx_crc``: CRC finish with a look-ahead into stage 4
   * - 6
     - ``lunette_rx_steer``: storage write or bypass, output selection
     - ``lunette_tx_lanes``: gearbox and lane map into the ``phy_tx_*``
       register
   * - 7
     - ``lunette_rx_steer``: ``pl_rx_*`` output register
     -
   * - 8
     - ``lunette_rx_check``: first flit of a straddling pair held one cycle
     -

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``lunette_ll``
     - top level, instances only
   * - ``lunette_pkg``
     - types, CRC and parity functions
   * - ``lunette_rx_lanes``
     - stages 1 to 3 of receive
   * - ``lunette_rx_check``
     - stages 4, 5 and 8 of receive, receive sequence and discard state,
       retry timer
   * - ``lunette_rx_steer``
     - stages 6 and 7 of receive with submodules for the VNA pool, staging
       store, VN0/VN1 queues and output selection; five
       ``lunette_pool_ram``
   * - ``lunette_tx_credit``
     - stages 1 and 2 of transmit, ``pl_tx_credit``
   * - ``lunette_tx_assemble``
     - stage 3 of transmit, owed increments and running totals, control
       flit choice
   * - ``lunette_retry_buffer``
     - retry staging, five ``lunette_retry_ram``, replay reads, ``ack_ptr``
   * - ``lunette_tx_crc``
     - stages 4 and 5 of transmit
   * - ``lunette_tx_lanes``
     - stage 6 of transmit
   * - ``lunette_link_ctrl``
     - link init state machine, configuration in use, state-kept flag,
       state reset, BIST start
   * - ``lunette_bist``
     - March C- over the ten wrappers
   * - ``lunette_ahb_regs``
     - AHB-Lite register file on ``fab_clk``
   * - ``lunette_status``
     - link-domain counters and the status bundle
   * - ``lunette_handshake``
     - four-phase bundle transfer between the clocks
   * - ``lunette_sync``
     - two-flop synchronizer
   * - ``lunette_reset_sync``
     - reset synchronizer with ``scan_mode`` bypass
   * - ``lunette_clock_gate``
     - wrapper around an ``ICGx*`` cell, test enable on ``scan_en``
   * - ``lunette_pool_ram``
     - wrapper of one ``fakeregfile_128x64``, read data register, BIST port
   * - ``lunette_retry_ram``
     - wrapper of one ``fakeram_256x64``, read data register, BIST port

Signals between units
---------------------

Receive
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Type
     - From
     - To
     - Meaning
   * - ``rx_group``
     - ``rx_group_t``
     - rx_lanes
     - rx_check
     - stage 3 register; ``valid`` is the delayed ``phy_rx_valid``,
       ``slot_valid`` is ``width_slots(width)`` when valid
   * - ``rx_deliver``
     - ``rx_deliver_t``
     - rx_check
     - rx_steer
     - stage 5 register: good protocol flits in wire order, possibly with
       gaps
   * - ``rx_remote``
     - ``rx_remote_t``
     - rx_check
     - tx_credit, retry_buffer
     - stage 5 register: increments and cumulative values applied this
       cycle. ``ack_value`` and ``vna_value`` already include the
       increments of later slots in the same cycle; when a set bit is
       high the target takes the value and ignores the increment.
       ``retry_req`` is a valid ``RETRY_REQ`` (validity is judged by
       retry_buffer)
   * - ``rx_acks_owed``
     - ``logic [2:0]``
     - rx_check
     - tx_assemble
     - protocol flits accepted this cycle
   * - ``rx_exp``
     - ``logic [11:0]``
     - rx_check
     - tx_assemble
     - current expected sequence number
   * - ``retry_req_needed``
     - ``logic``
     - rx_check
     - tx_assemble
     - level: send ``RETRY_REQ(rx_exp)``; falls the cycle after
       ``retry_req_sent`` unless an error found in that cycle, or in the
       cycle before it while ``rx_exp`` moved, asks for a new request,
       which slot assembly then places (it holds a request off only while
       ``retry_req_sent`` is high)
   * - ``retry_req_sent``
     - ``logic``
     - tx_assemble
     - rx_check
     - pulse: a ``RETRY_REQ`` left slot assembly; the retry timer starts
   * - ``init_rx_valid``, ``init_rx``
     - ``logic``, ``init_fields_t``
     - rx_check
     - link_ctrl
     - a good ``INIT`` was received
   * - ``rx_lost``
     - ``logic``
     - rx_check
     - link_ctrl
     - ``phy_rx_valid`` low for 8 cycles while up
   * - ``vna_release``
     - ``logic [2:0]``
     - rx_steer
     - tx_assemble
     - VNA flits delivered this cycle
   * - ``vn_release``
     - ``logic [1:0][5:0][2:0]``
     - rx_steer
     - tx_assemble
     - VN0 and VN1 flits of each class delivered this cycle

Transmit
~~~~~~~~

Internal to the transmit units, with their names chosen by their author,
are the group from the credit check to slot assembly, the assembled group
with per-slot kind (protocol, null, control) into stage 4, the replay
read path from retry_buffer into stage 4, and the finished 80-bit flits
into tx_lanes. ``pl_tx_ready`` is driven by tx_credit from a register,
with inputs ``link_up``, ``replay_busy`` and ``retry_room`` from
retry_buffer.

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Type
     - From
     - To
     - Meaning
   * - ``captured_config``
     - ``link_config_t``
     - handshake
     - link_ctrl
     - last committed configuration (capture register)
   * - ``config_apply``
     - ``logic``
     - handshake
     - link_ctrl
     - pulse: a commit arrived
   * - ``link_config``
     - ``link_config_t``
     - link_ctrl
     - rx_lanes, tx_lanes, rx_check, rx_steer, tx units
     - configuration in use (register)
   * - ``link_state``
     - ``logic [1:0]``
     - link_ctrl
     - all link units
     - down, init or up
   * - ``state_reset``
     - ``logic``
     - link_ctrl
     - rx_check, rx_steer, tx units
     - pulse: return all link state to its initial values (lost state at
       link up); storage is emptied
   * - ``enter_up``
     - ``logic``
     - link_ctrl
     - rx_check
     - pulse: set the discard flag and ask for ``RETRY_REQ(rx_exp)``
   * - ``init_tx``
     - ``init_fields_t``
     - link_ctrl
     - tx_assemble
     - fields of the ``INIT`` flits sent in link init
   * - ``init_answer``
     - ``logic``
     - link_ctrl
     - tx_assemble
     - pulse while up: send one ``INIT`` with ``seen`` set
   * - ``init_seen_sent``
     - ``logic``
     - tx_assemble
     - link_ctrl
     - pulse: an ``INIT`` with ``seen`` set left slot assembly
   * - ``bist_pool``, ``bist_retry``
     - ``bist_req_t``
     - bist
     - rx_steer, retry_buffer
     - one request to all five wrappers of each kind
   * - ``bist_pool_rdata``, ``bist_retry_rdata``
     - ``logic [4:0][63:0]``
     - rx_steer, retry_buffer
     - bist
     - wrapper read data, two cycles after the read request
   * - ``events``
     - ``link_events_t``
     - rx_check, tx units, rx_steer, link_ctrl
     - status
     - one-cycle pulses, OR-ed per field at the top level

A BIST request takes the wrapper's port from the functional logic while
``enable`` is high. BIST runs only while the link is down. In every cycle
in which ``bist_pool.enable`` is high, rx_steer empties its storage as it
does on ``state_reset``, so that no row that BIST has written is read as
flits.

A commit takes the link down in the cycle after ``config_apply``, but the
units go on with the old ``link_config`` for three more cycles.
``link_config`` loads ``captured_config`` at the end of every cycle in
which the link is down, from the third cycle of the quiet time on. By then
the last group accepted at ``pl_tx`` has been checked at the old width,
and its flits are numbered and go to the retry staging, which needs no
width. The transmit pipeline has mapped its last valid group onto the PHY
lanes under the old lane map and CRC mode in the third cycle, so the load
must not come earlier. A replay in progress stops when the link goes down,
and the retry-buffer entries are replayed at the new width after link
init. The receive lanes and CRC stages are ignored while the link is down
and refill under the new settings long before link init.

Receive storage at a width change
---------------------------------

The pool plans a row read three cycles before the row is shown, and the
output stage plans a stored count two cycles before, each at the width
applied at that time. When the output register loads, a count planned
before the width narrowed is cut to the width now applied. A queue or
staging class removes only the flits shown, so it keeps the rest. A pool
row is freed only after its last flit is shown. A cut row and the read
behind it are therefore put back at the heads of their class lists, no
row is granted in that cycle, and their flits are read again at the new
width, in order and under the ready bits of that time. Credits are
released only for the flits shown.

Clock gate enables
------------------

Every wide register group sits behind a ``lunette_clock_gate``, and
synthesis gates the remaining groups of eight or more flip-flops that share
an enable. The clock tree balances each gated branch, so a gate is clocked
earlier than its registers by the delay of the gate and its subtree, about
190 to 250 ps at SS. An enable launched by a free register therefore has
about 600 ps, clock-to-output included, instead of a full cycle. Each
enable is taken from registers through a few gates. The decisions that are
made late in the cycle (the bypass choice, the row write and the free-entry
numbering) reach only valid bits and data inputs.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate opens when
   * - Staging entry
     - the entry is free and a VNA flit arrives
   * - VN0/VN1 queue row
     - the row is its bank's next write row and is free by the flit count,
       and a flit of the stream arrives
   * - Output slot
     - the slot lies within the pool row's count, the planned stored count,
       or the width while flits arrive
   * - Pool write stage
     - a row is written (a class holds four flits and a row is free)
   * - Retry staging entry
     - the entry is one of the four from ``write_seq``, and protocol flits
       arrive
   * - Replay start
     - a valid retry request arrived in the previous cycle
   * - Configuration in use
     - the link is down and in its third quiet cycle or later, or the reset
   * - Status counter
     - its event, or the reset

The staging store has 26 entries for at most 22 staged flits. A free entry
loads in every cycle with a VNA arrival, whether or not it is given one,
and only its valid bit waits for the free numbering and the bypass
decision. Arrivals of a row-write cycle go to free entries, never to the
four entries being written. At most 18 flits remain after a cycle's write,
so four entries are always free.

While a stream has arrivals, each bank of its queue loads its next write
row if the flit count leaves that row free, whether or not a flit lands
there. The row is written again before the read pointer reaches it, and a
flit that bypasses an empty queue is skipped by both pointers. The retry
staging opens the four entries from ``write_seq`` in the same way. Entries
past the group's flits are written again before their row is complete, and
a flush sends them to the RAM only beyond ``write_seq``, where no replay
reads. An output slot register can also load a flit that is not shown, so
the payload of a slot whose ``pl_rx_valid`` bit is low is stale or unused.

The retry buffer takes the sequence number of every retry request into a
request register. When the request was valid, the request register serves
as the replay start in the next cycle and is copied into the start register
at the end of it, so the window check reaches only a data input. The row of
each issued group's last entry is registered together with the group's
base, and whether the first group with entries spans two rows is decided
from the issue registers. Such a group's first row is read a cycle ahead:
in the cycle of a lead group that holds no entry (at half width in the
16-bit mode, the null and the ``RETRY_ACK``), or else in a cycle of its
own before the first group.

Port conventions
----------------

Every unit has the ports ``clk`` (``link_clk``) and ``rst`` (the
synchronized link reset, active high), and takes the signals above under
the names given, with ``link_config`` for the configuration in use.
Units with clock gates also take ``scan_en``. Outputs to other units come
from registers where the tables say so.

.. list-table:: Wrappers
   :header-rows: 1

   * - Module
     - Ports
   * - ``lunette_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``lunette_sync``
     - ``clk``, ``d``, ``q`` (two flip-flops, no reset)
   * - ``lunette_reset_sync``
     - ``clk``, ``rst_n_async``, ``scan_mode``, ``rst`` (active high)
   * - ``lunette_pool_ram``
     - ``clk``, ``read_enable``, ``read_addr[6:0]``, ``read_data[63:0]``
       (registered, two cycles after the request), ``write_enable``,
       ``write_addr[6:0]``, ``write_data[63:0]``, ``write_mask[63:0]``,
       ``bist`` (``bist_req_t``), ``bist_rdata[63:0]``
   * - ``lunette_retry_ram``
     - ``clk``, ``scan_en``, ``enable``, ``write``, ``addr[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]`` (registered, two cycles after the request),
       ``bist`` (``bist_req_t``), ``bist_rdata[63:0]``
