# Lunette-LL setup repair after placement

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Repair setup at both corners on placement parasitics
estimate_parasitics -placement
repair_timing_helper -setup
lunette_report_vt
