Run 10: clock tree with the early gate enables
==============================================

Run 10 built the tree on the placement of run 09, whose RTL takes every
link-clock gate enable from registered state (review table, D12, merged at
commit ``1da3de0``). The flow settings are those of run 07.

Before repair, at SS on placement parasitics::

    Before repair, corner slow: setup WNS -88.2 ps, hold WNS -122.6 ps
    Before repair, corner fast: setup WNS 128.5 ps, hold WNS -129.2 ps

against -226.1 ps in run 07. No clock gate enable is among the worst
paths any longer. The worst paths now end at the output slot registers
(``u_rx_steer.u_output.g_slot[*].flit_q``), and the cause is skew. The
slot registers sit behind a gate with a two-level subtree and are clocked
at 375 ps, while the staging registers that launch the path, on the free
register tree, are clocked at 473 ps::

    473.7 ^ u_rx_steer.u_staging.head_tag[16]$_SDFF_PP0_/CLK
   1354.7   data arrival time
   1316.1 ^ u_rx_steer.u_output.g_slot[2].flit_q[56]$_DFF_P_/CLK
    -88.2   slack (VIOLATED)

After the same bounded setup repair and hold repair as run 07 (table row
10)::

    After repair, corner slow: setup WNS -55.3 ps, TNS -11921.9 ps, hold WNS 5.5 ps
    After repair, corner fast: setup WNS 126.4 ps, TNS 0.0 ps, hold WNS 0.9 ps
    Inserted 10370 hold buffers.
    Vt mix: 139794 cells, LVT 97.0%, SLVT 3.0%, RVT 0.0%

Against run 07, the slow corner improved from -105.3 ps to -55.3 ps and
its TNS from -39.2 ns to -11.9 ns, with 5,242 fewer hold buffers.

The tree builder balances the gated subtrees against the free tree only
coarsely, so the early-enable RTL moves the problem from the enables to
the skew between gated and free registers. With skew inside the 80 ps
limit this path would pass. The next clock work is therefore the tree
itself: a trunk and a register tree whose gated branches are balanced to
the free leaves, which the insertion and skew limits need anyway.

``make clock-skew SKEW_ARGS="--clock-layer M5"`` on this tree, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``link_clk`` arrival, min to max (mean)
     - ``link_clk`` skew
     - ``fab_clk`` skew
   * - SS
     - 388.9 to 554.0 ps (439.3 ps)
     - 165.1 ps
     - 41.8 ps
   * - FF
     - 264.2 to 386.9 ps (295.5 ps)
     - 122.6 ps
     - 45.4 ps

The latest pin is the write clock of pool macro 1, which hangs on a free
leaf 30 um from its driver; the earliest are registers behind clock gates.
