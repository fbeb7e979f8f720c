# Lunette-LL routing settings
#
# Kept apart from config.mk, whose content is an input of synthesis: a
# routing change then reruns routing only. The Makefile includes this file
# and passes its variables to the flow through the environment.

export PRE_GLOBAL_ROUTE_TCL = $(CURDIR)/flow/lunette_ll/route_layers.tcl
# The detailed router writes its violations at every pass, so that a run's
# progress can be read while it goes. These arguments replace the flow's
# own, which are only the pass limit and the report step.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 1
