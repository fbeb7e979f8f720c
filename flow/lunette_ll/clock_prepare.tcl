# Lunette-LL clock tree preparation

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Estimate clock wires on M5
# The trunk and upper levels route on M5 to M7. The platform's default
# clock wire (51 ohm/um) would make the builder insert too many buffers.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The builder would put the ten SRAMs on a macro tree of their own and clock
# them well ahead of the registers that they talk to. They go back onto the
# nearest register leaf once the tree is built.
set ::lunette_sram_clocks {}
foreach master {fakeregfile_128x64 fakeram_256x64} {
  foreach inst [lunette_macros $master] {
    foreach term [$inst getITerms] {
      if { [[$term getMTerm] getName] ni {clk rclk wclk} } {
        continue
      }
      set net [$term getNet]
      if { $net eq "NULL" } {
        error "[$inst getName] has an open clock pin"
      }
      lappend ::lunette_sram_clocks [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
      $term disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $::lunette_sram_clocks]"
if { [llength $::lunette_sram_clocks] != 15 } {
  error "expected 15 SRAM clock pins (5 x rclk, wclk and 5 x clk)"
}
