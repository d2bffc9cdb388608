CHECK_WORK ?= $(CURDIR)/build/checks
SCAN_DB ?= $(CURDIR)/build/flow/gpl.odb
slvt_candidates = $(CURDIR)/build/flow/results/asap7/pcs_tx/eco/6_final.odb \
	$(CURDIR)/build/flow/results/asap7/pcs_tx/base/6_final.odb \
	$(CURDIR)/build/flow/results/asap7/pcs_tx/base/3_place.odb \
	$(CURDIR)/build/flow/gpl.odb
SLVT_DB ?= $(firstword $(shell ls -t $(slvt_candidates) 2> /dev/null))

.PHONY: check-scan check-xcheck check-slvt check-negative check-negative-clocks

check-scan:
	python3 tests/scan_shift/scan_shift.py $(SCAN_DB) --work $(CHECK_WORK)/scan

check-xcheck:
	bash tests/xcheck/xcheck.sh $(CHECK_WORK)/xcheck

check-slvt:
	@test -n "$(SLVT_DB)" || { echo "slvt share FAIL: none of $(slvt_candidates) exists"; false; }
	SLVT_DB=$(SLVT_DB) openroad -no_splash -no_init -exit tests/slvt_share/slvt_share.tcl

# every check above on a bad input, each of which must fail
check-negative:
	CHECK_WORK=$(CHECK_WORK) SCAN_DB=$(SCAN_DB) bash tests/check_negative.sh

# the clock report on a routed or clock tree database, against a skew limit that it must fail
CLOCK_DB ?= $(CURDIR)/build/flow/cts.odb

check-negative-clocks:
	CHECK_WORK=$(CHECK_WORK) CLOCK_DB=$(CLOCK_DB) bash tests/check_negative_clocks.sh
