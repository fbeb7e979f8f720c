# Lunette-LL floorplan geometry

# Main sizes in um, derived in the physical design notes
set ::lunette_margin 2.16
set ::lunette_channel 5.4
set ::lunette_lane_band 18.9
set ::lunette_lane_density 0.5
set ::lunette_bump_pitch 50.0
set ::lunette_pad 16.0
set ::lunette_mesh_strap 2.0
set ::lunette_mesh_pitch 6.0
# The die is fixed at RTL freeze (2:1, 54% starting utilization of the
# frozen netlist); later netlists are placed in it, not re-sized.
set ::lunette_die_width 289.44
set ::lunette_die_height 144.72
set ::lunette_row 0.27
set ::lunette_site 0.054

proc lunette_block {} {
  return [ord::get_db_block]
}

proc lunette_um {dbu} {
  return [expr { double($dbu) / [[lunette_block] getDbUnitsPerMicron] }]
}

proc lunette_dbu {um} {
  return [expr { round($um * [[lunette_block] getDbUnitsPerMicron]) }]
}

proc lunette_snap {value step} {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# Ports of a bus in bit order, or one scalar
proc lunette_bus {name} {
  set found {}
  foreach term [[lunette_block] getBTerms] {
    set term_name [$term getName]
    if { $term_name eq $name } {
      lappend found [list -1 $term_name]
    } elseif { [string first "$name\[" $term_name] == 0 && [regexp {\[([0-9]+)\]$} $term_name -> bit] } {
      lappend found [list $bit $term_name]
    }
  }
  if { ![llength $found] } {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Driver and inputs of a net or an instance
proc lunette_driver {net} {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

proc lunette_inputs {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      lappend inputs $term
    }
  }
  return $inputs
}

# Macros of one master, in name order
proc lunette_macros {master} {
  set found {}
  foreach inst [[lunette_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc lunette_master_size {master} {
  set found [[ord::get_db] findMaster $master]
  if { $found eq "NULL" } {
    error "master $master is not loaded"
  }
  return [list [lunette_um [$found getWidth]] [lunette_um [$found getHeight]]]
}

proc lunette_core {} {
  set box [[lunette_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lunette_um $value }]
}

proc lunette_die {} {
  set box [[lunette_block] getDieArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lunette_um $value }]
}

# Plan of the bands, macro rows and receive/transmit split
proc lunette_plan {} {
  lassign [lunette_core] x0 y0 x1 y1
  lassign [lunette_master_size fakeram_256x64] retry_w retry_h
  lassign [lunette_master_size fakeregfile_128x64] pool_w pool_h
  set channel $::lunette_channel

  # Retry row against the east edge: one lone macro, then two mirrored pairs
  set retry_span [expr { 5 * $retry_w + 3 * $channel }]
  set split [lunette_snap [expr { $x1 - $retry_span }] $::lunette_site]
  set middle [expr { ($y0 + $y1) / 2.0 }]
  set retry_y [lunette_snap [expr { $middle - $retry_h / 2.0 }] $::lunette_row]
  set x [expr { $split + $channel }]
  set retry {}
  foreach orient {R0 MY R0 MY R0} {
    lappend retry [list $x $retry_y $orient]
    set x [expr { $x + $retry_w }]
    if { [llength $retry] in {2 4} } {
      set x [expr { $x + $channel }]
    }
  }

  # Pool row centred in the receive part, each macro with its own channel
  set pool_span [expr { 5 * ($pool_w + $channel) }]
  set pool_x [lunette_snap [expr { $x0 + ($split - $x0 - $pool_span) / 2.0 }] $::lunette_site]
  set pool_y [lunette_snap [expr { $middle - $pool_h / 2.0 }] $::lunette_row]
  set pool {}
  for {set index 0} {$index < 5} {incr index} {
    set x [expr { $pool_x + $index * ($pool_w + $channel) + $channel }]
    lappend pool [list $x $pool_y R0]
  }

  return [dict create core [list $x0 $y0 $x1 $y1] split $split middle $middle \
    lane_top [expr { $y0 + $::lunette_lane_band }] retry $retry pool $pool]
}

# Bump centres: a checkerboard at the bump pitch
# Rows are centred on the die, so the middle row runs along the macro rows.
# Columns are set so that a VDD bump and a VSS bump of the middle row stand
# half a pitch either side of the VNA pool row's centre.
proc lunette_bumps {} {
  lassign [lunette_die] x0 y0 x1 y1
  set pitch $::lunette_bump_pitch
  set half_pad [expr { $::lunette_pad / 2.0 }]
  set plan [lunette_plan]
  lassign [lunette_master_size fakeregfile_128x64] pool_w pool_h
  set pool [dict get $plan pool]
  set pool_centre [expr { ([lindex $pool 0 0] + [lindex $pool end 0] + $pool_w) / 2.0 }]
  set anchor [expr { $pool_centre - $pitch / 2.0 }]
  set first_x [expr { $anchor - $pitch * floor(($anchor - $x0 - $half_pad) / $pitch) }]
  set columns [expr { int(floor(($x1 - $half_pad - $first_x) / $pitch)) + 1 }]
  set rows [expr { int(ceil(($y1 - $y0) / $pitch)) }]
  set first_y [expr { ($y0 + $y1) / 2.0 - ($rows - 1) * $pitch / 2.0 }]
  set anchor_column [expr { round(($anchor - $first_x) / $pitch) }]
  set middle_row [expr { ($rows - 1) / 2 }]
  set parity [expr { ($anchor_column + $middle_row) % 2 }]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr { ($column + $row + $parity) % 2 ? "VSS" : "VDD" }]
      lappend bumps [list $net [expr { $first_x + $column * $pitch }] [expr { $first_y + $row * $pitch }]]
    }
  }
  return $bumps
}

# List the bump feed points for sign-off
# Each bump feeds its rail along every M9 strap of its rail that lies wholly
# under its pad, at eight points 2 um apart: each point is a square as wide
# as the strap, so together they cover the 16 um of strap under the pad.
proc lunette_write_sources {file} {
  set block [lunette_block]
  set half_pad [expr { $::lunette_pad / 2.0 }]
  set points {VDD {} VSS {}}
  foreach bump [lunette_bumps] {
    lassign $bump net_name bump_x bump_y
    set found 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } { continue }
        set left [lunette_um [$box xMin]]
        set right [lunette_um [$box xMax]]
        if { $left < $bump_x - $half_pad || $right > $bump_x + $half_pad } { continue }
        set x [expr { ($left + $right) / 2.0 }]
        foreach step {-7 -5 -3 -1 1 3 5 7} {
          set y [expr { $bump_y + $step }]
          if { $y > [lunette_um [$box yMin]] && $y < [lunette_um [$box yMax]] } {
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
      }
    }
    if { !$found } {
      error "no $net_name strap under the bump at $bump_x $bump_y"
    }
  }
  set channel [open $file w]
  foreach net_name {VDD VSS} {
    puts $channel "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  }
  close $channel
  puts "Bump feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS, in $file"
}

# Fail when a supply pin of any instance is left unconnected
proc lunette_check_supplies {} {
  set loose {}
  foreach inst [[lunette_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if { $type ni {POWER GROUND} } { continue }
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if { [llength $loose] } {
    error "[llength $loose] supply pins unconnected, first [lrange $loose 0 4]"
  }
  puts "Supply pins: all connected"
}

# Fail when the grid leaves an instance or a shape unconnected
# Before legal placement only fixed instances (macros, taps) can touch the
# rails, so movable cells sit out the check until then. The platform gives
# M8 and M9 no resistance, which stops the checker, so they get the
# extraction rules' values here.
proc lunette_check_grid {scope} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set lifted {}
  if { $scope eq "fixed" } {
    foreach inst [[lunette_block] getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus UNPLACED
        lappend lifted $inst
      }
    }
  }
  set failed [catch {
    foreach net {VDD VSS} {
      check_power_grid -net $net -dont_require_terminals
    }
  } message]
  foreach inst $lifted {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    error $message
  }
  puts "Power grid: VDD and VSS reach every [expr { $scope eq "fixed" ? "fixed" : "placed" }] instance"
}

# Report the share of each Vt flavour among standard cells
proc lunette_report_vt {} {
  array set count {L 0 SL 0 R 0}
  set total 0
  foreach inst [[lunette_block] getInsts] {
    if { [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] } {
      incr count($flavour)
      incr total
    }
  }
  puts [format "Vt mix: %d cells, LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" $total \
    [expr { 100.0 * $count(L) / $total }] [expr { 100.0 * $count(SL) / $total }] [expr { 100.0 * $count(R) / $total }]]
}

# Fail on an unconstrained endpoint, an unclocked register or a port
# without a delay
proc lunette_check_constrained {} {
  set problems [sta::check_timing_cmd 1 1 0 1 1 0 0]
  foreach problem $problems {
    puts [lindex $problem 0]
    foreach object [lrange $problem 1 10] {
      puts "  $object"
    }
  }
  if { [llength $problems] } {
    error "timing constraints are incomplete"
  }
  puts "Constraints: every endpoint, register and port is constrained"
}
