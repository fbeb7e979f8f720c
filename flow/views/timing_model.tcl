# Timing model of one corner and mode

source [file join [file dirname [info script]] setup.tcl]
views_read_libs
views_read_db
read_spef [views_input VIEWS_SPEF]
read_sdc [views_input VIEWS_MODEL_SDC]

# Leave the source latency out of the model
# write_timing_model adds it to every arc, and the integrator sets the
# latency of the clock that drives this block.
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    error "clock [get_name $clock] is not propagated"
  }
}

set library lunette_ll_$::env(VIEWS_CORNER)_$::env(VIEWS_MODE)
set model [views_output VIEWS_LIB]
write_timing_model -library_name $library -cell_name lunette_ll $model
puts "Timing model: wrote $model ($library)"
