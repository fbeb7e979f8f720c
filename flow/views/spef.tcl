# Parasitics of one corner

source [file join [file dirname [info script]] setup.tcl]
views_read_db

# Stop on an unrouted database
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  error "no signal net of $::env(VIEWS_DB) is routed, so there is nothing to extract"
}
puts "SPEF: $routed routed signal nets"

# Extract and write
# The kit ships one set of extraction rules, so the slow and fast corners
# get the same resistance and capacitance.
set rules [views_input VIEWS_RCX_RULES]
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $rules
set spef [views_output VIEWS_SPEF]
write_spef $spef
puts "SPEF: wrote $spef for the $::env(VIEWS_CORNER) corner"
