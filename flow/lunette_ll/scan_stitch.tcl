# Lunette-LL scan stitch

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl
# The reset synchronizers go beside their pins before the chains are stitched
source $::env(LUNETTE_FLOW)/lunette_ll/place_sync.tcl

# Clock port behind a clock net, through clock gates, buffers and inverters
proc lunette_clock_root {net} {
  if { [info exists ::lunette_roots($net)] } {
    return $::lunette_roots($net)
  }
  set root ""
  foreach term [$net getBTerms] {
    set root [$term getName]
  }
  set driver [lunette_driver $net]
  if { $root eq "" && $driver ne "NULL" } {
    set inst [$driver getInst]
    set inputs [lunette_inputs $inst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set root [lunette_clock_root [[$inst findITerm CLK] getNet]]
    } elseif { [llength $inputs] == 1 } {
      set root [lunette_clock_root [[lindex $inputs 0] getNet]]
    }
  }
  set ::lunette_roots($net) $root
  return $root
}

# Flops within three gates of a net, looking back or forward, and looking
# back also the ports
proc lunette_near_flops {net direction} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if { $direction eq "back" } {
        foreach port [$net getBTerms] {
          lappend found "port:[$port getName]"
        }
      }
      foreach term [$net getITerms] {
        set wanted [expr { $direction eq "back" ? [$term isOutputSignal] : [$term isInputSignal] }]
        if { !$wanted } { continue }
        set inst [$term getInst]
        if { [[$inst getMaster] isSequential] } {
          if { $direction eq "back" || [[$term getMTerm] getName] eq "D" } {
            lappend found $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr { $direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal] }]
          if { $onward && [$other getNet] ne "NULL" } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

set block [lunette_block]

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set root [lunette_clock_root [[$inst findITerm CLK] getNet]]
  if { $root eq "" } {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root $inst
  set domain($inst) $root
}

# Find each synchronizer's first and second stage
# A first stage takes D from a flop of the other domain or from an
# asynchronous input, and feeds exactly one
# flop of its own, the second stage. The chain passes from a first stage
# straight into its second, so that the first stage feeds nothing else.
array set second_of {}
foreach inst [array names domain] {
  set foreign 0
  foreach source [lunette_near_flops [[$inst findITerm D] getNet] back] {
    if { [string range $source 5 end] in $::env(LUNETTE_ASYNC_INPUTS) } {
      set foreign 1
    } elseif { [info exists domain($source)] && $domain($source) ne $domain($inst) } {
      set foreign 1
    }
  }
  if { !$foreign } { continue }
  set loads [lunette_near_flops [[$inst findITerm QN] getNet] forward]
  set second [lindex $loads 0]
  if { [llength $loads] == 1 && $second ne $inst && [info exists domain($second)] && $domain($second) eq $domain($inst) && ![info exists claimed($second)] } {
    set second_of($inst) $second
    set claimed($second) 1
  }
}
array set is_second {}
foreach first [array names second_of] {
  set is_second($second_of($first)) 1
}

# Order each domain in serpentine bands of 20 rows
set band [expr { 20 * $::lunette_row }]
foreach root [dict keys $domains] {
  set keyed {}
  foreach inst [dict get $domains $root] {
    if { [info exists is_second($inst)] } { continue }
    lassign [$inst getLocation] x y
    set row [expr { int([lunette_um $y] / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    while { [info exists second_of($inst)] } {
      set inst $second_of($inst)
      lappend order $inst
    }
  }
  if { [llength $order] != [llength [dict get $domains $root]] } {
    error "scan order on $root holds [llength $order] of [llength [dict get $domains $root]] flops"
  }
  dict set orders $root $order
}

# Share the chains between the domains by flop count
set scan_in [lunette_bus scan_in]
set scan_out [lunette_bus scan_out]
set total [llength [array names domain]]
set roots [lmap entry [lsort -integer -index 0 [lmap root [dict keys $orders] { list [llength [dict get $orders $root]] $root }]] { lindex $entry 1 }]
set left [llength $scan_in]
set shares {}
foreach root [lrange $roots 0 end-1] {
  set share [expr { max(1, round([llength $scan_in] * [llength [dict get $orders $root]] / double($total))) }]
  dict set shares $root $share
  incr left -$share
}
dict set shares [lindex $roots end] $left

# Cut each order into chains of equal length
# The larger domain takes the first scan ports, so that the fab_clk chain
# ends up on the last port, as the constraints expect. A cut never falls
# between a synchronizer's two stages.
set chains {}
foreach root [lreverse $roots] {
  set order [dict get $orders $root]
  set count [dict get $shares $root]
  set start 0
  for {set index 1} {$index <= $count} {incr index} {
    set end [expr { round($index * [llength $order] / double($count)) }]
    while { $end < [llength $order] && [info exists second_of([lindex $order [expr { $end - 1 }]])] } {
      incr end
    }
    lappend chains [list $root [lrange $order $start [expr { $end - 1 }]]]
    set start $end
  }
}

# Net that a port drives, past its input buffer
proc lunette_port_net {name} {
  set net [[[lunette_block] findBTerm $name] getNet]
  set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach term [[[lindex $loads 0] getInst] getITerms] {
      if { [$term isOutputSignal] } { return [$term getNet] }
    }
  }
  return $net
}

# Put every scan flop's SE on scan_en
set scan_en [lunette_port_net scan_en]
foreach inst [array names domain] {
  [$inst findITerm SE] connect $scan_en
}

# Stitch the chains
# SDFH has only QN, so every stage inverts the shifted data.
set tie_nets {}
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tclock\tlength\tfirst\tlast"
foreach chain $chains in_port $scan_in out_port $scan_out {
  lassign $chain root flops
  set previous [lunette_port_net $in_port]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] eq "NULL" } {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }
  set out_term [$block findBTerm $out_port]
  set out_net [$out_term getNet]
  set driver [lunette_driver $out_net]
  if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set sink [lindex [lunette_inputs [$driver getInst]] 0]
    lappend tie_nets [$sink getNet]
    $sink disconnect
    $sink connect $previous
  } else {
    lappend tie_nets $out_net
    $out_term disconnect
    $out_term connect $previous
  }
  puts $listing "$in_port\t$root\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
}
close $listing

