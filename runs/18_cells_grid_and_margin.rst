Run 18: cells the router can reach, and the tree stage's hold margin
====================================================================

Run 18 is a trial of the fixes that a map of run 17's 14,031 router
markers points to, built from an empty folder in a fresh clone of commit
``35fc79f`` (frozen RTL of commit ``1da3de0``). It was meant as release
1.0.2 through ``make signoff``, but global routing did not converge with
the larger hold margin of the same commit, so the tree was built again
with the old margin and the route was judged after its first and second
detailed passes. It is not a release.

What changed against run 17
---------------------------

The map binned the markers on a 5 um grid against cell, pin and global
route density and looked at the shapes under each class:

- ``AO221x1``, ``AO32x1`` and ``OAI22x1`` are barred (make's
  ``DONT_USE_CELLS``). 89% of the M2 end-of-line markers lay between two
  pins of one cell, and 22% of the ``AO221x1`` and 11% of the ``AO32x1``
  had one, against 0.6% of the ``AO21x1``; ``OAI22x1`` left 430 M1
  spacing markers inside the cell. ``OA222x2`` and ``OA33x2`` (10.4% and
  12.5%) stay in use, see below.
- The core M5 straps move 3 nm each (offset 0.297 um, spacing 0.078 um),
  so that the 90 nm M3 pads of the 24,118 stacks below them sit on the M3
  track grid. 1,265 of run 17's 1,734 M3 spacing markers were on the
  track beside such a pad, whose edge left it 3 nm (VDD) or 15 nm (VSS)
  of the 18 nm spacing. On run 18's floorplan 77 VDD and 78 VSS core
  straps are centred 18 nm and 0 nm from an M3 track, where no sliver is
  left.
- A 40% density cap covers the transmit lane map's AND-OR trees above
  their band (x 195 to 260 um, up to y 40 um), where run 17 left 8.6% of
  its markers at 20 to 22 pins a um2 and 93% M2 use at global route.
- ``make route`` builds the tree in a flow call of its own, so detailed
  placement and the tree keep the site of padding of ``config.mk``.
- The tree-stage hold margin was raised from 5 to 15 ps, since run 17's
  routed hold at FF was 12.6 ps under its tree stage's.

How the run went
----------------

Two earlier starts were stopped before the tree. The first (commit
``8511de6``, the padding and hold margin only) was stopped in global
placement when the marker map came in. The second (commit ``a96cd8d``,
which also barred ``OA222x2`` and ``OA33x2``) was stopped after global
placement, when its landing run failed the floorplan check::

    FAIL  starting utilization 57.0% within 2 points of 54%

Synthesis of each cell list, in folders of their own:

.. list-table::
   :header-rows: 1

   * - Barred beside the platform's list
     - Cells after synthesis
     - Area, um2
   * - none (run 17)
     - 115,729
     - 20,437.8
   * - ``AO221x1``, ``AO32x1``
     - 115,850
     - 20,482.5
   * - ``AO221x1``, ``AO32x1``, ``OAI22x1`` (run 18)
     - 116,389
     - 20,481.6
   * - all five
     - 121,433
     - 20,821.4

The third start (commit ``35fc79f``) ran ``make signoff NUM_CORES=10``.
The floorplan holds 54.5% (run 17: 54.4%), and the landing run of the
same commit read 56.0% at global placement and passed. Global placement
took 11:31, placement repair 6:47 (372 buffers in 89 nets), detailed
placement 4:07 with the padding and no failure.

The tree stage at a hold margin of 15 ps::

    Before repair, corner slow: setup WNS -224.0 ps, hold WNS -65.4 ps
    [INFO RSZ-0046] Found 5034 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12478 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.
    Legalization with padding failed: DPL-0036
    Legalized without padding
    After repair, corner slow: setup WNS -134.7 ps, TNS -13343.6 ps, hold WNS 16.0 ps
    After repair, corner fast: setup WNS 88.7 ps, TNS 0.0 ps, hold WNS 13.8 ps

