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
# are only the pass limit and the report step. The router counts its
# iterations from 0 and ends after -droute_end_iter, or earlier once no
# violation is left, so ROUTE_PASSES passes end after iteration
# ROUTE_PASSES - 1 (run 14 set the end at 2 and got three passes).
# The first three passes took 43 to 66 minutes each at 10 threads and left
# about 10,000 violations (runs 11, 14 and 19). From the fourth pass on the
# count falls steeply and the passes are shorter: run 19 went from 9,581 to
# 421 violations in its fourth pass (33 minutes) and to 38 in its fifth
# (6 minutes), and passes 6 to 8 left 17, 16 and 16 at 4 to 8 minutes
# each. Earlier builds stopped after two or three passes and never reached
# the fourth. The router cannot resume a stopped run, and the 56 passes
# after the eighth that the flow's own limit of 64 allows could add about
# seven hours, so the build ends after eight passes (about 3.6 hours at 10
# threads); ROUTE_PASSES=64 routes to the flow's limit.
ROUTE_PASSES ?= 8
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
