# Abstract and pin order

source [file join [file dirname [info script]] setup.tcl]
views_read_db
set block [ord::get_db_block]

# Write the LEF abstract
set lef [views_output VIEWS_LEF]
write_abstract_lef -bloat_occupied_layers $lef
puts "Abstract: wrote $lef"

# Find the edge, layer and centre of every pin
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set pins {}
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set shapes 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list \
        south [expr { [$box yMin] - [$die yMin] }] \
        east [expr { [$die xMax] - [$box xMax] }] \
        north [expr { [$die yMax] - [$box yMax] }] \
        west [expr { [$box xMin] - [$die xMin] }]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set position [expr { $edge in {south north} ? $x : $y }]
      lappend pins [list $edge $position [$term getName] [[$box getTechLayer] getName] \
        [expr { double($x) / $units }] [expr { double($y) / $units }] \
        [expr { double([dict get $distances $edge]) / $units }]]
      incr shapes
    }
  }
  if { $shapes == 0 } {
    error "port [$term getName] has no pin shape"
  }
}

# Write the pin order, along each edge in turn
# South and north run west to east, east and west run south to north.
set order [views_output VIEWS_PIN_ORDER]
set channel [open $order w]
puts $channel "edge\tindex\tport\tlayer\tx_um\ty_um"
set count {}
foreach edge {south east north west} {
  set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  set index 0
  foreach pin $on_edge {
    lassign $pin edge position port layer x y inset
    if { $inset > 0.5 } {
      close $channel
      error "port $port lies $inset um inside the $edge edge"
    }
    puts $channel [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" $edge $index $port $layer $x $y]
    incr index
  }
  lappend count "$index $edge"
}
close $channel
puts "Pin order: wrote $order ([join $count {, }])"
