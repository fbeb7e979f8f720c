# Hand-off views and the scaled IR figure

VIEWS := build/views
VIEWS_DB ?= $(or $(FINAL),$(RESULTS))/6_final.odb
VIEWS_GDS ?= $(or $(FINAL),$(RESULTS))/6_final.gds
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PROJECT_SDC := flow/constraints/lunette_ll.sdc
IR_DB ?= $(VIEWS_DB)
IR_CORNER ?= typical
IR_SCALE ?= 1.25
IR_ACTIVITY ?= 0.5
# added: the SRAM figure on top of each macro's Liberty power, as sign-off
# counts it; total: the figure as each macro's whole power, as the
# specification states it (a second figure, not the judged one)
IR_MACRO_BASIS ?= added
IR_OUT ?= build/ir
IR_POWER ?= $(wildcard build/signoff/lunette_ll/power/instances.tsv)
IR_SPEF ?= $(if $(filter $(VIEWS_DB),$(IR_DB)),$(VIEWS)/lunette_ll_slow.spef)

# Settings of the flow, asked of ORFS so that the views use its libraries
views_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
views_libs = $(call views_setting,$(if $(filter fast,$(1)),FAST,SLOW)_LIB_FILES)

VIEWS_FILES := $(VIEWS)/lunette_ll.gds \
	$(VIEWS)/lunette_ll.v $(VIEWS)/lunette_ll_lvs.v \
	$(VIEWS)/lunette_ll_slow.spef $(VIEWS)/lunette_ll_fast.spef \
	$(VIEWS)/lunette_ll_func.sdc $(VIEWS)/lunette_ll_shift.sdc \
	$(VIEWS)/lunette_ll.lef $(VIEWS)/lunette_ll_pins.tsv \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(VIEWS)/lunette_ll_$(corner)_$(mode).lib))

.PHONY: views ir
.DELETE_ON_ERROR:

# The databases are named by FINAL, which the Makefile sets after this file
# is read, so prerequisites that name them are expanded a second time.
.SECONDEXPANSION:

views: $(VIEWS_FILES)
	@echo "views: all written under $(VIEWS) from $(VIEWS_DB)"

# GDS
$(VIEWS)/lunette_ll.gds: $$(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Netlists
$(VIEWS)/lunette_ll.v $(VIEWS)/lunette_ll_lvs.v &: $$(VIEWS_DB) flow/views/netlist.tcl flow/views/setup.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS)/lunette_ll.v VIEWS_LVS_NETLIST=$(VIEWS)/lunette_ll_lvs.v \
	  $(VIEWS_OPENROAD) flow/views/netlist.tcl 2>&1 | tee $(VIEWS)/logs/netlist.log

# Parasitics, one corner a session
$(VIEWS)/lunette_ll_%.spef: $$(VIEWS_DB) flow/views/spef.tcl flow/views/setup.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_SPEF=$@ VIEWS_RCX_RULES="$(call views_setting,RCX_RULES)" \
	  $(VIEWS_OPENROAD) flow/views/spef.tcl 2>&1 | tee $(VIEWS)/logs/spef_$*.log

# Constraints per mode, resolved at the slow corner
$(VIEWS)/lunette_ll_%.sdc: $$(VIEWS_DB) $(VIEWS)/lunette_ll_slow.spef $(VIEWS_PROJECT_SDC) flow/views/sdc.tcl flow/views/setup.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=slow VIEWS_LIBS="$(call views_libs,slow)" VIEWS_MODE=$* \
	  VIEWS_SPEF=$(VIEWS)/lunette_ll_slow.spef VIEWS_PROJECT_SDC=$(VIEWS_PROJECT_SDC) \
	  VIEWS_SDC=$@ VIEWS_MODEL_SDC=$(VIEWS)/model/lunette_ll_$*.sdc \
	  $(VIEWS_OPENROAD) flow/views/sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$*.log

# Abstract and pin order
$(VIEWS)/lunette_ll.lef $(VIEWS)/lunette_ll_pins.tsv &: $$(VIEWS_DB) flow/views/abstract.tcl flow/views/setup.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS)/lunette_ll.lef VIEWS_PIN_ORDER=$(VIEWS)/lunette_ll_pins.tsv \
	  $(VIEWS_OPENROAD) flow/views/abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

# Timing models, one corner a session
define views_model
$(VIEWS)/lunette_ll_$(1)_$(2).lib: $$$$(VIEWS_DB) $(VIEWS)/lunette_ll_$(1).spef $(VIEWS)/lunette_ll_$(2).sdc flow/views/timing_model.tcl flow/views/setup.tcl
	VIEWS_DB=$$(VIEWS_DB) VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBS="$$(call views_libs,$(1))" \
	  VIEWS_SPEF=$(VIEWS)/lunette_ll_$(1).spef VIEWS_MODEL_SDC=$(VIEWS)/model/lunette_ll_$(2).sdc VIEWS_LIB=$$@ \
	  $(VIEWS_OPENROAD) flow/views/timing_model.tcl 2>&1 | tee $(VIEWS)/logs/lib_$(1)_$(2).log
endef
$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call views_model,$(corner),$(mode)))))

# Static IR drop at 1.25 times power
# The typical corner is the one at which sign-off measures power and drop.
ir_libs = $(if $(filter slow,$(IR_CORNER)),$(call views_setting,SLOW_LIB_FILES),$(call views_setting,TC_NLDM_LIB_FILES) $(call views_setting,ADDITIONAL_LIBS))

ir: $$(IR_DB) $$(IR_SPEF)
	python3 scripts/ir_drop.py --db $(IR_DB) --config $(SIGNOFF_CONFIG) --corner $(IR_CORNER) \
	  --libs "$(call ir_libs)" --layer-rc "$(call views_setting,SET_RC_TCL)" \
	  --spef "$(IR_SPEF)" --power-table "$(IR_POWER)" --scale $(IR_SCALE) --input-activity $(IR_ACTIVITY) --macro-basis $(IR_MACRO_BASIS) --threads $(VIEWS_THREADS) --out $(IR_OUT)

# Read the views back as an integrator would: the abstract under a top, the
# netlist against the cells' LEF, and each timing model against the block
.PHONY: views-check
views-check: views
	python3 scripts/views_check.py --views $(VIEWS) \
	  --lefs "$(call views_setting,TECH_LEF) $(call views_setting,SC_LEF) $(call views_setting,ADDITIONAL_LEFS)" \
	  --slow-libs "$(call views_libs,slow)" --fast-libs "$(call views_libs,fast)"

# The pin order table of the integration notes (generated, committed)
PIN_SOURCE ?= the pin list of $(VIEWS_DB)
.PHONY: pin-table
pin-table: $(VIEWS)/lunette_ll_pins.tsv
	python3 scripts/pin_table.py $< doc/pin_order.rst --source "$(PIN_SOURCE)"

# Show that the read-back fails on spoilt views: an abstract without a pin,
# and a timing model 100 ps late
.PHONY: views-check-selftest
views-check-selftest: views
	VIEWS=$(CURDIR)/$(VIEWS) VIEWS_LEFS="$(call views_setting,TECH_LEF) $(call views_setting,SC_LEF) $(call views_setting,ADDITIONAL_LEFS)" \
	  SLOW_LIBS="$(call views_libs,slow)" FAST_LIBS="$(call views_libs,fast)" scripts/views_check_selftest.sh
