# Lunette-LL reset synchronizers beside their pins
#
# Each asynchronous reset input is timed by a set_max_delay of one cycle
# from its port, whose input delay already counts 40% of the period from
# the registers' mean clock arrival, so the flight from the pin to the
# synchronizer's first stage has a few tens of picoseconds. Global
# placement put the link reset synchronizer of runs 14 and 15 at the
# south-east corner, 264 um from its pin at the south-west corner, and
# that flight missed setup by 139 ps after the tree (run 14). The two
# stages of each synchronizer (lunette_reset_sync, microarchitecture) are
# therefore moved next to the pin after global placement, before the scan
# stitch and the repair, and detailed placement legalizes them there.
# The other cells that the port drives, the scan-mode reset bypass
# (lunette_reset_sync) and the buffers that timing-driven global placement
# put on the net, go beside them: left where global placement put it,
# 262 um east of the pin in run 25, the bypass gate drew the port's net
# across the core, and its buffers fed the first stage from 110 um away,
# 227 ps from the pin, which missed the bound by 68.4 ps at SS after the
# tree.

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

proc lunette_place_syncs {} {
  set block [lunette_block]
  lassign [lunette_core] core_x0 core_y0 core_x1 core_y1
  foreach {port unit} {link_rst_n u_link_reset fab_rst_n u_fab_reset} {
    set term [$block findBTerm $port]
    if { $term eq "NULL" } {
      error "no port $port"
    }
    set box [$term getBBox]
    set pin_x [lunette_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set pin_y [lunette_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    # Inside the core by a cell width and a row, the second stage a row further in
    set x [expr { min(max($pin_x, $core_x0 + 0.54), $core_x1 - 2.16) }]
    set inward [expr { $pin_y < ($core_y0 + $core_y1) / 2 ? 1 : -1 }]
    set y [expr { $inward > 0 ? $core_y0 + 0.27 : $core_y1 - 0.81 }]
    set stages {}
    foreach stage {rst_n_meta rst_n_sync} step {0 1} {
      set found [lmap inst [$block getInsts] { expr { [string match "$unit.$stage*" [$inst getName]] ? $inst : [continue] } }]
      if { [llength $found] != 1 } {
        error "$unit.$stage matches [llength $found] instances, not one flop"
      }
      set inst [lindex $found 0]
      if { ![[$inst getMaster] isSequential] } {
        error "[$inst getName] is no flop"
      }
      set from [lmap value [$inst getLocation] { lunette_um $value }]
      set place_y [expr { $y + $inward * $step * 0.27 }]
      $inst setLocation [lunette_dbu $x] [lunette_dbu $place_y]
      puts [format "Reset synchronizer of %s: %s from (%.1f, %.1f) to (%.1f, %.1f), %.0f um from the pin" \
        $port [$inst getName] {*}$from $x $place_y [expr { abs($x - $pin_x) + abs($place_y - $pin_y) }]]
      lappend stages $inst
    }
    # The port's net, through the buffers that timing-driven global
    # placement may already have put on it
    set net [$term getNet]
    if { $net eq "NULL" } {
      error "port $port drives no net"
    }
    set nets [list $net]
    set others 0
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || $inst in $stages } {
          continue
        }
        incr others
        set from [lmap value [$inst getLocation] { lunette_um $value }]
        set place_x [expr { min($x + 1.08 * $others, $core_x1 - 2.16) }]
        $inst setLocation [lunette_dbu $place_x] [lunette_dbu $y]
        puts [format "Reset input %s: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f), %.0f um from the pin" \
          $port [$inst getName] [[$inst getMaster] getName] {*}$from $place_x $y \
          [expr { abs($place_x - $pin_x) + abs($y - $pin_y) }]]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
}

# scan_stitch.tcl sources this file after global placement
lunette_place_syncs
