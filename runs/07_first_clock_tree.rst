Run 07: first clock tree
========================

Run 07 built the clock tree on the placement of run 06 (commit ``a615cca``
and later), with the SRAM clock pins taken off the tree beforehand and hung
on the nearest register leaf afterwards, BUFx12f and BUFx16f buffers, a
BUFx24 root, ``-balance_levels`` and clock wires estimated on M5.

SRAM clocks on gated leaves
---------------------------

The first attempt hung five SRAM clock pins on leaves behind clock gates
(the queue banks' ``entry_clock`` nets), because the leaf search walked
through the gates. Those SRAMs would stop whenever the gate closed. The
run was stopped before repair, and the search now ends at every clock gate.
The second attempt put all 15 pins on ``link_clk_regs`` leaves, 2 to 36 um
from their drivers.

Clock gate enables
------------------

The tree is balanced: the builder clocks each gate early by the delay of
the gate and its own subtree, so that gated and free registers arrive
together. At SS, on placement parasitics, before repair:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Min
     - 10%
     - 50%
     - 90%
     - Max
   * - Free registers (``link_clk_regs``)
     - 5,547
     - 402 ps
     - 417 ps
     - 429 ps
     - 441 ps
     - 520 ps
   * - Gated registers
     - 11,129
     - 287 ps
     - 401 ps
     - 431 ps
     - 447 ps
     - 464 ps

The arrivals include 47 to 52 ps of the port's own driver. The gates
themselves are clocked about 190 to 250 ps, and their registers about
400 ps, after the port. Every enable that comes from a free register
therefore loses about 200 ps against the ideal clock. The staging
entries' and the queue rows' enables are deep (the row-write decision, the
arrival ranks and the free-entry numbering), so the tree moved the slow
corner from -7.1 ps at placement to -226 ps, with 2,595 failing endpoints,
nearly all of them ``ENA`` pins::

    Before repair, corner slow: setup WNS -226.1 ps, hold WNS -107.1 ps
    Before repair, corner fast: setup WNS 164.6 ps, hold WNS -117.4 ps
    Endpoint: u_rx_steer.u_staging.g_entry[20].u_gate.u_icg
       1.2 1193.9 ^ u_rx_steer.u_staging.g_entry[20].u_gate.u_icg/CLK
       5.8  502.3 ^ u_rx_steer.u_staging.valid[7]$_SDFF_PP0_/CLK
    -199.4   slack (VIOLATED)

A trial in a scratch session cloned each gate with more than 16 registers
beside its own group of registers (598 clones of 152 gates) before the tree.
The builder still clocked the clones about 190 ps ahead of the registers,
and the larger enable fanout made the worst path slower (-339.7 ps). The
trial was not taken into the flow.

The cause lies in the RTL. An enable that a free register launches through
more than about 450 ps of logic cannot meet the gate's early clock. The fix
is to derive the staging entries' and the queue rows' gate enables from
registered state, for example a free entry taking every arrival with only
its valid bit waiting for the decision, or to register the write selects a
cycle earlier. This is entered in the review table and is the first RTL
change after this pass.

Repair and the tree as kept
---------------------------

An open-ended setup repair on these endpoints went on for over an hour at
about a picosecond per ten moves, so it was stopped twice. In the kept run
setup repair stops after its move limit, and hold repair uses a margin of
5 ps, since a margin of 20 ps had found 15,596 failing endpoints, nearly
every scan hop among them. The kept tree (table row 07)::

    After repair, corner slow: setup WNS -105.3 ps, TNS -39248.0 ps, hold WNS 6.5 ps
    After repair, corner fast: setup WNS 164.4 ps, TNS 0.0 ps, hold WNS 4.1 ps
    Inserted 15612 hold buffers.
    Vt mix: 136754 cells, LVT 96.9%, SLVT 3.1%, RVT 0.0%

``make clock-skew`` on ``4_cts.odb``, with placement parasitics, clock
wires estimated on M5 as the tree step assumes, and the 5% late derate:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``link_clk`` insertion, max and mean
     - ``link_clk`` skew
     - ``fab_clk`` skew
   * - SS
     - 520 ps, 421 ps
     - 159 ps
     - 35 ps
   * - FF
     - 360 ps, 280 ps
     - 113 ps
     - 33 ps

Both the 350 ps insertion limit and the 80 ps skew limit are missed at SS.
Even the earliest register is clocked 361 ps after the port, so the whole
tree is too deep, not a few branches. The tree builder puts 10 registers
in a leaf cluster and balances every gated subtree by delay buffers on the
free branch (three BUFx24 of about 35 ps each), and the port's own driver
adds about 50 ps. A designed trunk with larger leaf clusters, and the
gate enables of D12, are the next clock work.
