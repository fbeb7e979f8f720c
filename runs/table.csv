run,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,gp_overflow,drc_count,area_um2,note
01,global placement (stopped),,,,,,,SE on scan_en at the floorplan; placer stalled in its first timing-driven step
02,global placement (failed check),,,,,,,8 unconstrained SI endpoints behind a clock gate with ENA tied high
03,global placement (failed check),,,,,,,same 8 endpoints; open QN was not the cause
04,detailed placement (stopped),-674.0,-8316377.0,,0.195,,21909,setup from scan_en and scan ports against the crossing bound
05,detailed placement,-4.4,-15.0,-8.4,0.195,,21920,first full placement; 118452 instances; 56% utilization
06,detailed placement,-7.1,-18.9,-7.1,0.194,,21860,same RTL and flow as run 05 in a new build folder; 117868 standard cells; hold at the fast corner with ideal clocks
07,clock tree,-105.3,-39248.0,4.1,,,,"area not reported after repair; second tree: SRAM clocks on free leaves; setup repair bounded; 15,612 hold buffers; 136,754 cells, SLVT 3.1%; hold is the worst corner (fast)"
08,detailed routing (stopped),-210.9,-78329.0,,,72578,,"global route with no overflow; first detailed-routing pass left 72,578 violations at 40.8 GB; stopped in the second pass; setup on global-route parasitics"
09,detailed placement,-6.7,-14.5,-8.7,0.194,,22402,"RTL with the D12 gate enables (commit 1da3de0); 115,729 cells at synthesis, 122,113 placed; hold at the fast corner with ideal clocks"
10,clock tree,-55.3,-11921.9,0.9,,,,"area not reported after repair; tree on the D12 RTL; 10,370 hold buffers; 139,794 cells, SLVT 3.0%; worst paths end at output slot registers through gated-to-free skew"
11,detailed routing (3 passes),-106.4,-47700.0,-40.2,,11809,,"D12 tree of run 10 routed with M2/M3 reserved; 59,944 / 13,300 / 11,809 violations after passes 1 to 3; no ECO; slacks from the whole sign-off run at SS; hold misses at scan_in ports"
12,trials on run 11's databases,,,,,,,grid trials with sign-off's layer resistances and the workload's power: worst drop 37.7/35.9 mV (run 11 grid) to 13.2/15.2 mV on VDD/VSS; tree trials on run 11's placement: link_clk 554/165 ps to 472/100 ps insertion/skew at SS (placement estimate)
13,global route (first attempt stopped with overflow),-171.8,-40177.8,5.8,0.0995,,,"new grid and padded placement (commits 40ee377 to 0157dda); 139,364 cells after the tree, 13,664 hold buffers, SLVT 3.9%; setup and hold at SS after the tree on placement parasitics; link_clk tree 477/93 ps insertion/skew at SS (estimate); 1,165 gcells over capacity in the north-east corner after 30 extra iterations"
14,finish (3 detailed passes; ECO without repair); sign-off stopped at a failed equivalence check,-91.5,-8879.8,13.4,0.0995,11847,,"SLVT tree buffers and scan order by clock leaf (commits 1d91608, c378cb0); 133,221 cells after the tree, 7,517 hold buffers, SLVT 4.9%; setup and hold at SS after the tree on placement parasitics; link_clk tree 434/85 ps insertion/skew at SS (estimate), routed 434/114 ps; global route without overflow; 61,323 / 13,611 / 11,847 violations after detailed passes 1 to 3; routed without ECO repair: setup -188.7 ps SS, hold -41.1 ps FF; equivalence failed (scan order moved a buffer that also fed logic, fixed in commit 58f360b)"
15,"whole sign-off (SIGNOFF FAIL; 2 detailed passes; ECO repair stopped for memory, routed design without repair)",-224.5,-82680.0,-12.9,,14573,18788,"frozen RTL from an empty build folder; scan order fixed (commits 58f360b, aaf92be) and ECO net rename (419486c); 133,059 cells after the tree, 7,355 hold buffers; after the tree on placement parasitics: setup -110.7 ps SS, hold +6.3/+5.0 ps; global route without overflow; 63,402 / 14,573 violations after detailed passes 1 and 2; routed slacks from sign-off at SS (hold at FF -20.7 ps); ECO repair reached -8.6 ps before its reroute ran out of memory; sign-off passes equivalence, structure, gatesim 24/24 and IR at the workload (1.95%/2.01%); link_clk tree 414/95 ps insertion/skew at SS routed; SLVT 4.5%"
16,"release 1.0: whole sign-off (SIGNOFF FAIL; 2 detailed passes; ECO of threshold swaps only)",-9.4,-114.0,-19.2,,13413,18806,"frozen RTL from a clean checkout, reset synchronizers beside their pins (commit 4f2b153); 133,226 cells after the tree, 7,457 hold buffers; after the tree on placement parasitics: setup -29.3 ps SS (run 15 -110.7), hold +15.1/+4.8 ps; global route without overflow; 62,066 / 13,413 violations after detailed passes 1 and 2; routed setup -86.4 ps SS, 3,477 threshold swaps to -9.4 ps; an ECO with new cells routes every net again and was stopped; hold -19.2 ps FF (sign-off); link_clk tree 410/92 ps insertion/skew at SS routed; SLVT 6.8%; IR 1.85%/1.98% at the workload"
17,"release 1.0.1: whole sign-off (SIGNOFF FAIL; 2 detailed passes; slew repair at global route; ECO of threshold swaps only)",-27.3,-2076.0,-9.5,,14031,18911,"frozen RTL from a fresh clone (stopped in global routing and started again after a pull that changed route-stage inputs only, 20a6f9a to 2f6c85b); slew and capacitance margins of 20% and repair on global-route wires (commit 2f6c85b); 133,866 cells after the tree, 8,016 hold buffers; after the tree: setup -54.2 ps SS, hold +7.5/+3.1 ps; global route without overflow, 118 slew misses to 7 by 110 buffers; 63,138 / 14,031 violations after detailed passes 1 and 2; routed setup -127.5 ps SS, 3,534 threshold swaps to -27.3 ps; hold -9.5 ps FF; slew 47 pins SS (run 16 1,152); clock slew and port skew pass; link_clk tree 406/90 ps insertion/skew at SS; SLVT 7.2%; IR 1.86%/2.25% at the workload"
18,"detailed routing (2 passes; tree and route of commit 35fc79f at a hold margin of 5 ps, after a global route at 15 ps that did not converge; no ECO or sign-off)",-125.0,,-25.9,,11521,,"AO221x1, AO32x1 and OAI22x1 barred, core M5 straps on the M3 grid, 40% cap over the transmit trees, padding back in detailed placement and the tree; setup and hold at global route after its repair (hold at FF); first pass 60,553 against run 17's 63,138; second pass 11,521 against 14,031, M3 spacing 1,734 to 447, M2 end-of-line keep-outs 4,248 to 3,729"
19,"detailed routing (run 18's global route of commit 35fc79f with the 64-pass limit; stopped at pass 9; no ECO or sign-off)",,,,,16,,"passes 1 to 8: 60,553 / 11,521 / 9,581 / 421 / 38 / 17 / 16 / 16 violations in 42.8 / 66.0 / 53.8 / 32.9 / 5.9 / 7.6 / 4.6 / 4.4 min at 10 threads, router peak 47.7 GB; passes 1 and 2 repeat run 18's; OA222x2 M2 keep-outs 25.0 per 100 instances after pass 2, 1.4 after pass 4; 16 left: nine M5 rectangle-only markers (link_clk at its pin, net38967), four M2 end-of-line markers, two on a queue-row clock net, one M3 short to VDD"
20,ECO route trial (first detailed pass on run 17's routed database with 300 nets unrouted; stopped at 20% for memory; no database),,,,,,,"only the 300 nets with guides routed (4,502 wires in track assignment, 0 violations at 10% and 20%); 10.75 min a tenth of the pass at 4 threads after 10.8 min of pin access; memory 19.5 GB at 10% and 35.7 GB at 20%, so no buffer ECO on this machine"
21,release 1.0.2: whole sign-off (SIGNOFF FAIL; 8 detailed passes; hold repaired on the global route; ECO of threshold swaps only) of commit 6b9b9dd,-8.2,-175.6,-3.5,,15,19068.7,"frozen RTL from a fresh clone (stopped in global routing and started again after a pull that changed route-stage inputs, 3badd09 to 6b9b9dd); routed before the ECO -198.9 ps setup at SS, 3,180 swaps; passes 1 to 8: 61,696 / 12,038 / 10,073 / 424 / 37 / 16 / 16 / 15 in 43.2 / 64.4 / 55.0 / 33.2 / 6.7 / 1.6 / 1.4 / 5.0 min at 10 threads, router peak 47.8 GB; the 15 are M5 rectangle-only markers on the trunk nets link_clk and net38967; LVS no short; clock-pin slew at TT 30 pins over; global-route hold repair 1,826 buffers and 13 by hand, FF hold -29.2 to +7.0 ps there"
22,"closure run (not a release): tree, route, ECO and finishing stages of commit 0a8b307 on run 21's placement; sign-off's DRC, LVS and routing only",-50.0,-2014.9,-2.3,,0,,"leaf buffers put back beside their registers (the credit-check leaf 51.9 um after the tree stage's legalization), trunk rule double spacing on M6-M7 at the default width, slew repair on the global route with scan_mode free and a 35% margin (0 slew and 0 capacitance violations after it; run 21: 7), hold margin 20 ps in four rounds (4,383 buffers, 66 min, FF hold +8.1 ps at global route; run 21: +7.0), global route setup -173.3 ps at SS; passes 1 to 8: 62,387 / 12,643 / 10,436 / 589 / 32 / 4 / 4 / 0 in 50.6 / 76.8 / 63.2 / 40.3 / 9.5 / 3.5 / 1.5 / 9.6 min at 10 threads (4 h 15 min, peak 47.8 GB), no rectangle-only marker; routed setup -221.1 ps at SS, -50.0 ps after the ECO (+0.1 ps before one upsized flop was set back); routed hold at FF -2.3 ps, TNS -3.3 ps; sign-off DRC clean in its windows, LVS pass, router check no marker"
23,tree stage (mended RTL of commit 31e340c from an empty build folder; not routed),-275.0,-46264.4,2.3,,,,"first RTL after the freeze (configuration in use, BIST and width change in receive storage, first cycle up, RETRY_ACK after an open pair, AHB wait state); 117,823 cells and 20,662 um2 at synthesis (run 21: 116,379, 20,482); utilization 55.0% at the first floorplan and 56.4% at global placement; placement repair -2.7 ps SS setup, -7.8 ps FF hold (ideal clocks); tree stage 77 min, 11,239 hold buffers, setup at SS -127.2 before repair and -275.0 after (run 22: -99.7), worst path with three hold buffers on u_tx_assemble.assembled_flit[183]/D, whose previous stage u_tx_credit.checked_flit[183] is clocked 114 ps earlier at FF"
24,"global route (mended RTL of commit 31e340c with the tree settings and global-route hold step of commit 70d5ab7, on run 23's placement; the detailed route did not end in the session)",-68.3,,7.3,,,,"tree builder's own leaf clusters and buffers at most 60 um apart: the tree stage (trial I, 64 min at 4 threads) ended at -27.5 ps setup at SS (run 23: -275.0) and +3.9 ps hold at FF with 6,737 hold buffers (run 23: 11,239), 766 endpoints under setup before repair (run 23: 4,318); link_clk 325.6 to 402.8 ps at SS (skew 77.2 ps); global route with two extra iterations and no overflow; before its repair -60.2 ps at SS and -11.7 ps at FF; 412 slew buffers, 786 hold buffers on short branches, 2,400 in three hold rounds; after it -68.3 ps at SS, +7.3 ps hold at FF, 0 slew and capacitance violations, 138,425 cells, LVT 95.5%; first detailed pass 61,294 violations in 88 min at 12 threads (run 22: 62,387 in 50.6 min at 10)"
25,"global route (RTL of commit 8e39a42 with the flow of commit 78c42aa, from an empty build folder; the detailed route did not end in the session)",-61.8,,7.2,,,,"synthesis 117,152 cells and 20,575 um2, utilization 54.8% at the floorplan; first attempt (flow of e6eb4b5): tree stage -68.4 ps at SS on link_rst_n to its synchronizer, whose port also drove the scan-mode reset bypass 262 um from the pin, so place_sync.tcl moves every cell on the port's net beside it; placement repair +0.05 ps (ideal clocks); tree stage 27 min at 14 threads, 4,212 endpoints under setup before repair, -35.2 ps at SS (TNS -6,705.4 ps) and +3.6 ps hold at FF after it, 7,217 hold buffers; global route 61 min, three extra iterations, no overflow; before its repair -139.0 ps at SS, 225 slew violations; 459 slew buffers, 547 branch hold buffers, 1,092 + 594 in two hold rounds; after it -61.8 ps at SS, +7.2 ps at FF, 0 slew and capacitance violations, 139,066 cells, LVT 95.1%; first detailed pass 63,383 violations in 67.7 min at 14 threads, peak 47.8 GB"
26,"tree stage (RTL and flow of commit f94eaf9 from an empty build folder; the machine was replaced during its global route)",-195.2,-25443,2.6,,,,"third retry-request mend; synthesis 118,323 cells and 20,675 um2; utilization 55.1% at the floorplan and 56.5% at global placement; placement repair +0.25 ps (ideal clocks); tree stage 34 min at 14 threads, -208.8 ps at SS before repair, -24.5 ps after its setup repair (5,092 endpoints), -195.2 ps after 8,041 hold buffers in front of D pins, +2.6 ps hold at FF; paths not read before the build folder was lost"
27,"final database and sign-off (RTL of commit f94eaf9 with the flow of commit d6a6124, from an empty build folder)",-18.3,-58.3,-1.0,,5,19726.2,"tree stage with the short-branch hold step: -29.6 ps at SS after the setup repair and -28.6 ps after 3,750 branch and 4,794 D-pin hold buffers; the failed padded legalization then left 232 cells more than 20 um from their places and -146.7 ps; with its moves undone (commit 00e300d) -28.7 ps at SS (TNS -3,230.2 ps) and +4.6 ps at FF, 137,251 cells; global route 81 min, three extra iterations, no overflow; before its repair -69.9 ps at SS and -18.5 ps at FF, 183 slew violations; 472 slew buffers, 1,861 branch hold buffers, three hold rounds; the unpadded legalization left u_tx_assemble.control_wait[3] unplaced in the 95%-full north-east corner, placed with a reach of 60 um (commit d6a6124); after the repair -85.6 ps at SS, +4.9 ps at FF, 0 slew and capacitance violations, 142,747 cells; detailed route, all eight passes in one call after two checkpoint resumes stopped with DRT-1231: 67,557 / 14,574 / 12,658 / 917 / 121 / 30 / 9 / 5 violations, 3 h 28 min at 14 threads; routed -143.2 ps at SS and -1.0 ps at FF; ECO 3,560 threshold swaps to -11.6 ps (ECO extraction); sign-off: SIGNOFF FAIL, 22 passed; failed routing, drc, lvs (two shorts VDD to gated queue-row clock nets); open slack (-18.3 ps SS, 7 endpoints; -1.0 ps FF, 1 endpoint), clocks (2 pins, 73.45 ps at TT), electrical (74 slew pins at SS); own checks: scan shift 32 of 32, reset check passes, SLVT 7.5%, clock insertion 414.1 ps and skew 83.2 ps at SS fail"
