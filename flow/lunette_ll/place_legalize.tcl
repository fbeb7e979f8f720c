# Lunette-LL density caps off before legalization

source $::env(LUNETTE_FLOW)/lunette_ll/setup.tcl

# Drop the partial blockages
# They only guide global placement. The detailed placer reads them as hard
# blockages and then finds no room for the cells and taps beneath them.
set dropped 0
foreach blockage [[lunette_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100.0 } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Density caps dropped: $dropped"
