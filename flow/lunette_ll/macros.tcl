# Lunette-LL macro placement

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

set plan [lunette_plan]

# Place the VNA pool row and the retry row
foreach {master row} {fakeregfile_128x64 pool fakeram_256x64 retry} {
  set macros [lunette_macros $master]
  if { [llength $macros] != 5 } {
    error "expected five $master macros, found [llength $macros]"
  }
  foreach inst $macros spot [dict get $plan $row] {
    lassign $spot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# Check the macros are legal
# Each must lie inside the core, on the manufacturing grid, and clear of the others.
set grid [[ord::get_db] getTech]
set grid [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set core [[lunette_block] getCoreArea]
set placed {}
foreach inst [find_macros] {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "Macro %-40s %-20s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [lunette_um [$box xMin]] [lunette_um [$box yMin]] [$inst getOrient]]
}
