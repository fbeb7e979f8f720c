# Lunette-LL hold trial on a tree database
#
# Reads a database written by tree_trial.tcl (HOLD_TRIAL_DB), runs the
# short-branch hold step of flow/lunette_ll/clock_hold.tcl (four rounds,
# when HOLD_TRIAL_BRANCHES is 1) and then the flow's hold repair to 5 ps,
# on placement parasitics with clock wires as on M5, and prints setup and
# hold at both corners after each step. Setup is not repaired. Run through
# the flow's 'run' target, as tree_trial.tcl. Run 24's hold trial
# (runs/24_tree_and_hold_branches.rst) came from this script.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_TRIAL_DB)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(LUNETTE_SDC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc hold_trial_state {label} {
  foreach corner {slow fast} {
    puts [format "hold-trial: %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

hold_trial_state start
if { $::env(HOLD_TRIAL_BRANCHES) } {
  source $::env(LUNETTE_FLOW)/lunette_ll/clock_hold.tcl
  lunette_hold_branches 5 4 -placement
  hold_trial_state "after the branch step"
}
repair_timing -hold -hold_margin 5
estimate_parasitics -placement
hold_trial_state "after the flow's repair"
