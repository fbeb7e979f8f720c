Run 02 and 03: registers behind a gate that never gates
=======================================================

With SE connected at the stitch, global placement took 824 s, and the
stitch stopped the flow on its own constraint check::

    Scan chains on fab_clk: 1, 572 to 572 flops
    Scan chains on link_clk: 31, 519 to 520 flops
    Warning: There are 8 unconstrained endpoints.
      u_tx_crc.finished_flit[217]$_DFF_P_/SI
    Error: global_place.tcl, 78 timing constraints are incomplete

Run 03 assumed flops with an open QN and gave them a net, and failed the
same way. The eight SI pins were on their nets in the database, yet no
path reached them. The flop before each of them in its chain was one of
``u_tx_crc.previous_first_low[7:0]``, clocked by an ``ICGx1`` that Yosys
had inserted for their load enable, and whose ENA was driven by
``TIEHIx1`` after ABC folded the enable to a constant 1. OpenSTA passes no
clock edge through an ICG whose enable is held at 1, so the eight
registers launched nothing, and their chain successors were left without a
timed path.

Fix: the floorplan step removes every clock gate whose ENA is tied high
and hangs its registers on the gate's clock input. One gate was removed.
Run 04 passed the check with all 16,676 scan flops on 32 chains.

The check worked as intended: it stopped the flow on registers that the
flow's timer would not have timed.