# Remove tie cells that drove the scan outputs and now drive nothing
foreach net [lsort -unique $tie_nets] {
  if { [llength [$net getBTerms]] } { continue }
  set driver [lunette_driver $net]
  if { [llength [$net getITerms]] == 1 && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

foreach root [dict keys $orders] {
  set lengths [lmap chain $chains { expr { [lindex $chain 0] eq $root ? [llength [lindex $chain 1]] : [continue] } }]
  puts "Scan chains on $root: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
puts "Synchronizer pairs kept together: [array size second_of]"

# Buffer the scan inputs
# The flow buffers the ports before this step, when the scan inputs drive
# nothing yet, so each gets its input buffer here, at its pin. The buffer
# is made in the database, as the chains are, and legalized with the rest.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach port_name $scan_in {
  set bterm [[lunette_block] findBTerm $port_name]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  regexp {\[([0-9]+)\]$} $port_name -> bit
  set buffer [odb::dbInst_create [lunette_block] $buffer_master scan_in_buf_$bit]
  set net [odb::dbNet_create [lunette_block] scan_in_net_$bit]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [[[lunette_block] getCoreArea] xMin]),
                    [[[lunette_block] getCoreArea] xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [[[lunette_block] getCoreArea] yMin]),
                    [[[lunette_block] getCoreArea] yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr buffered
}
puts "Scan inputs buffered: $buffered"

# Check the stitched design
lunette_check_constrained
global_connect
lunette_check_supplies