The setup repair ended at -37.0 ps (run 17: -54.3 ps); after the hold
repair and the legalization setup read -134.7 ps. The worst path,
``u_tx_assemble.ack_owed[0]`` to ``u_tx_assemble.assembled_flit[247]``,
carries four hold buffers (about 165 ps) and is captured 100 ps earlier
than it is launched::

         1    5.2   12.7   24.9  214.2 ^ delaybuf_30_link_clk/Y (BUFx24_ASAP7_75t_SL)
        31   22.7   37.9  152.3  594.5 ^ clkbuf_leaf_38_link_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        ...
         1    6.0   38.9   54.2 1384.3 v _114782_/Y (OA22x2_ASAP7_75t_L)
         1    1.2   12.5   35.3 1419.6 v hold47775/Y (BUFx2_ASAP7_75t_L)
         1    4.8   27.2   32.1 1451.7 v hold40014/Y (BUFx2_ASAP7_75t_L)
         1    5.2   29.1   39.6 1491.3 v hold47776/Y (BUFx2_ASAP7_75t_L)
         1    5.7   74.1   44.8 1536.1 ^ _114783_/Y (INVx1_ASAP7_75t_L)
         1    5.2   37.7   48.0 1584.0 ^ hold40015/Y (BUFx2_ASAP7_75t_L)
        31   15.6   30.9  112.3 1437.4 ^ clkbuf_leaf_41_link_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                                -145.2   slack (VIOLATED)

(read again on the saved database with placement parasitics, -145.2 ps).
The two leaf buffers differ by 40 ps on nets of 31 sinks, so the skew
between leaves that hold repair covers is the same skew that setup
loses.

Global routing on that tree did not converge: 64 extra iterations in 24
minutes, the router began to drop the clock nets' wide-wire rule one net
at a time (``GRT-0273``), and 71 gcells were over capacity after 25
iterations, all in the north-east corner (x 260 to 289 um, y 100 to 145
um), where the transmit credit check meets the ``pl_tx_flit`` pins. The
corner held 3,299 hold buffers against run 17's 2,674. The run was
stopped, the tree results removed (``make clean-cts``) and the route
built again in the same clone with ``make route ROUTE_PASSES=1
ORFS_ARGS="HOLD_SLACK_MARGIN=5"``; ``config.mk`` is back at 5 ps.

The tree at 5 ps and the global route
-------------------------------------

::

    [INFO RSZ-0032] Inserted 7602 hold buffers.
    Legalization with padding failed: DPL-0036
    Legalized without padding
    After repair, corner slow: setup WNS -85.8 ps, TNS -11447.8 ps, hold WNS 12.8 ps
    After repair, corner fast: setup WNS 88.5 ps, TNS 0.0 ps, hold WNS 4.5 ps
    Vt mix: 134253 cells, LVT 95.4%, SLVT 4.6%, RVT 0.0%

Setup again lost 49 ps between the setup repair and the end of the
stage, where run 17, legalized without padding from the start, lost
nothing; which of the padded legalization and the hold buffers takes it
was not separated. Global routing cleared its overflow in 4 extra
iterations::

    M2   64.52%   M3   61.44%   M4   49.45%   Total 41.08%, overflow 0, 1,612,952 um
    Before global-route repair, corner slow: setup WNS -125.0 ps, hold WNS -15.2 ps
    Before global-route repair: 170 slew and 3 capacitance violations
    [INFO RSZ-0038] Inserted 115 buffers in 84 nets.
    After global-route repair, corner fast: setup WNS 197.5 ps, hold WNS -25.9 ps
    After global-route repair: 7 slew and 0 capacitance violations

against run 17's 63.24%, 59.16%, 48.06% and 39.71% on 1,559,267 um,
setup -100.2 ps and hold -13.3 ps at FF.

First detailed pass
-------------------

One pass at 10 threads, 44:21 (run 17: 45:03), router peak 46.8 GB
(47.9 GB for the stage, no swap)::

    [INFO DRT-0199]   Number of violations = 60553.

