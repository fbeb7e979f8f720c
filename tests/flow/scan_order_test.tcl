# Test of flow/lunette_ll/clock_scan_order.tcl on a placed database
#
# The placed design has one clock net for every link_clk flop, so the test
# first hangs the flops on stand-in leaf nets, one for each 40 um square,
# as a tree would. It then orders the chains by leaf and checks that the
# logic is untouched: every net keeps the same loads and ports, SI pins,
# clock pins and the removed repeaters aside, and every chain still runs
# from its scan_in to its scan_out through the same flops. Every scan
# output must end alone on a net driven by one buffer, and no net may carry
# the name of a port that it does not hold.
# usage: openroad -exit tests/flow/scan_order_test.tcl (SCAN_TEST_DB, LUNETTE_FLOW, RESULTS_DIR set)

read_db $::env(SCAN_TEST_DB)
source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl
set ::lunette_scan_order_test 1
source $::env(LUNETTE_FLOW)/lunette_ll/clock_scan_order.tcl
set block [lunette_block]

# Buffers that serve a scan output alone: walking back from each scan_out
# port, every buffer whose output net has no other load than the port or
# the buffer before it. Their inputs move with the chain's end, so their
# pins are left out of the comparison; the chain check below follows them.
proc scan_out_buffers {} {
  set found {}
  foreach out_port [lunette_bus scan_out] {
    set net [[[lunette_block] findBTerm $out_port] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver [lunette_driver $net]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { break }
      set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
      if { [llength $loads] + [llength [$net getBTerms]] != 1 } { break }
      lappend found [[$driver getInst] getName]
      set net [[lindex [lunette_inputs [$driver getInst]] 0] getNet]
    }
  }
  return $found
}

proc logic_connections {} {
  set result [dict create]
  foreach net [[lunette_block] getNets] {
    if { [$net isSpecial] } { continue }
    set pins {}
    foreach term [$net getITerms] {
      set name [[$term getMTerm] getName]
      if { $name in {SI CLK} } { continue }
      lappend pins "[[$term getInst] getName]/$name"
    }
    foreach term [$net getBTerms] {
      if { [string match scan_out* [$term getName]] } { continue }
      lappend pins "port:[$term getName]"
    }
    # keyed by the net's id, which a rename keeps
    dict set result [$net getId] [lsort $pins]
  }
  return $result
}

proc chain_members {} {
  set result {}
  foreach in_port [lunette_bus scan_in] out_port [lunette_bus scan_out] {
    lassign [lunette_scan_follow [lunette_scan_port_net $in_port]] inst start repeaters
    set flops {}
    while { $inst ne "" } {
      lappend flops [$inst getName]
      set end_net [[$inst findITerm QN] getNet]
      lassign [lunette_scan_follow $end_net] inst net repeaters
    }
    # The scan output must hang on the last flop's net, through buffers alone
    set net [[[lunette_block] findBTerm $out_port] getNet]
    for {set depth 0} {$depth < 50 && $net ne $end_net} {incr depth} {
      set driver [lunette_driver $net]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { break }
      set net [[lindex [lunette_inputs [$driver getInst]] 0] getNet]
    }
    if { $net ne $end_net } {
      error "$out_port does not hang on the last flop of its chain"
    }
    lappend result [lsort $flops]
  }
  return $result
}

# Stand-in leaves
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set clock [$inst findITerm CLK]
  if { [[$clock getNet] getName] ne "link_clk" } { continue }
  lassign [$inst getLocation] x y
  set key "leaf_[expr { int([lunette_um $x] / 40) }]_[expr { int([lunette_um $y] / 40) }]"
  if { ![dict exists $leaves $key] } {
    dict set leaves $key [odb::dbNet_create $block $key]
  }
  $clock disconnect
  $clock connect [dict get $leaves $key]
}
puts "scan-order test: [dict size $leaves] stand-in leaves"

set skip [dict create]
foreach name [scan_out_buffers] { dict set skip $name 1 }
set chains_before [chain_members]
set before [logic_connections]
set before_buffers [dict size $skip]
lunette_scan_reorder
foreach name [scan_out_buffers] { dict set skip $name 1 }
puts "scan-order test: [dict size $skip] buffers serve scan outputs alone ($before_buffers before the new order)"
set chains_after [chain_members]
set after [logic_connections]

# A pin counts if its instance is still there and is no scan-output buffer
proc kept_pins {pins skip} {
  set block [lunette_block]
  lmap pin $pins {
    set inst [lindex [split $pin /] 0]
    expr { [string match port:* $pin] || ([$block findInst $inst] ne "NULL" && ![dict exists $skip $inst]) ? $pin : [continue] }
  }
}

# Every scan output must sit alone on its net, with one buffer driving it,
# and no other net may carry a port's name (the written netlist would give
# that name two drivers)
set port_faults 0
foreach out_port [lunette_bus scan_out] {
  set net [[$block findBTerm $out_port] getNet]
  set loads [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
  set driver [lunette_driver $net]
  if { [llength $loads] || [llength [$net getBTerms]] != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    incr port_faults
    if { $port_faults <= 5 } { puts "scan-order test: $out_port shares its net [$net getName] with [llength $loads] loads" }
  }
}
foreach term [$block getBTerms] {
  set named [$block findNet [$term getName]]
  if { $named ne "NULL" && $named ne [$term getNet] } {
    incr port_faults
    if { $port_faults <= 10 } { puts "scan-order test: net [$named getName] is named after a port that it does not carry" }
  }
}

set differ 0
dict for {net pins} $before {
  if { ![dict exists $after $net] } {
    # a removed repeater's net may have held scan loads alone
    if { [llength [kept_pins $pins $skip]] } {
      incr differ
      puts "scan-order test: net $net (id) was removed with logic loads [kept_pins $pins $skip]"
    }
    continue
  }
  set kept [kept_pins [dict get $after $net] $skip]
  set old [kept_pins $pins $skip]
  if { $kept ne $old } {
    incr differ
    if { $differ <= 5 } { puts "scan-order test: net [[odb::dbNet_getNet $block $net] getName]: before $old, after $kept" }
  }
}
if { $chains_before ne $chains_after } {
  puts "scan-order test: FAIL, the chains no longer hold the same flops"
  exit 1
}
if { $port_faults } {
  puts "scan-order test: FAIL, $port_faults scan outputs not alone on a buffered net of their own, or nets named after ports they do not carry"
  exit 1
}
if { $differ } {
  puts "scan-order test: FAIL, $differ nets changed their logic loads"
  exit 1
}
puts "scan-order test: PASS, [llength $chains_after] chains keep their flops and every net keeps its logic loads"
