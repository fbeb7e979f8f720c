# Read the hand-off views back as an integrator would
#
# VIEWS_SIDE = abstract: the technology and cell LEFs, the SRAM LEFs and the
# block's abstract, with a top that instantiates the block (VIEWS_WRAPPER);
# every port of the abstract must be joined to the top, and the block's
# netlist must link against the cell and SRAM LEFs.
# VIEWS_SIDE = block: the final netlist with its SPEF and Liberty.
# VIEWS_SIDE = model: the timing model under the same top.
# The last two are read by OpenSTA alone. In both, every port's worst setup and hold slack in the mode's
# model SDC is written to VIEWS_SLACKS, for scripts/views_check.py to compare.

source [file join [file dirname [info script]] setup.tcl]
set side $::env(VIEWS_SIDE)

proc readback_slacks {file} {
  set channel [open $file w]
  puts $channel "port\tdirection\tsetup_ps\thold_ps"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in {link_clk fab_clk} } { continue }
    set direction [get_property $port direction]
    set side_flag [expr { $direction eq "input" ? "-from" : "-to" }]
    set setup INF
    set hold INF
    set paths [find_timing_paths $side_flag $port -path_delay max]
    if { [llength $paths] } { set setup [get_property [lindex $paths 0] slack] }
    set paths [find_timing_paths $side_flag $port -path_delay min]
    if { [llength $paths] } { set hold [get_property [lindex $paths 0] slack] }
    puts $channel [format "%s\t%s\t%s\t%s" $name $direction $setup $hold]
  }
  close $channel
  puts "Read-back: slacks of [llength [get_ports *]] ports in $file"
}

if { $side eq "abstract" } {
  foreach lef [views_input VIEWS_LEFS] {
    read_lef $lef
  }
  read_lef [views_input VIEWS_LEF]
  read_verilog [views_input VIEWS_WRAPPER]
  link_design lunette_ll_top
  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  if { $inst eq "NULL" } {
    error "the top has no instance of the block"
  }
  set open {}
  set joined 0
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type in {POWER GROUND} } { continue }
    if { [$term getNet] eq "NULL" || [llength [[$term getNet] getBTerms]] != 1 } {
      lappend open [[$term getMTerm] getName]
    } else {
      incr joined
    }
  }
  set ports [llength [$block getBTerms]]
  puts "Read-back: abstract [[$inst getMaster] getName], [[$inst getMaster] getWidth] x [[$inst getMaster] getHeight] dbu, $joined pins joined to $ports top ports"
  if { [llength $open] || $joined != $ports } {
    error "[llength $open] abstract pins are not joined to a top port, first [lrange $open 0 4]"
  }
  # The netlist against the cells' and SRAMs' LEF
  read_verilog [views_input VIEWS_NETLIST]
  link_design lunette_ll
  set cells [llength [[ord::get_db_block] getInsts]]
  puts "Read-back: netlist linked, $cells instances"
  puts "Read-back: PASS abstract and netlist"
} elseif { $side eq "block" } {
  views_read_libs
  read_verilog [views_input VIEWS_NETLIST]
  link_design lunette_ll
  read_spef [views_input VIEWS_SPEF]
  read_sdc [views_input VIEWS_MODEL_SDC]
  # The models carry nominal delays; the top applies its own derates.
  unset_timing_derate
  readback_slacks [views_output VIEWS_SLACKS]

  # Restate the port budgets against the clock port
  # The budgets count from the clock's arrival at a register inside the
  # block (-reference_pin), which a model does not have. Each is restated
  # against the clock at its port, plus that register's arrival in the
  # block at this corner, late for -max and early for -min.
  set channel [open [views_input VIEWS_MODEL_SDC] r]
  set text [read $channel]
  close $channel
  set restated 0
  set out {}
  foreach line [split $text "\n"] {
    if { [regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value middle pin rest] } {
      # OpenSTA takes the reference pin's late arrival for an output's
      # budget in both checks, and for an input's the arrival of the
      # check's own kind (run 15's views: with the early arrival for an
      # output's -min, 1,508 output hold slacks of the models read 11 to
      # 18 ps better than the block's, by the pin's late minus early
      # arrival).
      set late [expr { $command eq "set_output_delay" || [string match {* -max *} " $middle "] }]
      set arrival [get_property [get_pins $pin] [expr { $late ? "arrival_max_rise" : "arrival_min_rise" }]]
      if { ![string is double -strict $arrival] } {
        error "no clock arrival at $pin"
      }
      # An input's data comes later by the arrival, and an output's data
      # is wanted later by it, which leaves less of the budget outside.
      set sign [expr { $command eq "set_input_delay" ? 1 : -1 }]
      set line [format "%s %.4f %s %s" $command [expr { $value + $sign * $arrival }] $middle $rest]
      incr restated
    }
    append out $line "\n"
  }
  set channel [open [views_output VIEWS_PORT_SDC] w]
  puts -nonewline $channel $out
  close $channel
  puts "Read-back: $restated port budgets restated against the clock ports in $::env(VIEWS_PORT_SDC)"
} elseif { $side eq "model" } {
  read_liberty [views_input VIEWS_LIB]
  read_verilog [views_input VIEWS_WRAPPER]
  link_design lunette_ll_top
  read_sdc [views_input VIEWS_PORT_SDC]
  unset_timing_derate
  readback_slacks [views_output VIEWS_SLACKS]
} else {
  error "VIEWS_SIDE must be abstract, block or model"
}
