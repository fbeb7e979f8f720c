# Lunette-LL slack and clock arrivals of each gated group
#
# Sourced with a database loaded and timed (tree_trial.tcl). Prints setup
# and hold WNS and TNS at both corners and, for the register clock pins of
# link_clk, the mean and range of the rising edge's arrival at SS (latest)
# and at FF (earliest), grouped by the clock gate above them ("port" for
# the ungated register tree). Gates of one array (queue rows, staging
# entries, retry staging, status counters, output slots) are counted as one
# group.

proc clock_groups_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver [lunette_driver $net]
    if { $driver eq "NULL" } {
      return "port"
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [regsub {\.u_icg$} [$inst getName] ""]
    }
    set next "NULL"
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" } {
        set next [$term getNet]
      }
    }
    if { $next eq "NULL" } {
      error "clock-groups: no clock input on [$inst getName]"
    }
    set net $next
  }
}

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl
sta::worst_slack_cmd max
foreach corner {slow fast} {
  puts [format "clock-groups: %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set arrays {u_rx_steer.g_queue* queue_rows u_rx_steer.u_staging.g_entry* staging_entries
  u_retry_buffer.g_staging* retry_staging u_status.g_counter* status_counters
  u_rx_steer.u_output.g_slot* output_slots}
foreach pin [all_registers -clock link_clk -clock_pins] {
  set group [clock_groups_gate $pin]
  foreach {pattern name} $arrays {
    if { [string match $pattern $group] } {
      set group $name
    }
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    error "clock-groups: no arrival at [get_full_name $pin]"
  }
  lappend late_of($group) $late
  lappend early_of($group) $early
}
foreach group [lsort [array names late_of]] {
  set late [lsort -real $late_of($group)]
  set early [lsort -real $early_of($group)]
  set count [llength $late]
  puts [format "clock-groups: %-36s %5d pins  SS %6.1f (%6.1f to %6.1f)  FF %6.1f (%6.1f to %6.1f) ps" \
    $group $count [expr { [tcl::mathop::+ {*}$late] / $count }] [lindex $late 0] [lindex $late end] \
    [expr { [tcl::mathop::+ {*}$early] / $count }] [lindex $early 0] [lindex $early end]]
}
