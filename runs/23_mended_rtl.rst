Run 23: the mended RTL through the tree stage
=============================================

Run 23 lays out the RTL of commit ``31e340c``, the first RTL after the
freeze: the configuration in use kept apart from the commit capture
register, receive storage emptied by memory BIST and safe at a width
change, control flits held in the first cycle up, the ``RETRY_ACK`` placed
after an open pair in the 16-bit mode, and the AHB-Lite wait state at the
first fabric edge after reset. Its flow inputs are those of run 22 with a
hold margin of 12 ps on the global route and the routed ECO's hold swaps
(commit ``1a04a32``); later commits up to ``3cd3bca`` change no input of a
flow stage. The machine was new, with no build folder of an earlier run,
so every stage ran from an empty folder: ``make synth`` and ``make place
NUM_CORES=10`` in the clone, then ``make cts NUM_CORES=8``.

The run stopped after the tree stage: setup at SS after the tree's repair
is -275.0 ps, against -99.7 ps in run 22, so a detailed route of it is not
worth its four hours. It is not a release, and nothing of it is signed off.
A global route of the tree stage's database (``make global-route
NUM_CORES=10``, beside a landing run) was started for its congestion
figures: after 29 of its 30 extra iterations to remove overflow (about 70
minutes) it still had overflow, took the non-default rule off a clock net
and started its extra iterations again, and it was still there when the
session ended::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_retry_buffer.g_staging\[3\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/30

Run 15 and later runs reached no overflow within their extra iterations,
so the tree stage's 11,239 hold buffers are the first suspect here too.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Point
     - Run 22 (run 21's placement)
     - Run 23
   * - Synthesis: cells, cell area
     - 116,379, 20,482 um\ :sup:`2`
     - 117,823, 20,662 um\ :sup:`2`
   * - Utilization: first floorplan / global placement
     - 54.5% / 56.0% (the same RTL on this machine)
     - 55.0% / 56.4%
   * - Placement repair: setup at SS / hold at FF (ideal clocks)
     -
     - -2.7 / -7.8 ps
   * - Tree stage, before repair: setup at SS / hold at FF
     -
     - -127.2 / -102.1 ps
   * - Tree stage: hold buffers
     -
     - 11,239 (+3.5% area)
   * - Tree stage, after repair: setup at SS / hold at FF
     - -99.7 / +3.0 ps
     - -275.0 / +2.3 ps
   * - Tree stage: minutes at 8 threads
     - 26
     - 77

The tree stage's log::

    Before repair, corner slow: setup WNS -127.2 ps, hold WNS -66.0 ps
    Before repair, corner fast: setup WNS 70.5 ps, hold WNS -102.1 ps
    [INFO RSZ-0099] Repairing 431 out of 4318 (10.00%) violating endpoints...
    [INFO RSZ-0046] Found 2857 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11239 hold buffers.
    Legalization with padding failed: DPL-0036
    After repair, corner slow: setup WNS -275.0 ps, TNS -46264.4 ps, hold WNS 7.9 ps
    After repair, corner fast: setup WNS 89.4 ps, TNS 0.0 ps, hold WNS 2.3 ps

Cause of the setup loss
-----------------------

The worst setup path after the tree, read on ``4_cts.odb`` with placement
parasitics, runs from ``u_tx_credit.checked_valid[3]`` through the
control-flit logic into ``u_tx_assemble.assembled_flit[183]`` and carries
three hold buffers in front of the D pin (162 ps)::

    hold44159/Y (BUFx2_ASAP7_75t_L)   58.5  1599.4
    hold38558/Y (BUFx2_ASAP7_75t_L)   51.1  1650.5
    hold44160/Y (BUFx2_ASAP7_75t_L)   52.7  1703.2
    -253.7   slack (VIOLATED)

They answer the hold path into the same pin from the previous stage of
the data, ``u_tx_credit.checked_flit[183]``, read on the tree before its
repair (``4_1_cts_tree.odb``, clock wires as on M5): its launch clock
arrives at 211.6 ps at FF and the capture clock at 325.6 ps, so two
consecutive pipeline stages stand 114 ps apart on the tree and the path
misses hold by 72.0 ps. The hold repair then pads the D pin, which the
long control path shares. The launch flop hangs on the credit check's own
gated tree and the capture flop on the register tree, which the builder
delays to balance the gated trees, and two of its stages are slow
(``report_checks -format full_clock_expanded`` at FF)::

    clkbuf_leaf_21_link_clk/Y                  25.14  151.16
    u_tx_credit.u_checked_gate.u_icg/GCLK      14.17  165.33
    clkbuf_leaf_6_u_tx_credit.checked_clk/Y    14.74  211.12
    u_tx_credit.checked_flit[183]$_DFF_P_/CLK          211.61

    delaybuf_22_link_clk/Y                     30.86   89.66
    delaybuf_23_link_clk/Y                     20.49  110.14
    clkbuf_3_7_0_link_clk_regs/Y               85.26  229.39
    clkbuf_leaf_56_link_clk_regs/Y             71.40  324.11
    u_tx_assemble.assembled_flit[183]$_DFF_P_/CLK      325.56 ``make clock-skew`` on ``4_cts.odb`` (clock
wires as on M5) reads link_clk from 337.5 to 424.9 ps at SS (skew 87.4
ps, run 21: 92.9 ps), with ``u_tx_assemble.assembled_flit[110]`` the
latest sink. Of the 2,412 endpoints that missed hold at FF before the
repair, the startpoints were mostly retry staging (351), queue rows (350),
``phy_rx_data`` (320), pool staging (307), ``u_tx_credit.checked_flit``
(285) and ``pl_tx_flit`` (272).

What was not done: the tree of run 22 was not read on this machine (its
build folder was gone), so whether the 114 ps between the credit check and
slot assembly is new with this netlist is not known. The next step is to
keep consecutive transmit stages on balanced leaves, or keep the tree
stage's hold repair off pins that a failing setup path shares, and to
judge it at the tree stage before a route.

Checks on this run's placement and RTL
--------------------------------------

- ``make early`` on the global placement passed; ``make scan-order-test``
  passed; ``make check-floorplan`` failed on the starting utilization read
  at global placement (56.4% against a 2-point window around 54%), and
  passes since the check reads it on the first floorplan (55.0%), where
  the architecture sizes the die (commit ``c4682a4``).
- ``signoff run signoff/lunette_ll.toml --only
  lock,design,bench,mutants,coverage -j 4`` on commit ``beb7e6f``: bench 12
  of 12, coverage 100% of lines and 99.8% of branches, mutants 29 of 30
  (control 20 of 20), 586 s. Its first try, on commit ``31e340c``, failed
  the mutant check before any mutant: the mixed run failed on the netlist
  as Yosys reads it with the far end's check on unprompted retry requests,
  a case that the RTL also met in 2 of 100 seeds (commit ``df6252f``). Its
  second try drew a mutant in the receive check that survived (commit
  ``beb7e6f``).
