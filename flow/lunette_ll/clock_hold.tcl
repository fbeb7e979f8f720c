# Lunette-LL hold repair on the short branch of a path
#
# The flow's hold repair puts its delay cells in front of the endpoint's D
# pin and judges the setup cost at the corner where hold fails (FF), where
# setup has 70 ps or more to spare. A D pin that a long SS path shares then
# loses setup: in run 23 the tree stage's hold repair (11,239 buffers) took
# setup at SS from -127.2 to -275.0 ps, the worst path carrying three hold
# buffers (162 ps at SS) in front of u_tx_assemble.assembled_flit[183]/D,
# where the short path from u_tx_credit.checked_flit[183] missed hold at FF
# by 72 ps and the long path from the credit check's valid bits missed
# setup at SS. On run 23's placement with a tree whose buffers stand at most
# 60 um apart (run 24's trials), 123 of the 2,621 endpoints under 5 ps of
# hold at FF had less than 60 ps of setup at SS, and on every one of them
# the hold path passed an input pin with at least 317 ps of setup at SS:
# the data branch of the selecting gate ahead of the D pin. There, four
# rounds of this step added 2,271 buffers, the flow's repair 5,660 more,
# and setup TNS at SS stayed at -61.2 ns. With run 24's tree settings the
# flow's repair at the tree stage cost 0.1 ps of setup at SS; run 26's
# stage went from -24.5 ps after its setup repair to -195.2 ps after its
# hold repair (8,041 buffers) and legalization, a loss not split between
# the two before its database was lost.
#
# So, ahead of the flow's hold repair after the tree (clock_finish.tcl) and
# on the global route's wires (route_repair.tcl), each endpoint under the hold margin at FF whose setup
# at SS is below lunette_hold_setup_guard gets its delay at the input pin
# on its hold path that has the most setup slack (the slack of a pin counts
# every path through it), if that slack covers the delay at SS
# with lunette_hold_setup_keep to spare. Endpoints with more setup are left
# to the flow's repair, whose D-pin buffers then have at least that much
# setup at SS to take from. Each round times the design again. The delay
# of a BUFx2 in LVT is taken as lunette_hold_buffer_ff at FF (the route
# stage's hand repairs added about 10 ps each) and lunette_hold_buffer_ss
# at SS (an estimate, three times the FF figure).

set ::lunette_hold_setup_guard 250.0
set ::lunette_hold_setup_keep 60.0
set ::lunette_hold_buffer_ff 10.0
set ::lunette_hold_buffer_ss 30.0
set ::lunette_hold_chain 4

proc lunette_hold_branches {margin rounds parasitics} {
  set buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
  if { $buffer eq "" } {
    error "hold branches: no BUFx2_ASAP7_75t_L"
  }
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics $parasitics
    # Read the hold paths first: a setup query afterwards times the design
    # again and frees the path objects.
    set records {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
      }
      lappend records [list [get_property $path_end slack] $pins]
    }
    array unset need
    array unset pin_of
    set skipped 0
    set guarded 0
    foreach record $records {
      lassign $record hold_slack pins
      set endpoint [lindex $pins end]
      set setup_slack [get_property $endpoint slack_max]
      if { ![string is double -strict $setup_slack] || $setup_slack >= $::lunette_hold_setup_guard } {
        incr skipped
        continue
      }
      incr guarded
      set delay [expr { $margin - $hold_slack }]
      set count [expr { min($::lunette_hold_chain, int(ceil($delay / $::lunette_hold_buffer_ff))) }]
      set cost [expr { $count * $::lunette_hold_buffer_ss }]
      set best ""
      set best_slack -1e30
      foreach pin [lrange $pins 1 end-1] {
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        set slack [get_property $pin slack_max]
        if { [string is double -strict $slack] && $slack > $best_slack } {
          set best_slack $slack
          set best $pin
        }
      }
      if { $best eq "" || $best_slack < $cost + $::lunette_hold_setup_keep } {
        continue
      }
      set name [get_full_name $best]
      set pin_of($name) $best
      if { ![info exists need($name)] || $need($name) < $count } {
        set need($name) $count
      }
    }
    set inserted 0
    foreach name [lsort [array names need]] {
      for { set i 0 } { $i < $need($name) } { incr i } {
        insert_buffer -buffer_cell $buffer -load_pins $pin_of($name) \
          -buffer_name lunette_holdb_${round}_$inserted -net_name lunette_holdb_net_${round}_$inserted
        incr inserted
      }
    }
    incr total $inserted
    puts [format "Hold branches, round %d: %d endpoints under %.1f ps at FF, %d with setup at SS under %.1f ps,\
      %d branch pins, %d buffers" $round [llength $records] $margin $guarded $::lunette_hold_setup_guard \
      [array size need] $inserted]
    if { $inserted == 0 } {
      break
    }
  }
  estimate_parasitics $parasitics
  puts "Hold branches: $total buffers on the short branches of hold paths"
  return $total
}
