SIGNOFF_CORES ?= 8

.PHONY: test lint bench mutants early signoff eco-signoff clean fifo-model

include flow/flow.mk
include flow/views.mk
include tests/checks.mk
include tests/clock_switch/clock_switch.mk
include tests/interface/interface.mk
include eco/eco.mk
include eco/physical.mk

# the test command that CI runs
test:
	bash tests/run_ci.sh

lint:
	python3 tests/kit/vt_models.py build/lint/vt_models.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell rtl/*.sv
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module pcs_tx \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  rtl/macro/*.sv $(foreach f,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v),-v $(f)) -v build/lint/vt_models.v

bench:
	signoff run signoff/pcs_tx.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/pcs_tx.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

early: $(FLOW_WORK)/gpl.odb
	signoff run signoff/pcs_tx.toml --early $(FLOW_WORK)/gpl.odb -j $(SIGNOFF_CORES) --out build/signoff/early

clean: flow-clean
	rm -rf build/signoff

# cycle model behind the output FIFO's high mark (a few minutes)
fifo-model:
	mkdir -p build/model
	python3 model/fifo_cycle_model.py --cycles 30000 --seeds 3 --marks 11 14 | tee build/model/fifo_cycle_model.txt

# Rebuilds to GDS from a clean checkout, builds the hand-off views, then runs the whole sign-off and the
# own checks on the final database; then the same for the functional ECO on that database (release 1.2).
# Every step runs, and the target fails if any of them failed.
eco_checks = $(MAKE) --no-print-directory -C $(eco_source) CHECK_WORK=$(CURDIR)/build/checks/eco
function_db = $(FLOW_WORK)/function.odb

signoff:
	$(MAKE) --no-print-directory flow-route
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/pcs_tx.toml -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory flow-clocks FLOW_DB=$(FLOW_WORK)/eco.odb FLOW_PROPAGATED=1 \
	  FLOW_SPEF=$(eco_results)/6_final.spef FLOW_TIMING=$(FLOW_WORK)/final_timing || status=1; \
	$(MAKE) --no-print-directory flow-check FLOW_DB=$(FLOW_WORK)/eco.odb || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FLOW_WORK)/eco.odb || status=1; \
	$(MAKE) --no-print-directory check-xcheck || status=1; \
	$(MAKE) --no-print-directory check-clock-switch || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(FLOW_WORK)/eco.odb || status=1; \
	$(MAKE) --no-print-directory check-negative || status=1; \
	$(MAKE) --no-print-directory check-corner-spacing CORNER_GDS=$(eco_results)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory check-negative-clocks CLOCK_DB=$(FLOW_WORK)/eco.odb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-views-negative || status=1; \
	$(MAKE) --no-print-directory check-clock-switch-netlist || status=1; \
	$(MAKE) --no-print-directory check-clock-switch-netlist-negative || status=1; \
	$(MAKE) --no-print-directory check-switch-paths SWITCH_DB=$(FLOW_WORK)/eco.odb SWITCH_SPEF=$(eco_results)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-switch-paths-negative SWITCH_DB=$(FLOW_WORK)/eco.odb SWITCH_SPEF=$(eco_results)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# the functional ECO on the final database, with its own sign-off run and the own checks on its database
eco-signoff:
	$(MAKE) --no-print-directory eco-flow
	status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run signoff/pcs_tx_eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory flow-clocks FLOW_DB=$(function_db) FLOW_PROPAGATED=1 \
	  FLOW_SPEF=$(function_results)/6_final.spef FLOW_TIMING=$(FLOW_WORK)/function_timing || status=1; \
	$(MAKE) --no-print-directory flow-check FLOW_DB=$(function_db) || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(function_db) CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(function_db) || status=1; \
	$(MAKE) --no-print-directory check-corner-spacing CORNER_GDS=$(function_results)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory eco-route-check || status=1; \
	$(MAKE) --no-print-directory eco-corner-negative || status=1; \
	$(MAKE) --no-print-directory check-negative-clocks CLOCK_DB=$(function_db) CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_OUT=$(FLOW_WORK)/views_eco || status=1; \
	$(MAKE) --no-print-directory check-views-negative VIEWS_OUT=$(FLOW_WORK)/views_eco CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	$(MAKE) --no-print-directory check-clock-switch-netlist NETLIST=$(FLOW_WORK)/views_eco/pcs_tx.v CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	$(MAKE) --no-print-directory check-clock-switch-netlist-negative NETLIST=$(FLOW_WORK)/views_eco/pcs_tx.v CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	$(eco_checks) check-xcheck check-clock-switch check-interface check-interface-negative || status=1; \
	$(eco_checks) check-interface-netlist INTERFACE_NETLIST=$(FLOW_WORK)/views_eco/pcs_tx.v || status=1; \
	$(MAKE) --no-print-directory check-switch-paths SWITCH_DB=$(function_db) SWITCH_SPEF=$(function_results)/6_final.spef \
	  CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	$(MAKE) --no-print-directory check-switch-paths-negative SWITCH_DB=$(function_db) SWITCH_SPEF=$(function_results)/6_final.spef \
	  CHECK_WORK=$(CURDIR)/build/checks/eco || status=1; \
	exit $$status
