# Lunette-LL tree trial before repair
#
# Builds the trees on the placed database (3_place.odb) with the builder
# settings of TREE_TRIAL_ARGS and takes the tree stage's steps up to its
# repair (leaf buffers back beside their registers, SRAM clocks on register
# leaves, scan order by leaf), writes TREE_TRIAL_DB and prints the slack and
# the clock arrivals of each gated group before repair (clock_groups.tcl).
# Run through the flow's 'run' target, so that the platform's libraries
# and settings are loaded:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=build/orfs DONT_USE_CELLS="..." run \
#     RUN_SCRIPT=$PWD/scripts/tree_trial.tcl RUN_LOG_NAME_STEM=tree_trial \
#     TREE_TRIAL_ARGS="..." TREE_TRIAL_DB=/path/trial.odb
#
# Run 24's trials (runs/24_tree_and_hold_branches.rst) came from this
# script on run 23's placement.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LUNETTE_FLOW)/lunette_ll/clock_prepare.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(TREE_TRIAL_ARGS)
estimate_parasitics -placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(LUNETTE_FLOW)/lunette_ll/clock_leaves.tcl
lunette_recentre_leaves
source $::env(LUNETTE_FLOW)/lunette_ll/clock_hookup.tcl
source $::env(LUNETTE_FLOW)/lunette_ll/clock_scan_order.tcl
set ::clock_tree_built 1
source $::env(LUNETTE_SDC)
estimate_parasitics -placement
write_db $::env(TREE_TRIAL_DB)
source $::env(LUNETTE_ROOT)/scripts/clock_groups.tcl
