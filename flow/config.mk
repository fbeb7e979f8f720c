# Lunette-LL flow settings

export DESIGN_NAME = lunette_ll
export DESIGN_NICKNAME = lunette_ll
export PLATFORM = asap7

LUNETTE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LUNETTE_ROOT := $(abspath $(LUNETTE_FLOW)/..)
export LUNETTE_FLOW
export LUNETTE_ROOT

# Design sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(LUNETTE_ROOT)/rtl/*.sv))
export SDC_FILE = $(LUNETTE_FLOW)/constraints/lunette_ll.sdc
export LUNETTE_SDC = $(SDC_FILE)

# SRAM views
LUNETTE_MACROS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(LUNETTE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LUNETTE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(LUNETTE_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export LUNETTE_CLOCK_GATE = ICGx1_ASAP7_75t_L
export LUNETTE_CLOCK_GATE_MIN_FLOPS = 8
export LUNETTE_ASYNC_INPUTS = link_rst_n fab_rst_n

# Floorplan
export LUNETTE_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(LUNETTE_FLOW)/lunette_ll/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LUNETTE_FLOW)/lunette_ll/scan_swap.tcl
export IO_CONSTRAINTS = $(LUNETTE_FLOW)/lunette_ll/pins.tcl
export MACRO_PLACEMENT_TCL = $(LUNETTE_FLOW)/lunette_ll/macros.tcl
export POST_MACRO_PLACE_TCL = $(LUNETTE_FLOW)/lunette_ll/keepouts.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LUNETTE_FLOW)/lunette_ll/pdn.tcl
export POST_PDN_TCL = $(LUNETTE_FLOW)/lunette_ll/pdn_check.tcl

# Placement
# One site of padding on each side of every cell, in global and detailed
# placement, keeps neighbouring cells' M1 pins apart, so that the router
# reaches each pin without breaking M2 end-of-line spacing (run 11's first
# detailed pass left 59,944 violations, mostly those). The density counts the
# padding: 0.66 leaves cells at about 0.57 of each bin, below run 11's 0.64.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LUNETTE_FLOW)/lunette_ll/scan_stitch.tcl
export POST_RESIZE_TCL = $(LUNETTE_FLOW)/lunette_ll/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(LUNETTE_FLOW)/lunette_ll/place_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(LUNETTE_FLOW)/lunette_ll/place_check.tcl
# Hold is repaired after the tree to 5 ps. At 15 ps (run 18) the tree stage
# added 12,478 hold buffers against 7,602, setup fell to -134.7 ps, and
# global routing could not clear the north-east corner by the protocol pins.
export HOLD_SLACK_MARGIN = 5
# repair_design fixes slew and capacitance to 20% inside their limits, since
# run 16's routed wires put 1,152 pins over the slew limit that placement
# estimates had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree
export PRE_CTS_TCL = $(LUNETTE_FLOW)/lunette_ll/clock_prepare.tcl
export POST_CTS_TCL = $(LUNETTE_FLOW)/lunette_ll/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder sizes its leaf clusters itself, and buffers on the upper
# levels stand at most 60 um apart. With 120 um (run 23) the root buffer of
# the register tree drove its eight level-3 buffers over wires of 40 to
# 120 um, whose inputs saw 100 to 190 ps of slew at SS, and register clock
# pins spread from 214 to 282 ps at FF. Run 24's trials on run 23's
# placement (runs/24_tree_and_hold_branches.rst): with these settings the
# tree stage left 766 endpoints under setup at SS before repair against
# 4,318, and -27.5 ps at SS and +3.9 ps at FF after it, with 6,737 hold
# buffers, where run 23's settings gave -275.0 ps with 11,239.
# The tree's buffers are SLVT: at SS the SLVT BUFx12f, BUFx16f and BUFx24
# are 13 to 15% faster than the LVT ones at the same load (Liberty tables),
# and run 13's LVT tree reached 477 ps against 350. A shorter tree also
# shortens the branches that launch and capture clocks do not share, on
# which the 5% derates act, and so the skew that hold repair must cover.
# About 3,000 tree cells are 2% of the instances, within the SLVT limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL

# Routing and finishing
export PRE_FINAL_REPORT_TCL = $(LUNETTE_FLOW)/lunette_ll/final_rc.tcl
# Timing is repaired after the tree and again by the ECO on extracted
# wires. Repair on global-route estimates is left out, since an open-ended
# pass over the clock gate enables would hold up routing for an hour.
export SKIP_INCREMENTAL_REPAIR = 1
