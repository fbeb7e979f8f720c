# Lunette-LL die size

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Remove clock gates that never gate
# Synthesis can leave a gate whose enable folded to a constant 1. It passes
# the clock unchanged, and OpenSTA then clocks none of its registers.
set block [lunette_block]
set removed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set enable [lunette_driver [[$inst findITerm ENA] getNet]]
  if { $enable eq "NULL" || ![string match TIEHI* [[[$enable getInst] getMaster] getName]] } { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach term [$gated_net getITerms] {
    $term disconnect
    $term connect $clock_net
  }
  odb::dbNet_destroy $gated_net
  incr removed
}
puts "Clock gates with a constant enable removed: $removed"

# Sum cell and macro area
# Flops count at the size of their scan twin, which the swap after this step
# puts in their place, so that placement starts at the planned utilization.
eliminate_dead_logic
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[lunette_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} $name -> drive flavour] } {
    set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    incr flops
  }
  set area [expr { [lunette_um [$master getWidth]] * [lunette_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Place the netlist in the frozen outline
# The die was sized at RTL freeze for the target utilization inside a 2:1
# outline: the core is h by 2h + 2m for a margin m, and h comes from the
# frozen netlist's cell and macro area. From then on the outline stays, and
# the utilization that a netlist gives in it is reported; the floorplan check
# holds it within two points of the target.
set margin $::lunette_margin
set die_width $::lunette_die_width
set die_height $::lunette_die_height
set core_width [expr { $die_width - 2.0 * $margin }]
set core_height [expr { $die_height - 2.0 * $margin }]
set core_area [expr { ($cell_area + $macro_area) / $::env(LUNETTE_UTILIZATION) }]
set sized [expr { (sqrt(4.0 * $margin * $margin + 8.0 * $core_area) - 2.0 * $margin) / 4.0 }]
puts [format "Cells %.0f um2 (%d flops at scan size), macros %.0f um2" $cell_area $flops $macro_area]
puts [format "Core height for %.0f%% utilization: %.3f um; frozen core %.3f x %.3f um" \
  [expr { 100.0 * $::env(LUNETTE_UTILIZATION) }] $sized $core_width $core_height]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr { $die_width * $die_height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
