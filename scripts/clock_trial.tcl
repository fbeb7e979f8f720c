# Lunette-LL clock tree trial
#
# Builds the link and fabric trees on a placed database with the builder
# settings of CLOCK_TRIAL_ARGS, hangs the SRAM clocks on register leaves as
# the flow does, and writes the result without timing repair, so that
# insertion delay and skew of a tree design can be read (scripts/clock_skew.sh)
# in a fraction of the clock tree stage's time. Run through the flow's 'run'
# target, so that the platform's libraries and settings are loaded.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LUNETTE_FLOW)/lunette_ll/clock_prepare.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(CLOCK_TRIAL_PRE)] && $::env(CLOCK_TRIAL_PRE) ne "" } {
  source $::env(CLOCK_TRIAL_PRE)
}
clock_tree_synthesis {*}$::env(CLOCK_TRIAL_ARGS)
source $::env(LUNETTE_FLOW)/lunette_ll/clock_hookup.tcl
detailed_placement
write_db $::env(CLOCK_TRIAL_DB)
puts "clock-trial: wrote $::env(CLOCK_TRIAL_DB)"
