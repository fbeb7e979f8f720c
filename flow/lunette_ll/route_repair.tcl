# Lunette-LL slew and capacitance repair on global-route parasitics
#
# Run 16 repaired slew and capacitance only on placement estimates and hold
# only after the tree. Its routed design then had 1,152 pins over the slew
# limit at SS (flop outputs on long queue-row nets, and the scan_out
# buffers' inputs). On this design a buffer added after detailed routing
# costs a full detailed route, so slew and capacitance are repaired here,
# on the global route's wires, before detailed routing starts. Setup is left to the
# tree stage and to the routed threshold-swap ECO: an open-ended setup pass
# over the clock gate enables holds up routing for an hour (run 08).

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

proc lunette_route_state {label} {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    puts [format "%s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  # The fanout count is left out: sta::max_fanout_violation_count stopped
  # with a segmentation fault here on run 16's database.
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations"
}

lunette_route_state "Before global-route repair"
global_route -start_incremental
repair_design_helper
# Hold is not repaired here. On run 16's database a hold repair at a margin
# of 10 ps fixed all but one endpoint with about 500 buffers, then went on
# adding a buffer a move at that one endpoint
# (u_tx_assemble.assembled_flit[279], 1.4 ps short of the margin) without
# gain; bounds on its moves (-max_iterations 300), passes (-max_passes 100)
# and buffers (-max_buffer_percent 1) did not stop it within 1,800 moves.
# A bound on buffers did stop a trial on placement estimates, where no
# endpoint stuck. Hold margin is therefore left to the tree stage.
# Legalize the new cells as the tree stage does, without padding for those
# that find no padded place
if { [catch { detailed_placement } message] } {
  puts "Legalization with padding failed: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  puts "Legalized without padding"
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
lunette_route_state "After global-route repair"
lunette_report_vt
