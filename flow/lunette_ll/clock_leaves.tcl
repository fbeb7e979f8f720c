# Lunette-LL clock leaf buffers back beside their registers
#
# Run 21's tree stage left the leaf buffer of one gated cluster of the
# credit check (clknet_leaf_7_u_tx_credit.checked_clk, 30 registers along
# the north edge at x 260 to 284 um, y 138 to 141 um) at (253.4, 113.9) um,
# 51 um (x plus y) from their middle, after the legalization that follows
# the repair (the padded attempt failed there, DPL-0036); that leaf's 30
# clock pins were then 81 to 103 ps at TT against sign-off's 60 ps, the only
# clock pins over. Each buffer that drives at least lunette_leaf_registers
# registers and stands more than lunette_leaf_reach from their middle (the
# median in x and in y) is therefore put back at that middle, before the
# tree stage's repair and again after its legalization, and legalized to the
# nearest free site. On run 21's tree database this moves five buffers: that
# leaf (50.5 um), two register leaves of link_clk whose pins were at 55 and
# 58 ps (15.5 and 15.2 um), a pool staging leaf (13.3 um) and a fab_clk leaf
# (24.5 um). Smaller branches are left where the builder put them; every
# clock pin off that one leaf was at 58 ps or less at TT.

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

set ::lunette_leaf_reach 12.0
set ::lunette_leaf_registers 16

proc lunette_recentre_leaves {} {
  set block [lunette_block]
  set reach [lunette_dbu $::lunette_leaf_reach]
  set moved 0
  set leaves 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [lunette_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    if { ![string match "BUF*" [[$buffer getMaster] getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { ![regexp {^(S?DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      set box [$inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] < $::lunette_leaf_registers } {
      continue
    }
    incr leaves
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr { [llength $xs] / 2 }]
    set mx [lindex $xs $middle]
    set my [lindex $ys $middle]
    set box [$buffer getBBox]
    set bx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set by [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { abs($bx - $mx) + abs($by - $my) }]
    if { $distance <= $reach } {
      continue
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr { $mx - [$master getWidth] / 2 }] [expr { $my - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    incr moved
    puts [format "Clock leaf %s: buffer %s moved %.1f um to its %d registers' middle (%.1f, %.1f)" \
      [$net getName] [$buffer getName] [lunette_um $distance] [llength $xs] [lunette_um $mx] [lunette_um $my]]
  }
  puts "Clock leaves: $moved of $leaves leaf buffers moved back beside their registers"
  return $moved
}
