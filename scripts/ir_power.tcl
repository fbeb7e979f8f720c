# Instance power for the IR drop

# Read an input named by the environment, or stop
proc ir_input {name} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# Read the design
foreach lib [ir_input IR_LIBS] {
  read_liberty $lib
}
read_db [ir_input IR_DB]
puts "IR: database $::env(IR_DB), [llength [[ord::get_db_block] getInsts]] instances"

# Set the platform's wire resistance
source [ir_input IR_LAYER_RC]

# Take the workload's power from sign-off's table
# Its power check writes every instance with its power on the workload, by
# name without escapes. Without the table the power comes from the timer
# with a stand-in activity.
set table {}
if { [info exists ::env(IR_POWER_TABLE)] && $::env(IR_POWER_TABLE) ne "" } {
  set channel [open $::env(IR_POWER_TABLE) r]
  set header [split [gets $channel] \t]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if { $name_column < 0 || $total_column < 0 } {
    close $channel
    error "$::env(IR_POWER_TABLE) has no instance and total_w columns"
  }
  while { [gets $channel line] >= 0 } {
    set fields [split $line \t]
    set power [lindex $fields $total_column]
    if { ![string is double -strict $power] } {
      close $channel
      error "$::env(IR_POWER_TABLE): cannot read \"$line\""
    }
    dict set table [lindex $fields $name_column] $power
  }
  close $channel
  puts "IR: workload power of [dict size $table] instances from $::env(IR_POWER_TABLE)"
} else {
  # Time the functional mode
  # Before the clock tree each clock port drives its flops over one net, which
  # would give them an absurd clock slew and internal power, so the clocks
  # stay ideal until a tree stands behind the ports.
  set clock_fanout 0
  foreach port {link_clk fab_clk} {
    set sinks [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]]
    set clock_fanout [expr { max($clock_fanout, $sinks) }]
  }
  if { $clock_fanout < 64 } {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) func
  read_sdc [ir_input IR_SDC]
  if { [info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne "" } {
    read_spef $::env(IR_SPEF)
    puts "IR: parasitics from $::env(IR_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "IR: parasitics estimated from placement"
  }
  puts "IR: clock ports drive up to $clock_fanout pins, clocks [expr { [info exists ::clock_tree_built] ? "propagated" : "ideal" }]"

  # Set the switching activity
  set activity [ir_input IR_INPUT_ACTIVITY]
  set_power_activity -input -activity $activity
  puts "IR: primary inputs at $activity transitions per clock cycle, the rest propagated"
  report_power
}

# Write the power of every instance
# The sign-off limits add the SRAM figure of the specification to each
# macro's Liberty power (IR_MACRO_BASIS = added, as sign-off counts it).
# The specification takes each SRAM at that figure in all
# (IR_MACRO_BASIS = total), so that basis replaces the Liberty power.
set macro_mw [ir_input IR_MACRO_MW]
set macro_basis [ir_input IR_MACRO_BASIS]
if { $macro_basis ni {added total} } {
  error "IR_MACRO_BASIS is $macro_basis, not added or total"
}
set scene [sta::cmd_scene]
set leaves [sta::network_leaf_instances]
if { [dict size $table] && [dict size $table] != [llength $leaves] } {
  error "$::env(IR_POWER_TABLE) lists [dict size $table] instances, the design has [llength $leaves]"
}
set cell_total 0.0
set macro_total 0.0
set powered 0
set out [ir_input IR_OUT]
set channel [open $out/instance_power.tsv w]
puts $channel "instance\tmaster\tpower_w"
foreach inst $leaves {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if { [dict size $table] } {
    set name [string map {\\ {}} [$db_inst getName]]
    if { ![dict exists $table $name] } {
      error "no power for $name in $::env(IR_POWER_TABLE)"
    }
    set power [dict get $table $name]
  } else {
    set power [lindex [sta::instance_power $inst $scene] 3]
  }
  if { [dict exists $macro_mw $master] } {
    set extra [expr { [dict get $macro_mw $master] * 1e-3 }]
    if { $macro_basis eq "total" } {
      set power $extra
    } else {
      set power [expr { $power + $extra }]
    }
    set macro_total [expr { $macro_total + $extra }]
  }
  if { $power > 0 } {
    puts $channel "[$db_inst getName]\t$master\t$power"
    set cell_total [expr { $cell_total + $power }]
    incr powered
  }
}
close $channel
if { $cell_total <= 0 } {
  error "the instances draw no power"
}
puts [format "IR: power %.4f W over %d instances, of which %.4f W is the SRAM figure (%s)" \
  $cell_total $powered $macro_total \
  [expr { $macro_basis eq "total" ? "each macro's whole power" : "added to each macro's Liberty power" }]]

# Write the resistance of every layer
# The platform gives M8 and M9 no resistance, which stops the solver
# (PSM-0021), so they take the extraction rules' values. set_layer_rc turns
# each figure per um into the layer's resistance per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set channel [open $out/layer_resistance.tsv w]
puts $channel "layer\tohms"
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    puts $channel "[$layer getName]\t[$layer getResistance]"
  }
}
close $channel
puts "IR: layer resistances in $out/layer_resistance.tsv"
