# Lunette-LL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/orfs
RESULTS := $(WORK_HOME)/results/asap7/lunette_ll/base
LOGS := $(WORK_HOME)/logs/asap7/lunette_ll/base
REPORTS := $(WORK_HOME)/reports/asap7/lunette_ll/base
OBJECTS := $(WORK_HOME)/objects/asap7/lunette_ll/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 has no scan twin. Synthesis bars SDF* itself, so that repair may resize scan flops.
# The router reaches the inputs of AO221x1 and AO32x1 only with end-of-line
# conflicts between two pins of the same cell (22% and 11% of their
# instances in run 17), and OAI22x1 left 430 M1 spacing markers inside the
# cell. OA222x2 and OA33x2 have the same conflict at 10 to 13%, but barring
# them as well adds 1.7% to the cell area and takes the starting
# utilization of the frozen die to 57%.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
	AO221x1_ASAP7* AO32x1_ASAP7* OAI22x1_ASAP7*

# Every setting that reaches the flow goes through FLOW_SETTINGS, which the
# stage stamps hash with the stages' input files.
FLOW_SETTINGS = DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_ARGS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	$(FLOW_SETTINGS)

SIGNOFF_CONFIG := signoff/lunette_ll.toml
# The whole sign-off run of make signoff records its figures in runs/signoff.csv
SIGNOFF_ARGS ?= -j $(NUM_CORES) --record
EARLY_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_ARGS ?= --starting --floorplan-db $(RESULTS)/2_1_floorplan.odb

.PHONY: synth floorplan global-place place cts global-route route eco finish
.PHONY: clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish
.PHONY: redo-synth redo-floorplan redo-place
.PHONY: bench model signoff early check-floorplan ci clean

# Routing settings
include flow/route.mk

# Own checks and hand-off views
-include mk/*.mk

# Flow stages
# Each stage records a hash of its inputs, and results whose inputs are
# unchanged are dated after the sources before make looks at them.
STAMPS = python3 scripts/stage_stamps.py --results $(RESULTS) --settings '$(FLOW_SETTINGS)'

synth:
	$(STAMPS) restore
	$(ORFS) synth
	$(STAMPS) record --stage synth

floorplan:
	$(STAMPS) restore
	$(ORFS) floorplan
	$(STAMPS) record --stage synth
	$(STAMPS) record --stage floorplan

global-place:
	$(STAMPS) restore
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(STAMPS) restore
	$(ORFS) place
	for stage in synth floorplan place; do $(STAMPS) record --stage $$stage; done

cts:
	$(STAMPS) restore
	$(ORFS) cts
	for stage in synth floorplan place cts; do $(STAMPS) record --stage $$stage; done

# The stages up to the tree are stamped before routing starts, so that a
# route stopped part way keeps them: without stamps the flow's make
# follows dates alone and misses a changed hook script (run 25).
# The tree is built by a call of its own, so that the route stage's
# override of the detailed-placement padding (flow/route.mk) reaches the
# routing steps only: in one call it would also reach detailed placement and
# the tree's legalization (runs 15 to 17 were built so from empty folders).
# The detailed route is the project's own step (flow/lunette_ll/detail_route.tcl),
# which writes a checkpoint and stops after pass ROUTE_UNTIL when that is
# given, and goes on from the latest checkpoint of the same global route
# when run again; the flow's route target then adds the fill cells.
route:
	$(STAMPS) restore
	$(ORFS) cts
	for stage in synth floorplan place cts; do $(STAMPS) record --stage $$stage; done
	$(ORFS) grt $(ROUTE_ORFS_ARGS)
	for stage in synth floorplan place cts route; do $(STAMPS) record --stage $$stage; done
	if [ ! $(RESULTS)/5_2_route.odb -nt $(RESULTS)/5_1_grt.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lunette_ll/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route \
	    $(ROUTE_ORFS_ARGS) $(if $(ROUTE_UNTIL),LUNETTE_ROUTE_UNTIL=$(ROUTE_UNTIL)); \
	fi
	test $(RESULTS)/5_2_route.odb -nt $(RESULTS)/5_1_grt.odb || \
	  { echo "route: no detailed route written, see $(LOGS)/5_2_route.log"; exit 1; }
	$(ORFS) route $(ROUTE_ORFS_ARGS)
	for stage in synth floorplan place cts route detail; do $(STAMPS) record --stage $$stage; done

# Global route alone, to judge a change before detailed routing; its
# results keep their stamp, so that a later make route goes on from them.
global-route:
	$(STAMPS) restore
	$(ORFS) cts
	for stage in synth floorplan place cts; do $(STAMPS) record --stage $$stage; done
	$(ORFS) grt $(ROUTE_ORFS_ARGS)
	for stage in synth floorplan place cts route; do $(STAMPS) record --stage $$stage; done

# The ECO reads the routed database and writes the eco variant, whose
# finishing steps give the final database and GDS.
ECO_RESULTS := $(WORK_HOME)/results/asap7/lunette_ll/eco
FINAL := $(ECO_RESULTS)

# The ECO chooses threshold swaps on the routed design (flow/lunette_ll/eco.tcl)
# and makes them on the routed database (flow/lunette_ll/eco_apply.tcl);
# LUNETTE_ECO_REPAIR=0 leaves the swaps out.
eco: route
	rm -f $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/vt_swaps.tsv
	LUNETTE_ECO_RESULTS=$(ECO_RESULTS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lunette_ll/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco
	LUNETTE_ECO_RESULTS=$(ECO_RESULTS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lunette_ll/eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_apply
	test -f $(ECO_RESULTS)/5_route.odb

finish: eco
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# Restart from a stage
clean-finish:
	$(ORFS) clean_finish
	rm -rf $(ECO_RESULTS)

clean-route: clean-finish
	$(ORFS) clean_route

clean-cts: clean-route
	$(ORFS) clean_cts

clean-place: clean-cts
	$(ORFS) clean_place

clean-floorplan: clean-place
	$(ORFS) clean_floorplan

clean-synth: clean-floorplan
	$(ORFS) clean_synth

redo-synth: clean-synth
	$(MAKE) --no-print-directory place

redo-floorplan: clean-floorplan
	$(MAKE) --no-print-directory place

redo-place: clean-place
	$(MAKE) --no-print-directory place

# Verification
bench:
	scripts/run_bench.sh

model:
	model/murphi/run_models.sh

# Sign-off
# Build everything, then run sign-off, the own checks and the views, and
# fail at the end if any of them failed
signoff: finish
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for target in own-checks views ir; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

early:
	test -f $(EARLY_DB) || { echo "early: $(EARLY_DB) is missing, run make global-place first"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB)

check-floorplan:
	python3 scripts/check_floorplan.py --db $(CHECK_DB) --config flow/config.mk $(CHECK_ARGS)

# Landing checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory scan-order-test SCAN_TEST_DB=$(RESULTS)/3_3_place_gp.odb

clean:
	rm -rf $(WORK_HOME)
