# Lunette-LL clock tree completion

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Register leaves of a clock
# A leaf net is driven by a tree buffer and loads register clock pins. The
# walk passes through buffers and inverters, and stops at clock gates, since
# an SRAM on a gated leaf would lose its clock whenever the gate closes.
proc lunette_register {inst} {
  return [regexp {^(S?DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc lunette_clock_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [lunette_register $inst] } {
        incr registers
        continue
      }
      if { [string match "ICG*" [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $registers > 0 && [lunette_driver $net] ne "NULL" } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest register leaf
set block [lunette_block]
set leaves {}
foreach net [lunette_clock_leaves [$block findNet link_clk]] {
  set driver [[lunette_driver $net] getInst]
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}
if { ![llength $leaves] } {
  error "no register leaf of link_clk found"
}
foreach entry $::lunette_sram_clocks {
  lassign $entry inst_name pin_name old_net
  set term [[$block findInst $inst_name] findITerm $pin_name]
  set box [$term getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $term connect $best
  puts [format "SRAM clock %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] [lunette_um $best_distance]]
}

# Give the trunk double width and spacing
# The trunk is the chain of single-load nets from the port to the first
# branch point of the tree.
create_ndr -name lunette_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set net [$block findNet link_clk]
set trunk {}
while { $net ne "NULL" } {
  set loads {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lappend loads $term
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  lappend trunk [$net getName]
  set next "NULL"
  foreach output [[[lindex $loads 0] getInst] getITerms] {
    if { [$output isOutputSignal] } {
      set next [$output getNet]
    }
  }
  set net $next
}
lappend trunk [$net getName]
foreach name $trunk {
  assign_ndr -ndr lunette_trunk -net $name
}
puts "Trunk nets with double width and spacing: [join $trunk {, }]"

# Time the built tree
# The budgets of the ports follow the mean clock arrival, so the constraints
# are read again with the tree in place.
set ::clock_tree_built 1
source $::env(LUNETTE_SDC)
estimate_parasitics -placement
report_clock_min_period
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/4_tree_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/4_tree_hold_paths.rpt
report_clock_skew -corner slow > $::env(REPORTS_DIR)/4_tree_skew.rpt
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
foreach corner {slow fast} {
  puts [format "Before repair, corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Repair setup and hold on the propagated clocks
# Setup repair stops after 300 moves. Most failing endpoints are clock
# gate enables that lose the gate's early clock, which sizing recovers only
# a picosecond at a time, and an open-ended pass over them ran past an hour.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "After repair, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
lunette_report_vt
