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

# Repair setup by threshold voltage alone
# A faster-threshold twin of a cell has the same outline and pins, so the
# swap needs no new wire, and the routed wires stay as the router left
# them. New or resized cells would need their nets routed again, and on
# this design the router routes every net again when it starts from a
# database (release run: with 3,745 repaired cells and 8,587 nets to
# route, a router in a process of its own began with a full track
# assignment, read 2,207,611 violations at 30% of its pass and held 46 GB
# with 11 GB of swap; it was stopped). Slew, capacitance and hold, which
# need buffers, are therefore left to sign-off's figures.
# LUNETTE_ECO_REPAIR = 0 reports the slacks and hands the routed database on
# unchanged; a run that does so says it in its record.
set eco_repair [expr { ![info exists ::env(LUNETTE_ECO_REPAIR)] || $::env(LUNETTE_ECO_REPAIR) }]
if { !$eco_repair } {
  puts "ECO: repair left out (LUNETTE_ECO_REPAIR = 0)"
}
if { $eco_repair } {
  set before [dict create]
  foreach inst [[lunette_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The global router watches every swap once the database has routes:
  # without its incremental mode the first swap crashed it
  # (GlobalRouter::addDirtyNet), and with it the wires of the swapped
  # cells' nets were gone from the written database (release run: 8,063
  # nets without wires, which sign-off read as nets without parasitics).
  # This process therefore only chooses the swaps and writes them out;
  # eco_apply.tcl makes them on the routed database in a process of its
  # own, without the global router.
  global_route -start_incremental
  # One call of the repair stops short: on release 1.0.2's routed database
  # it swapped 3,180 cells and stopped at -8.2 ps with 51 endpoints, where
  # the worst path still had a dozen LVT cells; a second call on its result
  # ended at +0.1 ps, TNS 0 (a trial on run 21's final database, recorded
  # with run 22). The repair is therefore called again while setup fails
  # and the last call gained, up to five calls.
  #
  # Only masters may change, each to a cell of the same outline. The
  # repair can size a cell up even with threshold swaps as its only move
  # (run 22's second call sized u_tx_assemble.ack_owed[0] from SDFHx1_L to
  # SDFHx2_SL), and a new outline needs routing. Such a cell is put on the
  # faster-threshold twin of its routed master, or on that master where
  # there is no twin, after each call, so that the next call and the
  # figures see what the routed database will hold. Run 22's first ECO set
  # the cell back to its routed master after the last call, and its setup
  # went from +0.1 to -50.0 ps.
  proc lunette_keep_outlines {before} {
    set kept 0
    foreach inst [[lunette_block] getInsts] {
      set name [$inst getName]
      if { ![dict exists $before $name] } {
        error "the ECO added $name, which would need routing"
      }
      set old [[ord::get_db] findMaster [dict get $before $name]]
      set new [$inst getMaster]
      if { $old eq $new } {
        continue
      }
      if { [$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight] } {
        continue
      }
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$old getName] _ASAP7_75t_SL]]
      if { $twin eq "NULL" || [$twin getWidth] != [$old getWidth] || [$twin getHeight] != [$old getHeight] } {
        set twin $old
      }
      puts "ECO: $name was resized from [$old getName] to [$new getName]; put on [$twin getName]"
      $inst swapMaster $twin
      incr kept
    }
    return $kept
  }
  set last_wns [sta::worst_slack -max]
  set set_back 0
  for { set call 1 } { $call <= 5 } { incr call } {
    repair_timing -setup -setup_margin 0 -sequence vt_swap -max_iterations 200 -verbose
    incr set_back [lunette_keep_outlines $before]
    set wns [sta::worst_slack -max]
    puts [format "ECO: threshold swap call %d: setup WNS %.1f ps" $call $wns]
    if { $wns >= 0 || $wns <= $last_wns } {
      break
    }
    set last_wns $wns
  }

  # Repair hold by threshold voltage
  # Routed hold at FF missed by a few picoseconds on a few endpoints in runs
  # 21 and 22 (-3.5 and -2.3 ps), and the setup swaps above make cells
  # faster. A cell on a missed hold path that has setup slack to spare is
  # put back on its LVT twin, which adds delay at every corner on the same
  # outline. The swaps of a round are undone, and the repair stops, if setup
  # got worse.
  set hold_setup_guard 25.0
  set hold_swapped 0
  for { set round 1 } { $round <= 10 } { incr round } {
    if { [sta::worst_slack -corner fast -min] >= 0 } {
      break
    }
    set setup_before [sta::worst_slack -max]
    # A slack query or a swap starts a new search, which frees the path
    # ends (the second path end then crashed the trial in Path::minMax), so
    # the output pins on the paths are collected first.
    set outputs [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output" } {
          dict set outputs [get_full_name $pin] 1
        }
      }
    }
    set round_swaps {}
    foreach name [dict keys $outputs] {
      set pin [get_pins $name]
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      set slower [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]
      if { $slower ne $master && [get_property $pin slack_max] > $hold_setup_guard
           && ![dict exists $round_swaps [get_full_name $inst]] } {
        dict set round_swaps [get_full_name $inst] $master
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
      }
    }
    if { [dict size $round_swaps] == 0 } {
      puts "ECO: hold round $round: no SLVT cell with setup to spare on a missed path"
      break
    }
    if { [sta::worst_slack -max] < min($setup_before, 0.0) } {
      dict for {name master} $round_swaps {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      puts "ECO: hold round $round: [dict size $round_swaps] swaps undone, they cost setup"
      break
    }
    incr hold_swapped [dict size $round_swaps]
    puts [format "ECO: hold round %d: %d cells put on LVT, hold WNS at FF %.1f ps" $round \
      [dict size $round_swaps] [sta::worst_slack -corner fast -min]]
  }

  set swaps {}
  foreach inst [[lunette_block] getInsts] {
    set name [$inst getName]
    set old [[ord::get_db] findMaster [dict get $before $name]]
    set new [$inst getMaster]
    if { $old ne $new } {
      if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
        error "the ECO resized $name from [$old getName] to [$new getName]"
      }
      lappend swaps [list $name [$old getName] [$new getName]]
    }
  }
  if { [llength [[lunette_block] getInsts]] != [dict size $before] } {
    error "the ECO removed cells"
  }
  set channel [open $eco_results/vt_swaps.tsv w]
  puts $channel "instance\tfrom\tto"
  foreach swap $swaps {
    puts $channel [join $swap "\t"]
  }
  close $channel
  puts "ECO: [llength $swaps] cells to swap to another threshold, in $eco_results/vt_swaps.tsv;\
    $set_back resized cells kept on their outline, $hold_swapped put on LVT for hold"
  lunette_slacks "After the swaps (routed parasitics)"
} else {
  set channel [open $eco_results/vt_swaps.tsv w]
  puts $channel "instance\tfrom\tto"
  close $channel
}
