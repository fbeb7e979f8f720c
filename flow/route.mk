# Lunette-LL routing settings
#
# Kept apart from config.mk, whose content is an input of synthesis: a
# routing change then reruns routing only. The Makefile includes this file
# and passes its variables to the flow through the environment.

export PRE_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/lunette_ll/route_layers.tcl
# Slew and capacitance are repaired once more on the global route's wires,
# before detailed routing (flow/lunette_ll/route_repair.tcl).
export POST_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/lunette_ll/route_repair.tcl

# Detailed routing passes
# The router writes its violations at every pass, so that a run's progress
# can be read while it goes. These arguments replace the flow's own, which
# are only the pass limit and the report step. At about 140,000 cells one
# pass takes 30 to 50 minutes at 12 threads, so the pass limit is set per
# run (ROUTE_PASSES); the flow's own limit is 64.
# The router counts its iterations from 0 and ends after -droute_end_iter,
# so ROUTE_PASSES passes end after iteration ROUTE_PASSES - 1 (run 14 set
# the end at 2 and got three passes).
# The route does not converge within a session at this size (runs 11 and
# 14: 13,300 and 13,611 violations after the second pass, 11,809 and 11,847
# after the third, at 60 to 70 minutes a pass), and the router cannot
# resume a stopped run, so the build bounds it to two passes. A build that
# routes to zero sets ROUTE_PASSES=64, the flow's own limit.
ROUTE_PASSES ?= 2
ROUTE_END_ITER := $(shell expr $(ROUTE_PASSES) - 1)
export DETAILED_ROUTE_ARGS = -droute_end_iter $(ROUTE_END_ITER) -drc_report_iter_step 1

# Antenna repair after detailed routing reruns the detailed router up to
# five times; antennas are checked and reported instead, and repaired at
# global route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The stage reports' timing summaries take minutes a stage at this size;
# timing is read by the ECO stage and by sign-off.
export SKIP_REPORT_METRICS = 1

# Placement padding at routing
# The tree stage legalizes the cells that its repair adds without padding
# where they find no padded place (48 cells next to the protocol pins in
# run 14), so the global-route stage's placement check, which applies the
# detailed-placement padding, stops on them (DPL-0033). The routing stage
# adds only the global-route repair's buffers, which route_repair.tcl
# legalizes itself (the platform has no antenna diode), so the routing stage
# checks legality without padding. The Makefile builds the tree in a call of
# its own, so that this override reaches only the routing steps.
ROUTE_ORFS_ARGS := CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0
