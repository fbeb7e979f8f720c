# Lunette-LL power grid trial: static drop of a grid design on a placed or
# routed database, with the workload's per-instance power
#
# Reads GRID_DB, optionally replaces its VDD and VSS grid with the one of
# flow/lunette_ll/pdn.tcl (GRID_REBUILD = 1), and solves each rail with the
# layer resistances that sign-off uses for this kit, fed at the bump points
# that the grid script lists. Each instance draws the power that GRID_POWER
# (sign-off's power/instances.tsv) gives it. For each group of layers in
# GRID_GROUPS it solves again with that group's resistance taken near zero:
# the fall of the worst drop is the group's share of it. This is an own
# estimate for designing the grid, not sign-off's figure.

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(GRID_OUT)
file mkdir $out

# Replace the grid
if { $::env(GRID_REBUILD) } {
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  source [expr { [info exists ::env(GRID_PDN)] ? $::env(GRID_PDN) : "$::env(LUNETTE_FLOW)/lunette_ll/pdn.tcl" }]
  pdngen
}
# GRID_SOURCES_TCL may restate lunette_write_sources, to judge an older
# grid with the feed points that it was judged with
if { [info exists ::env(GRID_SOURCES_TCL)] && $::env(GRID_SOURCES_TCL) ne "" } {
  source $::env(GRID_SOURCES_TCL)
}
lunette_write_sources $out/power_sources.toml

# Layer resistances in ohm per square, and per cut for vias
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
proc grid_set_ohms {ohms zero} {
  dict for {layer value} $ohms {
    set layer_obj [[ord::get_db_tech] findLayer $layer]
    if { $layer_obj eq "NULL" } { continue }
    $layer_obj setResistance [expr { $layer in $zero ? $value * 1e-4 : $value }]
  }
}

# Instance power
set channel [open $::env(GRID_POWER) r]
set header [split [gets $channel] \t]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if { $name_column < 0 || $power_column < 0 } {
  error "$::env(GRID_POWER) has no instance and total_w columns"
}
set watts {}
while { [gets $channel line] >= 0 } {
  set fields [split $line \t]
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $channel
# Each SRAM draws its Liberty power plus the specification's access power
# (GRID_MACRO_MW, master and milliwatts), as in sign-off's power figure.
set macro_mw $::env(GRID_MACRO_MW)
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $watts $name] } {
    set power [dict get $watts $name]
    set master [[$inst getMaster] getName]
    if { [dict exists $macro_mw $master] } {
      set power [expr { $power + 1e-3 * [dict get $macro_mw $master] }]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr { $total + $power }]
    incr matched
  }
}
puts [format "grid-trial: %d of %d listed instances found, %.4f W" $matched [dict size $watts] $total]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed points: squares as wide as the strap under each point
set sources {}
set channel [open $out/power_sources.toml r]
while { [gets $channel line] >= 0 } {
  if { [regexp {^sources\.(\S+) = (.*)$} $line -> net_name list] } {
    dict set sources $net_name [regexp -all -inline {\[\"M9\", ([0-9.]+), ([0-9.]+)\]} $list]
  }
}
close $channel
foreach name $::env(GRID_NETS) {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } { set port [odb::dbBTerm_create $net grid_source_$name] }
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]
  foreach {all x y} [dict get $sources $name] {
    set px [lunette_dbu $x]
    set py [lunette_dbu $y]
    set half 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } { continue }
        if { $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax] } {
          set half [expr { min([$box getDX], [$box getDY]) / 2 }]
        }
      }
    }
    if { !$half } { error "$name feed point $x $y lies on no M9 strap" }
    odb::dbBox_create $pin $m9 [expr { $px - $half }] [expr { $py - $half }] [expr { $px + $half }] [expr { $py + $half }]
  }
  $pin setPlacementStatus FIRM
  puts "grid-trial: [expr { [llength [dict get $sources $name]] / 3 }] feed points on $name"
}

# Solve, whole and with each group near zero
proc grid_worst {file supply} {
  set channel [open $file r]
  gets $channel
  set worst 0.0
  set where ""
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    set drop [expr { abs([lindex $fields 5] - $supply) }]
    if { $drop > $worst } {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $channel
  return [list $worst $where]
}
set result [open $out/grid_trial.tsv w]
puts $result "net\tgroup_near_zero\tworst_drop_mv\tworst_pct\tat"
foreach name $::env(GRID_NETS) {
  set supply [expr { $name eq "VDD" ? 0.7 : 0.0 }]
  foreach group [concat [list none] $::env(GRID_GROUPS)] {
    set zero [expr { $group eq "none" ? {} : [split $group +] }]
    grid_set_ohms $ohms $zero
    set file $out/${name}_$group.csv
    analyze_power_grid -net $name -voltage_file $file
    lassign [grid_worst $file $supply] worst where
    puts $result [format "%s\t%s\t%.2f\t%.3f\t%s" $name $group [expr { 1e3 * $worst }] [expr { 100.0 * $worst / 0.7 }] $where]
    flush $result
    puts [format "grid-trial: %s with %s near zero: worst drop %.2f mV (%.3f%%) at %s" $name $group [expr { 1e3 * $worst }] [expr { 100.0 * $worst / 0.7 }] $where]
  }
}
close $result
