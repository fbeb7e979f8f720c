# Lunette-LL placement checks

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Connect and check supplies of the legal placement
global_connect
lunette_check_supplies
lunette_check_grid all
lunette_check_constrained

# Report the placed timing
estimate_parasitics -placement
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set tns [sta::total_negative_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_worst_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(REPORTS_DIR)/3_place_worst_endpoints.rpt
lunette_report_vt
