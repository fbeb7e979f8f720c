# Lunette-LL power grid

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align the M8 and M9 pairs with the bump array
# Each pair is VDD then VSS, 1.6 um wide with 2 um between, and a pair is
# centred under every bump row and column, so that both rails run under
# every pad of the checkerboard.
lassign [lunette_core] core_x0 core_y0 core_x1 core_y1
set bumps [lunette_bumps]
set first_x [tcl::mathfunc::min {*}[lmap bump $bumps { lindex $bump 1 }]]
set first_y [tcl::mathfunc::min {*}[lmap bump $bumps { lindex $bump 2 }]]
set strap 1.6
set gap 2.0
set mesh_pitch [expr { $::lunette_bump_pitch / 4.0 }]
set half_pair [expr { $strap + $gap / 2.0 }]
set m9_offset [expr { fmod($first_x - $core_x0 - $half_pair + 10 * $mesh_pitch, $mesh_pitch) }]
set m8_offset [expr { fmod($first_y - $core_y0 - $half_pair + 10 * $mesh_pitch, $mesh_pitch) }]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries only a narrow strap under each M9 strap, to land the vias from M6.
set m7_strap 0.544
set m7_offset [expr { $m9_offset + ($strap - $m7_strap) / 2.0 }]
set m7_gap [expr { $strap + $gap - $m7_strap }]
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing $m7_gap -pitch $mesh_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $gap -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $gap -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays break V6 and V8 spacing, so their pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross the M4 supply pins of every macro and join the M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# List the bump feed points for sign-off
# Each bump feeds its rail at five points along the M9 strap under its pad.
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
        set x [expr { ([lunette_um [$box xMin]] + [lunette_um [$box xMax]]) / 2.0 }]
        if { abs($x - $bump_x) > $half_pad } { continue }
        foreach step {-6 -3 0 3 6} {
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