.. list-table:: Violations after the first pass, runs 17 and 18
   :header-rows: 1

   * - Class
     - Run 17
     - Run 18
   * - all
     - 63,138
     - 60,553
   * - M1 metal spacing
     - 720
     - 24
   * - M3 metal spacing
     - 3,490
     - 1,271
   * - M2 end-of-line keep-out
     - 18,330
     - 18,996
   * - M2 end-of-line
     - 3,099
     - 3,320
   * - M2 short
     - 3,820
     - 3,743
   * - M3 short
     - 1,233
     - 1,861
   * - M4 end-of-line keep-out
     - 3,765
     - 3,452
   * - V3 cut spacing
     - 1,011
     - 905

The first pass left 4.1% fewer violations. The strap shift and the barred
``OAI22x1`` did what the map said: M3 spacing fell by 64% and M1 spacing
went almost to zero. The M2 end-of-line classes did not fall: the
``OA222x2`` and ``OA33x2`` that the map counted with ``AO221x1`` and
``AO32x1`` are still in use, and the wires are 3.3% longer (1,347,267
against 1,304,669 um after the pass) on about as many cells (134,368
against 133,976 after global routing). M3 shorts rose by half. The markers of the first pass
are not those that stay: run 17's M3 spacing markers were 1,734 of the
14,031 left after its second pass, so the second pass is where the strap
shift is to be judged.

Second detailed pass
--------------------

The route was then run again from the same global route with two passes
(``make route ROUTE_PASSES=2``, the same first pass, 60,553). The second
pass took 64:09 at 10 threads, peak 47.8 GB with 8 GB of swap::

    [INFO DRT-0199]   Number of violations = 11521.

.. list-table:: Violations after the second pass, runs 17 and 18
   :header-rows: 1

   * - Class
     - Run 17
     - Run 18
   * - all
     - 14,031
     - 11,521
   * - M3 metal spacing
     - 1,734
     - 447
   * - M1 metal spacing
     - 443
     - 8
   * - M2 end-of-line keep-out
     - 4,248
     - 3,729
   * - M2 end-of-line
     - 903
     - 847
   * - M3 end-of-line keep-out
     - 734
     - 615
   * - M4 end-of-line keep-out
     - 1,247
     - 1,176
   * - M2 short
     - 578
     - 547
   * - M3 short
     - 430
     - 719
   * - V3 cut spacing
     - 378
     - 357

11,521 is the fewest of any two-pass route (runs 11 and 14 to 17: 13,300
to 14,573). M3 spacing fell by 74%, as the map predicted for the strap
shift (1,265 of 1,734 beside the pads), and M1 spacing went with
``OAI22x1``. The M2 end-of-line keep-outs fell by 12% only, in line with
barring two of the four cell types. M3 shorts rose by 289.

Not run or not checked
----------------------

- The routed ECO, the finishing steps and sign-off: there is no final
  database, GDS or picture of this run, so LVS, DRC and timing after
  routing were not read.
- The marker map of this first pass against run 17's, class by class in
  space: run 17 kept no first-pass marker file.
- Which part of the tree stage's setup loss (-37.0 to -85.8 ps) comes from
  the padded legalization and which from the hold buffers.

What the run points to
----------------------

- Routing: keep the strap shift and the barred cells (11,521 against
  14,031 after two passes). The M2
  end-of-line keep-outs need ``OA222x2`` and ``OA33x2`` out of use too,
  which needs room: the frozen die takes them only above the floorplan
  check's 56% (57.0%).
- Hold: a larger tree-stage margin is not the way to routed hold. It
  buys hold with buffers on endpoints that setup also needs, through the
  skew between leaves, and it crowds the protocol pins' corner until
  global routing fails.
- Setup and skew: the worst paths are set by the tree itself (40 ps
  between two leaf buffers of 31 sinks), so the tree budget of the
  review (trunk and top levels on M7, ICGx2 SLVT gates) comes before
  more repair. Clock gates swapped to SLVT before the tree, tried on run
  17's placement with ``scripts/clock_trial.tcl``, moved link-clock
  insertion at SS from 429.4 to 425.5 ps only (skew 80.0 to 81.4 ps).
