run,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,gp_overflow,drc_count,area_um2,note
01,global placement (stopped),,,,,,,SE on scan_en at the floorplan; placer stalled in its first timing-driven step
02,global placement (failed check),,,,,,,8 unconstrained SI endpoints behind a clock gate with ENA tied high
03,global placement (failed check),,,,,,,same 8 endpoints; open QN was not the cause
04,detailed placement (stopped),-674.0,-8316377.0,,0.195,,21909,setup from scan_en and scan ports against the crossing bound
05,detailed placement,-4.4,-15.0,-8.4,0.195,,21920,first full placement; 118452 instances; 56% utilization
