# Static IR drop of the grid

# Read an input named by the environment, or stop
proc ir_input {name} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# Read the grid without Liberty
# The solver adds the timer's own power to any power given here, so this
# session reads no Liberty and every instance draws exactly its listed power.
read_db [ir_input IR_DB]
set block [ord::get_db_block]
set out [ir_input IR_OUT]

# Set the layer resistances
set channel [open $out/layer_resistance.tsv r]
gets $channel
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] name ohms
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
close $channel

# Read the instance power
set channel [open $out/instance_power.tsv r]
gets $channel
set watts {}
set total 0.0
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] name master power
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    close $channel
    error "no instance $name in the database"
  }
  lappend watts $inst $power
  set total [expr { $total + $power }]
}
close $channel
puts [format "IR: %d instances draw %.4f W" [expr { [llength $watts] / 2 }] $total]

# Write the feed points of one rail for the solver
# The solver moves a point that lies on no wire to the nearest node without
# a word, so every point must lie on a wire of its own net and layer. Each
# point becomes a square as wide as the strap under it.
proc ir_write_sources {block net_name points volts file} {
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    error "no net $net_name"
  }
  set channel [open $file w]
  foreach {layer x y} $points {
    set px [expr { round($x * $units) }]
    set py [expr { round($y * $units) }]
    set width 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } { continue }
        if { $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax] } {
          set width [expr { min([$box getDX], [$box getDY]) }]
        }
      }
    }
    if { $width == 0 } {
      close $channel
      error "$net_name feed point ($layer, $x, $y) lies on no $layer wire of $net_name"
    }
    puts $channel [format "%.4f, %.4f, %.4f, %.4f" $x $y [expr { double($width) / $units }] $volts]
  }
  close $channel
  return [expr { [llength $points] / 3 }]
}

# Solve each rail at each scale
set voltage [ir_input IR_VOLTAGE]
set scene [sta::cmd_scene]
foreach net_name [ir_input IR_NETS] {
  set net_voltage [expr { [[$block findNet $net_name] getSigType] eq "GROUND" ? 0.0 : $voltage }]
  set vsrc $out/$net_name.vsrc
  set count [ir_write_sources $block $net_name [ir_input IR_SOURCES_$net_name] $net_voltage $vsrc]
  puts "IR: $count feed points of $net_name in $vsrc"
  set_pdnsim_net_voltage -net $net_name -voltage $net_voltage
  foreach scale [ir_input IR_SCALES] {
    foreach {inst power} $watts {
      psm::set_inst_power $inst $scene [expr { $power * $scale }]
    }
    puts "IR: solving $net_name at $scale times power"
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $out/${net_name}_x$scale.csv
    puts [format "IR RESULT net=%s scale=%s power_w=%.6f supply_v=%s" $net_name $scale \
      [expr { $total * $scale }] $voltage]
  }
}
