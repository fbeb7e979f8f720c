# Lunette-LL own checks

.PHONY: xcheck slvt

FINAL_DB ?= $(RESULTS)/6_final.odb
SLVT_DB ?= $(FINAL_DB)
CHECKS_WORK := $(CURDIR)/build/checks

xcheck:
	XCHECK_WORK=$(CHECKS_WORK)/xcheck scripts/run_xcheck.sh

slvt:
	python3 scripts/slvt_share.py $(SLVT_DB)
