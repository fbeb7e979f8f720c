# Resolved constraints of one mode

source [file join [file dirname [info script]] setup.tcl]
views_read_libs
views_read_db
read_spef [views_input VIEWS_SPEF]

# Read the project's constraints in this mode
set mode $::env(VIEWS_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [views_input VIEWS_PROJECT_SDC]

# Write the hand-off SDC
set sdc [views_output VIEWS_SDC]
write_sdc -no_timestamp $sdc
puts "SDC: wrote $sdc for mode $mode"

# Write the copy for the timing models
# write_timing_model counts an input's driving cell into every arc, which
# makes the model's hold look better than flat timing. The copy therefore
# leaves out every set_driving_cell.
set channel [open $sdc r]
set text [read $channel]
close $channel
set kept {}
set dropped 0
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if { ![info complete $command] || [string match {*\\} $line] } {
    continue
  }
  if { [regexp {^\s*set_driving_cell\s} $command] } {
    incr dropped
  } else {
    append kept $command
  }
  set command ""
}
if { [string trim $command] ne "" } {
  error "$sdc ends inside a command"
}
if { $dropped == 0 } {
  error "$sdc has no set_driving_cell to leave out, so the constraints are not the project's"
}
set model_sdc [views_output VIEWS_MODEL_SDC]
set channel [open $model_sdc w]
puts -nonewline $channel $kept
close $channel
puts "SDC: wrote $model_sdc without its $dropped set_driving_cell commands"
