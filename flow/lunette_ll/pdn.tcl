# Lunette-LL power grid

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align the M8 and M9 meshes with the bump array
# M9 (vertical) and M8 (horizontal) alternate VDD and VSS straps of 2.0 um,
# the layers' widest, 1.0 um apart, the spacing that wide straps need, so
# that each rail has a strap every 6.0 um. Two or three straps of each rail
# pass under every 16 um pad. The offsets below were meant to centre a VDD
# strap under the first bump column and row, and place it one strap width
# east and north of them. M8 and M9 carry supply only, so the mesh covers
# two thirds of each.
lassign [lunette_core] core_x0 core_y0 core_x1 core_y1
set bumps [lunette_bumps]
set first_x [tcl::mathfunc::min {*}[lmap bump $bumps { lindex $bump 1 }]]
set first_y [tcl::mathfunc::min {*}[lmap bump $bumps { lindex $bump 2 }]]
set strap $::lunette_mesh_strap
set mesh_pitch $::lunette_mesh_pitch
set gap [expr { $mesh_pitch / 2.0 - $strap }]
set m9_offset [expr { fmod($first_x - $core_x0 - $strap / 2.0 + 100 * $mesh_pitch, $mesh_pitch) }]
set m8_offset [expr { fmod($first_y - $core_y0 - $strap / 2.0 + 100 * $mesh_pitch, $mesh_pitch) }]

# Core grid
# M5 and M6 keep the platform's 5.4 um pitch: at 10.8 um the M2-to-M5 via
# stacks were half as many, but the drop at the pool row rose by 2.3 mV.
# M6 straps are 0.416 um wide. The M5 straps sit where the 90 nm M3 pads of
# their via stacks are centred on M3 tracks: at an offset of 0.3 um and a
# spacing of 0.072 um the pads left the next track 3 nm (VDD) and 15 nm (VSS)
# of the 18 nm spacing, under 1,265 of run 17's 1,734 M3 spacing markers.
# The M5 track 21 nm beside each strap is then too close to use.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.078 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 lands the vias from M8 to M6: the widest M7 strap, under every M9
# strap. At every second M9 strap the drop rose by 1.4 mV.
set m7_strap 0.544
set m7_pitch $mesh_pitch
set m7_offset [expr { fmod($m9_offset + ($strap - $m7_strap) / 2.0, $m7_pitch) }]
set m7_gap [expr { $mesh_pitch / 2.0 - $m7_strap }]
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $gap -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $gap -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays break V6 and V8 spacing, so their pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross the M4 supply pins of every macro. Each pool macro draws
# about 9.4 mW on 280 um2, some 80 times the logic's density, so M6 and M7
# straps at 2.7 um over each macro carry its current from M8 down: without
# them the drop at the pool row was 4.8 mV higher.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
