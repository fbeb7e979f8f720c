# Lunette-LL clock tree hookup: SRAM clocks and the trunk rule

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

# Give each SRAM clock pin a leaf buffer of its own
# The buffer stands beside the pin and hangs on the net that feeds the
# nearest register leaf buffer, so that the SRAM is clocked at the same
# level of the tree as the registers around it. Hung straight on a leaf, the
# pin came 60 to 80 ps after the leaf's registers (a long wire to the macro
# edge and the pin's load on a leaf buffer that already drives its share).
set block [lunette_block]
set leaves {}
foreach net [lunette_clock_leaves [$block findNet link_clk]] {
  set driver [[lunette_driver $net] getInst]
  set feed "NULL"
  foreach term [$driver getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      set feed [$term getNet]
    }
  }
  if { $feed eq "NULL" } { continue }
  lassign [$driver getLocation] x y
  lappend leaves [list $feed $x $y]
}
if { ![llength $leaves] } {
  error "no register leaf of link_clk found"
}
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set index 0
foreach entry $::lunette_sram_clocks {
  lassign $entry inst_name pin_name old_net
  set macro [$block findInst $inst_name]
  set term [$macro findITerm $pin_name]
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
  set macro_box [$macro getBBox]
  set gap [lunette_dbu 1.5]
  if { $px < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set bx [expr { [$macro_box xMin] - $gap - [$leaf_master getWidth] }]
  } else {
    set bx [expr { [$macro_box xMax] + $gap }]
  }
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $term connect $net
  incr index
  puts [format "SRAM clock %s/%s on clkbuf_sram_%d, fed from %s, %.1f um away" $inst_name $pin_name \
    [expr { $index - 1 }] [$best getName] [lunette_um $best_distance]]
}
global_connect

# Give the trunk double spacing on M6 and M7
# The trunk is the chain of single-load nets from the port to the first
# branch point of the tree. The kit's width tables admit only 0.024, 0.12,
# 0.216 um and up on M5 and 0.032, 0.16, 0.288 um and up on M6 and M7, so
# a double width is no legal width there: run 21's rule of double width and
# spacing on M5 to M7 left the trunk's routed wires at the default width,
# with 48 nm shapes on M5 that the deck flags (M5.W.3, M5.AUX.3) and 15
# rectangle-only markers, the router's last. The rule keeps the default
# width and doubles the spacing on M6 and M7, where the trunk runs its
# length; on M5 and below the trunk is routed as any other net.
create_ndr -name lunette_trunk -width {M6:M7 *1} -spacing {M6:M7 *2}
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
puts "Trunk nets with double spacing on M6 and M7: [join $trunk {, }]"

