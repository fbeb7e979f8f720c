# Lunette-LL slew, capacitance and hold repair on global-route parasitics
#
# Run 16 repaired slew and capacitance only on placement estimates and hold
# only after the tree. Its routed design then had 1,152 pins over the slew
# limit at SS (flop outputs on long queue-row nets, and the scan_out
# buffers' inputs). On this design a buffer added after detailed routing
# costs a full detailed route (runs 16 and 20), so slew, capacitance and
# hold are repaired here, on the global route's wires, before detailed
# routing starts. Setup is left to the tree stage and to the routed
# threshold-swap ECO: an open-ended setup pass over the clock gate enables
# holds up routing for an hour (run 08).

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
# Slew and capacitance
# With scan_mode held at 0 the repair passes over the nets that carry it, as
# constants, though sign-off times their slew: run 21's worst slew at SS,
# 0.487 ns against 0.32 ns, was the inverted scan_mode on an INVx1 to six
# reset muxes across the die, and all 7 pins left over after this repair in
# run 21 were on it (on run 21's final database the repair took that pin
# from 0.506 to 0.060 ns only with the port free). The other 23 pins over
# at SS in run 21, the scan enables of the queue-row clock gates and scan
# flops at 0.32 to 0.36 ns, were not flagged here with a margin of 20%, so
# the slew margin is 35%.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose -cap_margin 20 -slew_margin 35
set_case_analysis 0 [get_ports scan_mode]
# Hold on the global route's wires
# The tree stage repairs hold on placement estimates, and its legalization
# moves cells after that repair; on the global route's wires release runs
# read -13.4 to -29.2 ps at FF, and routed hold then missed (run 17: -9.5 ps
# at FF, 51 endpoints), where a buffer after detailed routing costs a full
# route. Hold is therefore repaired here, to a margin for the change from
# global-route to routed wires. The flow's repair stalls at one endpoint on
# this design: it fixes every other endpoint within a few hundred moves and
# then adds buffers without gain at that one (run 16's database:
# u_tx_assemble.assembled_flit[279]/D; run 18's global route:
# wdata_in[16] of pool macro 4, 7.6 ps short, where two of its buffers
# stand). No bound on moves or passes stops it; a bound on buffers does,
# with RSZ-0060. So the repair runs in rounds under a buffer bound, and each
# endpoint still below zero after a round gets one buffer by hand, which
# adds about 10 ps at FF (three by hand took that pin from -7.6 to +21.7 ps).
# The margin is 12 ps. Run 21, repaired to 10 ps, went from +7.0 ps at FF
# on the global route's wires to -3.5 ps routed. Run 22, at 20 ps in four
# rounds, stopped at every round's buffer bound with about 10,000 endpoints
# under the margin and reached only +8.1 ps (-2.3 ps routed), for 4,383
# buffers and 66 minutes. The routed ECO puts cells on missed hold paths
# back on LVT for the last few picoseconds.
set hold_margin 12
# Endpoints with little setup at SS get their delay on the short branch of
# the hold path first (flow/lunette_ll/clock_hold.tcl).
source $::env(LUNETTE_FLOW)/lunette_ll/clock_hold.tcl
lunette_hold_branches $hold_margin 4 -global_routing
set hold_buffer_percent 0.8
set hold_rounds 3
set hold_buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
for { set round 1 } { $round <= $hold_rounds } { incr round } {
  set stopped [catch { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent } message]
  if { $stopped && ![string match "*RSZ-0060*" $message] } {
    error "hold repair: $message"
  }
  set by_hand 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [[$path_end vertex] pin]
    puts [format "Hold round %d: a buffer by hand at %s, hold slack %.1f ps" $round [get_full_name $pin] \
      [expr { [$path_end slack] * 1e12 }]]
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name lunette_hold_${round}_$by_hand \
      -net_name lunette_hold_net_${round}_$by_hand
    incr by_hand
  }
  estimate_parasitics -global_routing
  puts "Hold round $round: repair [expr { $stopped ? {stopped at its buffer bound} : {ended} }],\
    $by_hand buffers by hand"
  if { !$stopped && $by_hand == 0 } {
    break
  }
}
# Legalize the new cells as the tree stage does
# Run 27's repair crowded the north-east corner of the core (95% of the row
# area in its last 10 x 5 um after the tree stage), and both attempts found
# no place for u_tx_assemble.control_wait[3] within the legalizer's default
# reach of 27 um. The cells that the unpadded attempt leaves are then placed
# with a reach of 60 um; that attempt moves only them and the cells that it
# rips up for them.
source $::env(LUNETTE_FLOW)/lunette_ll/clock_legalize.tcl
if { [catch { lunette_legalize "Global-route repair" } message] } {
  puts "Global-route repair: unpadded legalization failed: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {60 60}
  check_placement -verbose
  puts "Global-route repair: legalized with a reach of 60 um"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
lunette_route_state "After global-route repair"
lunette_report_vt
