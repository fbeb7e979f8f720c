# Lunette-LL clock tree preparation

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Tree builder settings
# These replace CTS_ARGS of flow/config.mk, which stays as it is until the
# next change of synthesis inputs, since that file's content is an input of
# synthesis and a change to it would lay the whole flow out again. The
# builder sizes its leaf clusters itself, and buffers on the upper levels
# stand at most 60 um apart instead of 120 um. On run 23's tree the root
# buffer of the register tree drove its eight level-3 buffers over wires of
# 40 to 120 um, whose inputs saw 100 to 190 ps of slew at SS, and register
# clock pins spread from 214 to 282 ps at FF. Run 24's trials on run 23's
# placement (runs/24_tree_and_hold_branches.rst): with these settings the
# tree stage left 766 endpoints under setup at SS before repair against
# 4,318, and -27.5 ps at SS and +3.9 ps at FF after it, with 6,737 hold
# buffers, where run 23's settings gave -275.0 ps with 11,239.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL]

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
