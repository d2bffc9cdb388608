CHECK_WORK ?= $(CURDIR)/build/checks
SCAN_DB ?= $(CURDIR)/build/flow/gpl.odb
slvt_candidates = $(CURDIR)/build/flow/results/asap7/pcs_tx/eco/6_final.odb \
	$(CURDIR)/build/flow/results/asap7/pcs_tx/base/6_final.odb \
	$(CURDIR)/build/flow/results/asap7/pcs_tx/base/3_place.odb \
	$(CURDIR)/build/flow/gpl.odb
SLVT_DB ?= $(firstword $(shell ls -t $(slvt_candidates) 2> /dev/null))

.PHONY: check-scan check-xcheck check-slvt check-negative check-negative-clocks check-corner-spacing

check-scan:
	python3 tests/scan_shift/scan_shift.py $(SCAN_DB) --work $(CHECK_WORK)/scan

check-xcheck:
	bash tests/xcheck/xcheck.sh $(CHECK_WORK)/xcheck

check-slvt:
	@test -n "$(SLVT_DB)" || { echo "slvt share FAIL: none of $(slvt_candidates) exists"; false; }
	SLVT_DB=$(SLVT_DB) openroad -no_splash -no_init -exit tests/slvt_share/slvt_share.tcl

# Corner-to-corner spacing (the rules M2.S.6 and M3.S.6) and the gaps at line ends (M2.S.2 and M2.S.4-5, M3
# alike) of M2 and M3, measured over the whole GDS. signoff's drc runs the flow's deck on some windows of the die
# only, and that deck passes line-end gaps (tests/cases/corner_spacing_cases.py has two that it does not flag).
CORNER_GDS ?= $(CURDIR)/build/flow/results/asap7/pcs_tx/eco/6_final.gds

check-corner-spacing:
	mkdir -p $(CHECK_WORK)/corner_spacing
	python3 tests/corner_spacing/corner_spacing.py $(CORNER_GDS) \
	  --report $(CHECK_WORK)/corner_spacing/$(subst /,_,$(patsubst $(CURDIR)/%,%,$(CORNER_GDS))).txt

# every check above on a bad input, each of which must fail
check-negative:
	CHECK_WORK=$(CHECK_WORK) SCAN_DB=$(SCAN_DB) bash tests/check_negative.sh

# the clock report on a routed or clock tree database, against a skew limit that it must fail
CLOCK_DB ?= $(CURDIR)/build/flow/cts.odb

check-negative-clocks:
	CHECK_WORK=$(CHECK_WORK) CLOCK_DB=$(CLOCK_DB) bash tests/check_negative_clocks.sh

# The glitch-free multiplexer's enables against their half-period budget, in both functional modes at both
# corners, each in a session of its own. Give SWITCH_SPEF with a routed database.
SWITCH_DB ?= $(CURDIR)/build/flow/eco.odb
switch_env = FLOW_DB=$(SWITCH_DB) FLOW_HOME=$(FLOW_HOME) $(if $(SWITCH_SPEF),FLOW_SPEF=$(SWITCH_SPEF))

.PHONY: check-switch-paths check-switch-paths-negative

check-switch-paths:
	rm -rf $(CHECK_WORK)/switch_paths
	mkdir -p $(CHECK_WORK)/switch_paths
	status=0; \
	for corner in slow fast; do \
	  for mode in FUNC_SYS FUNC_LINE; do \
	    $(switch_env) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_REPORTS=$(CHECK_WORK)/switch_paths \
	      openroad -no_splash -no_init -threads 2 -exit tests/switch_paths/switch_paths.tcl \
	      > $(CHECK_WORK)/switch_paths/$$mode.$$corner.log 2>&1 || status=1; \
	    cat $(CHECK_WORK)/switch_paths/$$mode.$$corner.switch 2>/dev/null \
	      || { tail -5 $(CHECK_WORK)/switch_paths/$$mode.$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# the same check on two bad inputs, each of which must fail: pma_selected held as before, and a budget below the paths
check-switch-paths-negative:
	CHECK_WORK=$(CHECK_WORK) SWITCH_DB=$(SWITCH_DB) SWITCH_SPEF=$(SWITCH_SPEF) bash tests/check_negative_switch.sh
