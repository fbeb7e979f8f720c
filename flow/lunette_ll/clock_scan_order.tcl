# Lunette-LL scan order by clock leaf
#
# Placement stitches each chain in serpentine bands before the tree exists,
# so that neighbours in a chain hang on different leaf buffers. On run 14's
# tree (before repair, placement parasitics) 5,225 of the 7,842 hold misses
# at FF were scan inputs, from a shift path of one flop's QN to the next
# flop's SI across up to 164 ps of clock skew. Once the tree is built, each
# chain is therefore ordered again: its flops keep their chain, but those
# on one leaf buffer follow each other, so that only the steps from one
# leaf to the next can see skew. The leaves are visited in the order in
# which the placement's chain first reaches them, which keeps the chain
# within its band. A flop that feeds only the next flop of the old chain at
# its D input, as a synchronizer's first stage feeds its second, stays just
# ahead of it, so that no chain ends on a first stage.

# Flops whose D input lies within three gates after a net
proc lunette_scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if { ![$term isInputSignal] } { continue }
        set inst [$term getInst]
        if { [[$inst getMaster] isSequential] } {
          if { [[$term getMTerm] getName] eq "D" } {
            lappend found $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

# The scan flop reached from a net, through the repeaters that placement's
# repair put on long scan wires: the flop, the net at its SI and the repeaters
proc lunette_scan_follow {net {repeaters {}}} {
  foreach term [$net getITerms] {
    if { [[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]] } {
      return [list [$term getInst] $net $repeaters]
    }
  }
  if { [llength $repeaters] < 50 } {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $repeaters $inst] < 0 } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            set found [lunette_scan_follow [$other getNet] [concat $repeaters [list $inst]]]
            if { [lindex $found 0] ne "" } {
              return $found
            }
          }
        }
      }
    }
  }
  return [list "" $net $repeaters]
}

