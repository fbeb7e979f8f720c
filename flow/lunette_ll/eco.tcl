# Lunette-LL timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The flow's stage scripts bar DONT_USE_CELLS themselves; the flow's loader
# does not, and without this the repairs below could use any cell.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl
set_propagated_clock [all_clocks]
set eco_results $::env(LUNETTE_ECO_RESULTS)
file mkdir $eco_results

# Time the routed wires
define_process_corner -ext_model_index 0 X
proc lunette_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(LUNETTE_ECO_RESULTS)/eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc lunette_slacks {label} {
  set worst_hold 0.0
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      $setup [sta::total_negative_slack -corner $corner -max] $hold [sta::total_negative_slack -corner $corner -min]]
    set worst_hold [expr { min($worst_hold, $hold) }]
  }
  return $worst_hold
}

lunette_extract
set worst_hold [lunette_slacks "Routed"]

# Repair what routing left: slew, capacitance and fanout, then hold
# Fillers come out so that new cells find room, every placed cell keeps its
# place, and only the nets of cells that changed are routed again. Setup is
# repaired by sizing and by taking buffers out, in a bounded pass, with no
# new buffers, which would need their own hold check.
# LUNETTE_ECO_REPAIR = 0 reports the slacks and hands the routed database on
# unchanged; a run that does so says it in its record.
set eco_repair [expr { ![info exists ::env(LUNETTE_ECO_REPAIR)] || $::env(LUNETTE_ECO_REPAIR) }]
if { !$eco_repair } {
  puts "ECO: repair left out (LUNETTE_ECO_REPAIR = 0)"
}
if { $eco_repair } {
  remove_fillers
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $pad -right $pad
  set before [dict create]
  foreach inst [[lunette_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -verbose
  # The tree stage's hold repair put buffers on setup paths (run 13: three
  # BUFx2 on a path that missed setup by 172 ps at SS); the setup pass may
  # take them out again, and the hold pass after it puts back only what
  # hold needs.
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_pin_swap -max_iterations 200 -verbose
  repair_timing -hold -hold_margin 4 -verbose

  # Legalize the new cells only
  set locked {}
  foreach inst [[lunette_block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Check legality without padding: the tree stage placed some of its
  # repair cells without it (flow/route.mk)
  set_placement_padding -global -left 0 -right 0

  # Reroute the nets of changed cells
  set touched [dict create]
  set changed 0
  foreach inst [[lunette_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    incr changed
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $changed cells new or changed, [dict size $touched] nets to route again"
  # LUNETTE_ECO_TRIAL = 1 stops here, to try the repair on a database
  # without routing it again; the flow never sets it.
  if { [info exists ::env(LUNETTE_ECO_TRIAL)] && $::env(LUNETTE_ECO_TRIAL) } {
    lunette_slacks "ECO trial, before routing (placement parasitics on the new nets)"
    exit 0
  }
  global_route -end_incremental
}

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

# Hand the database on
# With repair, the changed nets are routed by eco_route.tcl in a process of
# its own: this one holds the timing graph and the routed wires' parasitics
# (9.2 GB in run 15), and the router grows to about 46 GB on this design, so
# in one process the two ran out of the machine's memory (run 15). Without
# repair the routed database goes straight to the finishing steps.
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_results/5_route.sdc
if { $eco_repair } {
  write_db $eco_results/5_3_eco_repaired.odb
  puts "ECO: wrote $eco_results/5_3_eco_repaired.odb for eco_route.tcl"
} else {
  write_db $eco_results/5_route.odb
}
