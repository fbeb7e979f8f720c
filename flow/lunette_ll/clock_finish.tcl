# Lunette-LL clock tree completion

source $::env(LUNETTE_FLOW)/lunette_ll/clock_leaves.tcl
lunette_recentre_leaves
source $::env(LUNETTE_FLOW)/lunette_ll/clock_hookup.tcl
source $::env(LUNETTE_FLOW)/lunette_ll/clock_scan_order.tcl

# Time the built tree
# The budgets of the ports follow the mean clock arrival, so the constraints
# are read again with the tree in place.
set ::clock_tree_built 1
source $::env(LUNETTE_SDC)
estimate_parasitics -placement
report_clock_min_period
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/4_tree_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/4_tree_hold_paths.rpt
report_clock_skew -corner slow > $::env(REPORTS_DIR)/4_tree_skew.rpt
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
foreach corner {slow fast} {
  puts [format "Before repair, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Repair setup and hold on the propagated clocks
# Setup repair stops after 300 moves. Most failing endpoints are clock
# gate enables that lose the gate's early clock, which sizing recovers only
# a picosecond at a time, and an open-ended pass over them ran past an hour.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300 -verbose
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/4_tree_setup_after_setup_repair.rpt
# Endpoints with little setup at SS get their hold delay on the short branch
# of the hold path first (flow/lunette_ll/clock_hold.tcl). With it, run 27's
# hold repair (3,750 branch and 4,794 D-pin buffers) left setup at SS at
# -28.6 ps, from -29.6 ps after the setup repair.
source $::env(LUNETTE_FLOW)/lunette_ll/clock_hold.tcl
lunette_hold_branches $::env(HOLD_SLACK_MARGIN) 4 -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/4_tree_setup_after_hold_repair.rpt
# Legalize the repair's cells
# With a site of padding on each side, run 13 found no legal place for 152
# of the new hold buffers and the flops beside them, near the PHY and
# protocol pins where the hold buffers crowd. The cells left over are then
# legalized without padding, after the failed attempt's moves are undone
# (flow/lunette_ll/clock_legalize.tcl).
source $::env(LUNETTE_FLOW)/lunette_ll/clock_legalize.tcl
lunette_legalize "Tree stage"
# The legalization above can carry a leaf buffer away from its registers
# (run 21: the credit-check leaf buffer that the builder had put beside its
# registers ended 51 um away after the padded attempt failed), so the leaf
# buffers are looked at again and any moved back is legalized on its own
# pass, without padding.
if { [lunette_recentre_leaves] > 0 } {
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $pad -right $pad
  lunette_recentre_leaves
}
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "After repair, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
lunette_report_vt