# The net after a port's input buffer
proc lunette_scan_port_net {name} {
  set net [[[lunette_block] findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]] } {
      foreach output [[$term getInst] getITerms] {
        if { [$output isOutputSignal] } {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# A scan output port moved to a new last flop gets a buffer of its own
# there, on a net named after the port that carries the port alone. The
# net that the port leaves keeps its driver and loads under another name:
# run 15 left it named after the port, so that the written netlist had a
# second driver of scan_out[N] beside the port's assign, which sign-off
# read as fighting drivers and loops, and its equivalence check as 899
# registers and fab_irq that differ.
proc lunette_scan_port_buffer {out_term end_net} {
  set block [lunette_block]
  set port [$out_term getName]
  set old [$out_term getNet]
  $out_term disconnect
  if { $old ne "NULL" && [$old getName] eq $port } {
    set suffix 0
    while { [$block findNet "${port}_logic$suffix"] ne "NULL" } {
      incr suffix
    }
    if { ![$old rename "${port}_logic$suffix"] } {
      error "cannot rename the net that $port leaves"
    }
  }
  if { [$block findNet $port] ne "NULL" } {
    error "a net named $port is left after the port moved"
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if { $master eq "NULL" } {
    error "no BUFx2_ASAP7_75t_L for the scan output buffers"
  }
  set name "scan_out_buffer_[string map {[ _ ] {}} $port]"
  if { [$block findInst $name] ne "NULL" } {
    error "an instance $name exists already"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $port]
  [$buffer findITerm A] connect $end_net
  [$buffer findITerm Y] connect $net
  $out_term connect $net
  # Beside the port, inside the core; the tree stage's legalization places it
  lassign [lunette_core] core_x0 core_y0 core_x1 core_y1
  set box [$out_term getBBox]
  set x [expr { min(max([lunette_um [$box xMin]], $core_x0), $core_x1 - 1.0) }]
  set y [expr { min(max([lunette_um [$box yMin]], $core_y0), $core_y1 - 0.27) }]
  $buffer setLocation [lunette_dbu $x] [lunette_dbu $y]
  $buffer setPlacementStatus PLACED
}

proc lunette_scan_reorder {} {
  set block [lunette_block]
  set scan_in [lunette_bus scan_in]
  set scan_out [lunette_bus scan_out]
  set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $listing "chain\tclock leaf steps before\tafter\tlength\tfirst\tlast"
  set steps_before 0
  set steps_after 0
  set removed 0
  set port_buffers 0
  foreach in_port $scan_in out_port $scan_out {
    # Trace the chain
    # The scan input's path to the first flop and the last flop's path to
    # the scan output keep their repeaters; those between flops are taken
    # out, since the steps change.
    lassign [lunette_scan_follow [lunette_scan_port_net $in_port]] inst start repeaters
    set flops {}
    set middle {}
    while { $inst ne "" } {
      lappend flops $inst
      set end_net [[$inst findITerm QN] getNet]
      lassign [lunette_scan_follow $end_net] inst net repeaters
      if { $inst ne "" } {
        lappend middle {*}$repeaters
      }
      if { [llength $flops] > 100000 } {
        error "scan chain of $in_port does not end"
      }
    }
    # The scan output's sink: walking back from the port, the input of the
    # last buffer whose output net serves the scan output alone, or else
    # the port itself. A buffer whose output also feeds logic stays where
    # it is (run 14 moved such buffers with the chain's end, which gave 157
    # registers and fab_irq other logic).
    set out_term [$block findBTerm $out_port]
    set sink $out_term
    set net [$out_term getNet]
    while { $net ne $end_net } {
      set driver [lunette_driver $net]
      set loads [llength [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]]
      set ports [llength [$net getBTerms]]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || $loads + $ports != 1 } {
        break
      }
      set sink [lindex [lunette_inputs [$driver getInst]] 0]
      set net [$sink getNet]
    }
    if { $sink eq "" || [llength $flops] < 2 } {
      error "scan chain of $in_port does not reach $out_port ([llength $flops] flops)"
    }

    # Units: a flop, or a flop and the next flop that it alone feeds
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set inst [lindex $flops $index]
      set unit [list $inst]
      set next [lindex $flops [expr { $index + 1 }]]
      if { $next ne "" } {
        set loads [lunette_scan_loads [[$inst findITerm QN] getNet]]
        if { [llength $loads] == 1 && [lindex $loads 0] eq $next } {
          lappend unit $next
          incr index
        }
      }
      lappend units $unit
    }

    # Group the units by the leaf net of their first flop, in order of first visit
    set leaves {}
    foreach unit $units {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set order {}
    dict for {leaf members} $leaves {
      foreach unit $members {
        lappend order {*}$unit
      }
    }
    if { [llength $order] != [llength $flops] } {
      error "scan chain of $in_port: new order holds [llength $order] of [llength $flops] flops"
    }

    # Count the steps between leaves, before and after
    foreach name {before after} list [list $flops $order] {
      set count 0
      for {set index 1} {$index < [llength $list]} {incr index} {
        if { [[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list [expr { $index - 1 }]] findITerm CLK] getNet] } {
          incr count
        }
      }
      set steps_$name [expr { [set steps_$name] + $count }]
      set chain_$name $count
    }

    # Stitch the new order
    set previous $start
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if { $sink eq $out_term } {
      lunette_scan_port_buffer $out_term $previous
      incr port_buffers
    } else {
      $sink disconnect
      $sink connect $previous
    }
    # Take out the repeaters that now drive nothing, the last of each step first
    foreach repeater [lreverse $middle] {
      set output [lindex [lmap term [$repeater getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0]
      set net [$output getNet]
      set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
      if { [llength $loads] || [llength [$net getBTerms]] } {
        continue
      }
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
      incr removed
    }
    puts $listing "$in_port\t$chain_before\t$chain_after\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
  }
  close $listing
  # Supply pins of the new buffers
  global_connect
  puts "Scan order by clock leaf: $steps_before steps between leaves before, $steps_after after; $removed repeaters between flops taken out; $port_buffers scan outputs on buffers of their own"
}

# tests/flow/scan_order_test.tcl reads the procedures alone
if { ![info exists ::lunette_scan_order_test] } {
  lunette_scan_reorder
}
