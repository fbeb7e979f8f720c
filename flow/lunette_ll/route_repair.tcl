# Lunette-LL slew, capacitance and hold repair on global-route parasitics
#
# Run 16 repaired slew and capacitance only on placement estimates and hold
# only after the tree. Its routed design then had 1,152 pins over the slew
# limit at SS (flop outputs on long queue-row nets, and the scan_out
# buffers' inputs) and hold misses of up to 19.2 ps at FF, 49 of them at scan
# inputs, where the routed clock wires moved capture clocks later than the
# tree stage's estimate. On this design a buffer added after detailed
# routing costs a full detailed route, so both are repaired here, on the
# global route's wires, before detailed routing starts. Setup is left to the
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
# The repair is bounded by the buffers it may add, 1% of the instances: on
# run 16's database it fixed all but one endpoint with about 500 buffers,
# then went on adding a buffer a pass at that one endpoint
# (u_tx_assemble.assembled_flit[279], 1.4 ps short of the margin) past 800
# moves without gain. Bounds on moves (-max_iterations 300) and on passes
# (-max_passes 100) did not stop it; the bound on buffers did, in a trial on
# the same database, and it ends the repair with RSZ-0060, which is taken
# here as the end of the repair and not as a failure of the stage.
if { [catch { repair_timing -hold -hold_margin $::env(LUNETTE_ROUTE_HOLD_MARGIN) \
                -max_buffer_percent 1 -verbose } message] } {
  if { ![string match "*RSZ-0060*" $message] } {
    error $message
  }
  puts "Hold repair ended at its bound of buffers: $message"
}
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
