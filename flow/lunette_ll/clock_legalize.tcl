# Lunette-LL legalization of repair cells
#
# The tree stage and the global route's repair legalize the cells that
# their repairs add with the detailed-placement padding, and without it
# where that finds no place for some of them. A padded attempt that fails
# (DPL-0036) has already moved the cells it placed: in run 27's tree stage
# it failed on 210 cells by the protocol-layer transmit pins and left 232
# cells more than 20 um from where they stood (a placement buffer 53.7 um),
# and setup at SS fell from -28.6 ps after the hold repair to -146.7 ps,
# the worst path through two of those buffers (the unpadded pass after it
# moved no cell more than 18.4 um). So the padded attempt's moves are
# undone before the unpadded pass, which then moves only the cells that
# overlap.

proc lunette_legalize {label} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isPlaced] && ![$inst isFixed] } {
      lappend saved $inst [$inst getLocation] [$inst getOrient]
    }
  }
  if { ![catch { detailed_placement } message] } {
    check_placement -verbose
    puts "$label: legalized with padding"
    return
  }
  puts "$label: legalization with padding failed: $message"
  set moved 0
  foreach { inst location orient } $saved {
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr moved
    }
  }
  puts "$label: the failed attempt's moves of $moved cells undone"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $pad -right $pad
  puts "$label: legalized without padding"
}
