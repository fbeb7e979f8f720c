# Lunette-LL own checks

.PHONY: scan-shift xcheck slvt

FINAL_DB ?= $(RESULTS)/6_final.odb
SCAN_DB ?= $(FINAL_DB)
SLVT_DB ?= $(FINAL_DB)
CHECKS_WORK := $(CURDIR)/build/checks

# Liberty of each corner, as the flow reads it
CHECK_SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

scan-shift:
	@SLOW_LIB_FILES="$(CHECK_SLOW_LIBS)" SCAN_WORK=$(CHECKS_WORK)/scan_shift scripts/scan_shift.sh $(SCAN_DB)

xcheck:
	@XCHECK_WORK=$(CHECKS_WORK)/xcheck scripts/run_xcheck.sh

slvt:
	@python3 scripts/slvt_share.py $(SLVT_DB)
