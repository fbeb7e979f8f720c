# Lunette-LL own checks

.PHONY: lint scan-shift xcheck slvt clock-skew check-floorplan-final own-checks scan-order-test

FINAL_DB ?= $(or $(FINAL),$(RESULTS))/6_final.odb
SCAN_DB ?= $(FINAL_DB)
SLVT_DB ?= $(FINAL_DB)
SKEW_DB ?= $(FINAL_DB)
SKEW_ARGS ?=
CHECKS_WORK := $(CURDIR)/build/checks

# Liberty of each corner, as the flow reads it
CHECK_SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CHECK_FAST_LIBS = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

scan-shift:
	@SLOW_LIB_FILES="$(CHECK_SLOW_LIBS)" SCAN_WORK=$(CHECKS_WORK)/scan_shift scripts/scan_shift.sh $(SCAN_DB)

# Undriven bits in the RTL (Verilator lint, all warnings on)
lint:
	@LINT_WORK=$(CHECKS_WORK)/lint scripts/lint_undriven.sh

xcheck:
	@XCHECK_WORK=$(CHECKS_WORK)/xcheck scripts/run_xcheck.sh

slvt:
	@python3 scripts/slvt_share.py $(SLVT_DB)

clock-skew:
	@SLOW_LIB_FILES="$(CHECK_SLOW_LIBS)" FAST_LIB_FILES="$(CHECK_FAST_LIBS)" SKEW_WORK=$(CHECKS_WORK)/clock_skew \
		scripts/clock_skew.sh $(SKEW_DB) $(SKEW_ARGS)

check-floorplan-final:
	@python3 scripts/check_floorplan.py --db $(FINAL_DB) --config flow/config.mk --routed

# Run every check on the final database, then fail if any failed
own-checks:
	@failed=""; \
	for check in scan-shift xcheck slvt clock-skew check-floorplan-final; do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS, all five passed"

# Test of the tree stage's scan order (flow/lunette_ll/clock_scan_order.tcl)
# on a placed database: the chains keep their flops and every net its logic
# loads. The placed database has the repair buffers on the scan outputs;
# the landing checks run it on the global placement, which has none.
SCAN_TEST_DB ?= $(RESULTS)/3_place.odb
scan-order-test:
	@test -f $(SCAN_TEST_DB) || { echo "scan-order-test: FAIL, $(SCAN_TEST_DB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_WORK)/scan_order
	cd $(CHECKS_WORK)/scan_order && SCAN_TEST_DB=$(SCAN_TEST_DB) LUNETTE_FLOW=$(CURDIR)/flow RESULTS_DIR=$(CHECKS_WORK)/scan_order \
		openroad -no_init -no_splash -exit $(CURDIR)/tests/flow/scan_order_test.tcl 2>&1 | tee $(CHECKS_WORK)/scan_order/test.log
	@grep -q "^scan-order test: PASS" $(CHECKS_WORK)/scan_order/test.log
