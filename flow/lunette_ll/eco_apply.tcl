# Lunette-LL routed ECO, second process: make the threshold swaps
#
# eco.tcl chose the swaps on the extracted routed design and wrote them to
# vt_swaps.tsv. This process reads the routed database alone, with neither
# timing nor the global router, swaps each master for its twin of the same
# outline, checks that every net keeps its wires, and writes the ECO's
# 5_route.odb for the finishing steps.

set eco_results $::env(LUNETTE_ECO_RESULTS)
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

proc lunette_unwired {} {
  set count 0
  foreach net [[lunette_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr count
    }
  }
  return $count
}
set unwired [lunette_unwired]

set channel [open $eco_results/vt_swaps.tsv r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if { [lindex $lines 0] ne "instance\tfrom\tto" } {
  error "vt_swaps.tsv has no header"
}
set swapped 0
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if { [llength $fields] != 3 } {
    error "vt_swaps.tsv: cannot read '$line'"
  }
  lassign $fields name from to
  set inst [[lunette_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  if { [[$inst getMaster] getName] ne $from } {
    error "$name is [[$inst getMaster] getName], not $from"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $to]
  if { $new eq "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    error "$to is not a twin of $from"
  }
  if { ![$inst swapMaster $new] } {
    error "cannot swap $name to $to"
  }
  incr swapped
}
if { [lunette_unwired] != $unwired } {
  error "the swaps left [expr { [lunette_unwired] - $unwired }] more nets without wires"
}
puts "ECO: $swapped cells swapped to their twin of another threshold; nets without wires: $unwired before and after"

# Nets named after a port that they do not carry
# The netlist writer names a port's net after the port. A net that keeps a
# port's name after the port left it (the scan order of run 15, before
# commit aaf92be) gives the written netlist a second driver of that name,
# which sign-off read as fighting drivers and loops, and as 899 registers
# and fab_irq that differ from the synthesised netlist. Such nets are
# renamed; the routing is untouched.
set renamed 0
foreach term [[lunette_block] getBTerms] {
  set port [$term getName]
  set named [[lunette_block] findNet $port]
  if { $named ne "NULL" && $named ne [$term getNet] } {
    set suffix 0
    while { [[lunette_block] findNet "${port}_logic$suffix"] ne "NULL" } {
      incr suffix
    }
    if { ![$named rename "${port}_logic$suffix"] } {
      error "cannot rename the net $port that port $port does not carry"
    }
    incr renamed
  }
}
puts "ECO: $renamed nets named after ports that they do not carry renamed"

# Hand the database to the finishing steps
write_db $eco_results/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_results/5_route.sdc
