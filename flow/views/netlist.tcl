# Final netlists

source [file join [file dirname [info script]] setup.tcl]
views_read_db

# Find the physical-only masters
# Taps, fillers and decaps carry no logic, so the netlist for simulation and
# equivalence leaves them out. The LVS netlist keeps them with the supplies.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*)$} [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr left_out
  }
}
puts "Netlist: $left_out physical-only instances of [llength $physical] masters left out"

# Write both netlists
set netlist [views_output VIEWS_NETLIST]
write_verilog -remove_cells $physical $netlist
puts "Netlist: wrote $netlist"
set lvs_netlist [views_output VIEWS_LVS_NETLIST]
write_verilog -include_pwr_gnd $lvs_netlist
puts "Netlist: wrote $lvs_netlist with supplies and physical-only cells"
