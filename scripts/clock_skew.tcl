# Lunette-LL clock arrivals at one corner

set corner $::env(SKEW_CORNER)
set result [open $::env(SKEW_RESULT) w]

# Read the corner's Liberty and the database
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set block [ord::get_db_block]

# Read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)

# Annotate the wires
if { $::env(SKEW_SPEF) ne "" } {
  puts "clock-skew: $corner: reading $::env(SKEW_SPEF)"
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if { $::env(SKEW_CLOCK_LAYER) ne "" } {
    puts "clock-skew: $corner: placement parasitics, clock wires as on $::env(SKEW_CLOCK_LAYER)"
    set_wire_rc -clock -layer $::env(SKEW_CLOCK_LAYER)
  } else {
    puts "clock-skew: $corner: placement parasitics with the platform's wire RC"
  }
  estimate_parasitics -placement
}

proc skew_sink {inst} {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]] }]
}

# Walk a clock network from its port
# Returns the tree's buffers and gates, the register and SRAM clock pins
# that hang on the port's own net, and the largest fanout of any net.
proc skew_tree {port_name} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port_name] getNet]]
  set cells 0
  set direct 0
  set fanout 0
  set first 1
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      incr loads
      set inst [$term getInst]
      if { [skew_sink $inst] } {
        if { $first } {
          incr direct
        }
        continue
      }
      incr cells
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    set fanout [expr { max($fanout, $loads) }]
    set first 0
  }
  return [list $cells $direct $fanout]
}

# Find the SRAM masters
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# Update the timing once before reading arrivals
sta::worst_slack_cmd max

foreach clock_name {link_clk fab_clk} {
  set clock [get_clocks $clock_name]
  if { ![get_property $clock is_propagated] } {
    error "$clock_name is not propagated"
  }
  lassign [skew_tree $clock_name] cells direct fanout

  # Register and SRAM clock pins of the clock
  # all_registers leaves out an SRAM's write clock, which has checks only,
  # so the macros' clock pins are added from the macros themselves.
  set pins [all_registers -clock $clock_name -clock_pins]
  foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $master"]] {
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      if { $clock_name in [lmap found [get_property $pin clocks] { get_name $found }] } {
        lappend pins $pin
      }
    }
  }
  set pins [lsort -unique $pins]

  # Arrival of the rising edge at every pin, against the edge at the port
  set port_pin [sta::get_port_pin [get_ports $clock_name]]
  set port_path [sta::vertex_worst_arrival_path_rf [lindex [$port_pin vertices] 0] rise max]
  set origin [expr { [$port_path arrival] * 1e12 }]
  set count 0
  set late 0
  set total 0.0
  set latest ""
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no arrival at [get_full_name $pin]"
    }
    set arrival [expr { $arrival - $origin }]
    if { $latest eq "" || $arrival > [lindex $latest 0] } {
      set latest [list $arrival [get_full_name $pin]]
    }
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival [get_full_name $pin]]
    }
    set total [expr { $total + $arrival }]
    incr count
    if { $arrival > $::env(SKEW_INSERTION_LIMIT) } {
      incr late
    }
  }
  if { $count == 0 } {
    error "no register clock pins on $clock_name"
  }
  set mean [expr { $total / $count }]
  set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
  puts [format "clock-skew: %s: %s: %d pins, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner $clock_name $count [lindex $earliest 0] [lindex $latest 0] $mean $skew]
  puts "clock-skew: $corner: $clock_name: latest [lindex $latest 1], earliest [lindex $earliest 1]"
  puts "clock-skew: $corner: $clock_name: $late pins later than $::env(SKEW_INSERTION_LIMIT) ps"
  puts "clock-skew: $corner: $clock_name: $cells tree cells, $direct pins on the port's net, largest fanout $fanout"
  puts $result [join [list $corner $clock_name $count [lindex $earliest 0] $mean [lindex $latest 0] $skew $cells $direct $fanout] "\t"]
}
close $result
