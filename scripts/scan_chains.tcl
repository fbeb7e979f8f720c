# Lunette-LL scan chain trace

# Read the database
set db_file $::env(SCAN_DB)
set work $::env(SCAN_WORK)
puts "scan-shift: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

proc scan_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|CKBUF)} $master]
}

proc scan_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

proc scan_output {inst} {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getNet]
    }
  }
  return NULL
}

# Next scan flop or the scan output behind a net, past buffers and inverters
# The result is a list of hops, each {kind object inversions}. Functional
# loads on the way are left behind.
proc scan_next {net out_port} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if { [$port getName] eq $out_port } {
        lappend found [list port $port $inversions]
      }
    }
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$term getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst $inversions]
      } elseif { [scan_buffer $master] || [scan_inverter $master] } {
        set onward [scan_output $inst]
        if { $onward ne "NULL" } {
          lappend pending [list $onward [expr { $inversions + [scan_inverter $master] }]]
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through the tree and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_buffer $master] || [scan_inverter $master] } {
      set inputs {}
      foreach term [$inst getITerms] {
        if { [$term isInputSignal] } {
          lappend inputs $term
        }
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Find the scan ports
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  error "no scan_in ports in $db_file"
}
puts "scan-shift: $chain_count scan inputs"

# Trace every chain from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chains {}
set broken 0
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set out_port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  set first ""
  set last ""
  set fault ""
  while { $fault eq "" } {
    if { $net eq "NULL" } {
      set fault "open net after [expr { $last eq "" ? "scan_in\[$index\]" : $last }]"
      break
    }
    set hops [scan_next $net $out_port]
    if { [llength $hops] != 1 } {
      set fault "[llength $hops] scan loads after [expr { $last eq "" ? "scan_in\[$index\]" : $last }]"
      break
    }
    lassign [lindex $hops 0] kind object stages
    incr inversions $stages
    if { $kind eq "port" } {
      break
    }
    incr length
    incr inversions
    if { $length > $scan_flops } {
      set fault "loop through [$object getName]"
      break
    }
    set last [$object getName]
    if { $first eq "" } {
      set first $last
    }
    set clock_net [[$object findITerm CLK] getNet]
    set root [expr { $clock_net eq "NULL" ? "" : [scan_clock_root $clock_net] }]
    if { $root eq "" } {
      set fault "no clock port behind $last"
      break
    }
    if { $root ni $clocks } {
      lappend clocks $root
    }
    set net [[$object findITerm QN] getNet]
  }
  if { $fault ne "" } {
    puts "scan-shift: chain $index is broken: $fault"
    incr broken
    continue
  }
  if { [llength $clocks] != 1 } {
    puts "scan-shift: chain $index mixes clocks: $clocks"
    incr broken
    continue
  }
  incr chained $length
  lappend chains [list $index [lindex $clocks 0] $length [expr { $inversions % 2 }] $first $last]
}
puts "scan-shift: $chained of $scan_flops scan flops on [llength $chains] whole chains"
if { $broken } {
  error "$broken chains are broken"
}
if { $chained != $scan_flops } {
  error "[expr { $scan_flops - $chained }] scan flops are on no chain"
}

# Write the chain table and the testbench parameters
set table [open $work/chains.tsv w]
puts $table "chain\tclock\tlength\tinverting\tfirst\tlast"
foreach chain $chains {
  puts $table [join $chain "\t"]
}
close $table
set header [open $work/scan_chains.svh w]
puts $header "// Generated by scripts/scan_chains.tcl from $db_file"
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam logic \[CHAINS*16-1:0\] LENGTHS = {[join [lreverse [lmap chain $chains { format "16'd%d" [lindex $chain 2] }]] {, }]};"
puts $header "localparam logic \[CHAINS-1:0\] INVERTING = {[join [lreverse [lmap chain $chains { format "1'b%d" [lindex $chain 3] }]] {, }]};"
puts $header "localparam logic \[CHAINS-1:0\] ON_FAB_CLK = {[join [lreverse [lmap chain $chains { format "1'b%d" [expr { [lindex $chain 1] eq "fab_clk" }] }]] {, }]};"
puts $header "localparam int LONGEST = [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 2 }]];"
close $header

# Stub the cells that have no signal pins, and model every clock gate on the
# project's ICGx2 model, because Liberty gives their latch no function.
set extra [open $work/cells_extra.v w]
puts $extra "// Generated by scripts/scan_chains.tcl from $db_file"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if { [$master isBlock] } {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    puts $extra "module $name ();\nendmodule\n"
  } elseif { [string match ICG* $name] && $name ne "ICGx2_ASAP7_75t_L" } {
    puts $extra "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $extra "  ICGx2_ASAP7_75t_L model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    puts $extra "endmodule\n"
  }
}
close $extra

# Write the netlist
write_verilog $work/lunette_ll.v
puts "scan-shift: netlist written to $work/lunette_ll.v"
