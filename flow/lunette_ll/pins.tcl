# Lunette-LL pin placement

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

set plan [lunette_plan]
lassign [lunette_die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set split [dict get $plan split]
set ::lunette_pin_depth 0.384

# Spread ports evenly over one stretch of an edge, on the layer's tracks
proc lunette_spread {ports edge from to} {
  set count [llength $ports]
  set step [expr { ($to - $from) / $count }]
  lassign [lunette_die] die_x0 die_y0 die_x1 die_y1
  set index 0
  foreach port $ports {
    set along [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      south { set layer M5; set location [list [lunette_track $along 0.012 0.048] $die_y0] }
      north { set layer M5; set location [list [lunette_track $along 0.012 0.048] $die_y1] }
      east { set layer M4; set location [list $die_x1 [lunette_track $along 0.012 0.048]] }
    }
    if { $edge eq "east" } {
      set size [list $::lunette_pin_depth 0.024]
    } else {
      set size [list 0.024 $::lunette_pin_depth]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc lunette_track {value offset pitch} {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

# South edge: clock and reset at the corner, then the PHY lanes
# Receive lanes take the west half and transmit lanes the east half, so that
# each lane map spans half the edge.
set centre [expr { ($die_x0 + $die_x1) / 2.0 }]
lunette_spread [concat [lunette_bus link_clk] [lunette_bus link_rst_n]] south $core_x0 [expr { $core_x0 + 1.0 }]
lunette_spread [concat [lunette_bus phy_rx_data] [lunette_bus phy_rx_valid]] south [expr { $core_x0 + 2.0 }] [expr { $centre - 1.0 }]
lunette_spread [concat [lunette_bus phy_tx_data] [lunette_bus phy_tx_valid]] south [expr { $centre + 1.0 }] [expr { $core_x1 - 1.0 }]

# North edge: protocol receive over the receive part, transmit over the rest
set pl_rx [concat [lunette_bus pl_rx_valid] [lunette_bus pl_rx_ready] [lunette_bus pl_rx_flit]]
set pl_tx [concat [lunette_bus pl_tx_valid] [lunette_bus pl_tx_ready] [lunette_bus pl_tx_credit] [lunette_bus pl_tx_flit]]
lunette_spread $pl_rx north [expr { $core_x0 + 1.0 }] [expr { $split - 1.0 }]
lunette_spread $pl_tx north [expr { $split + 1.0 }] [expr { $core_x1 - 1.0 }]

# East edge: fabric and AHB-Lite above the macro row, scan below it
set retry_top [expr { [lindex [dict get $plan retry] 0 1] + [lindex [lunette_master_size fakeram_256x64] 1] }]
set retry_bottom [lindex [dict get $plan retry] 0 1]
set fabric {}
foreach name {fab_clk fab_rst_n fab_irq ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp} {
  lappend fabric {*}[lunette_bus $name]
}
lunette_spread [lreverse $fabric] east [expr { $retry_top + 2.0 }] [expr { $core_y1 - 1.0 }]
set scan [concat [lunette_bus scan_en] [lunette_bus scan_mode] [lunette_bus scan_in] [lunette_bus scan_out]]
lunette_spread [lreverse $scan] east [expr { $core_y0 + $::lunette_lane_band }] [expr { $retry_bottom - 2.0 }]

# Check every port has a place
set loose {}
foreach term [[lunette_block] getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } { continue }
  if { [$term getFirstPinPlacementStatus] eq "NONE" } {
    lappend loose [$term getName]
  }
}
if { [llength $loose] } {
  error "ports without a place: [lrange $loose 0 9]"
}
