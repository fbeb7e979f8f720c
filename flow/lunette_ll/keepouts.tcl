# Lunette-LL keep-outs

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

set plan [lunette_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set centre [expr { ($core_x0 + $core_x1) / 2.0 }]
set lane_top [dict get $plan lane_top]

# Cap the density of the lane-map bands
# Each lane map fans every PHY bit out to 20 lane positions along half the
# edge, and needs half the horizontal tracks of its band.
set percent [expr { round(100 * $::lunette_lane_density) }]
create_blockage -region [list $core_x0 $core_y0 $centre $lane_top] -max_density $percent
create_blockage -region [list $centre $core_y0 $core_x1 $lane_top] -max_density $percent

# Cap the transmit lane-map logic above its band
# The AND-OR trees in front of the phy_tx_data registers sit just above the
# band at 20 to 22 pins a um2 against a median of 15. Run 17's router left
# 1,203 markers (8.6%) in x 200 to 230 um, y 20 to 40 um, where global
# routing used 93% of M2 and 87% of M3 at a cell density of only 0.45 to 0.5.
create_blockage -region [list 195 $lane_top 260 40] -max_density 40

# Keep the pin channels open for the SRAM hold buffers
set channel $::lunette_channel
set channels {}
foreach inst [find_macros] {
  set box [$inst getBBox]
  set x0 [lunette_um [$box xMin]]
  set x1 [lunette_um [$box xMax]]
  set y0 [lunette_um [$box yMin]]
  set y1 [lunette_um [$box yMax]]
  if { [$inst getOrient] eq "MY" } {
    set region [list $x1 $y0 [expr { $x1 + $channel }] $y1]
  } else {
    set region [list [expr { $x0 - $channel }] $y0 $x0 $y1]
  }
  dict set channels $region 1
}
foreach region [dict keys $channels] {
  create_blockage -region $region -max_density 30
}
