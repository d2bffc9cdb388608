FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
FLOW_ROUTE_CORES ?= 10

flow_results = $(FLOW_WORK)/results/asap7/pcs_tx/base
flow_hooks = synth_keep floorplan scan scan_trace pdn top_tracks io connect
flow_sources = $(wildcard rtl/*.sv) sdc/pcs_tx_flow.sdc flow/config.mk $(flow_hooks:%=flow/%.tcl)

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# Yosys would map every flop to DFFHQx4, which has no scan twin.
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(flow_dont_use)'

.PHONY: flow-synth flow-floorplan flow-gpl flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-clocks flow-check flow-constraints flow-timing flow-clean

flow-synth:
	mkdir -p $(FLOW_WORK)
	$(flow_make) synth > $(FLOW_WORK)/synth.log 2>&1 || (tail -30 $(FLOW_WORK)/synth.log; false)

flow-floorplan: flow-synth
	$(flow_make) floorplan > $(FLOW_WORK)/floorplan.log 2>&1 || (tail -30 $(FLOW_WORK)/floorplan.log; false)

# global placement, the stage that CI runs
flow-gpl: $(FLOW_WORK)/gpl.odb

$(FLOW_WORK)/gpl.odb: $(flow_sources)
	mkdir -p $(FLOW_WORK)
	$(flow_make) clean_floorplan clean_place > /dev/null
	$(flow_make) $(flow_results)/3_3_place_gp.odb > $(FLOW_WORK)/gpl.log 2>&1 || (tail -30 $(FLOW_WORK)/gpl.log; false)
	cp $(flow_results)/3_3_place_gp.odb $@
	$(MAKE) --no-print-directory flow-check flow-constraints FLOW_DB=$@

flow-place: $(FLOW_WORK)/placed.odb $(FLOW_WORK)/placed.png

# Placement goes on from the database that global placement wrote, so that an RTL edit since then
# does not start the flow over from synthesis.
$(FLOW_WORK)/placed.odb: $(FLOW_WORK)/gpl.odb
	$(flow_make) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(FLOW_WORK)/place.log 2>&1 || (tail -30 $(FLOW_WORK)/place.log; false)
	cp $(flow_results)/3_place.odb $@
	cp $(flow_results)/3_place.sdc $(FLOW_WORK)/placed.sdc
	$(MAKE) --no-print-directory flow-check FLOW_DB=$@

$(FLOW_WORK)/placed.png: $(FLOW_WORK)/placed.odb flow/picture.tcl flow/picture.py
	FLOW_DB=$< FLOW_DEF=$(FLOW_WORK)/placed.def openroad -no_splash -no_init -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(FLOW_WORK)/placed.def -rd png_file=$@ -r flow/picture.py >> $(FLOW_WORK)/picture.log 2>&1

# Each stage below starts from the database that the stage before it saved, and reruns only when that
# database or its own scripts change.
flow-cts: $(FLOW_WORK)/cts.odb

$(FLOW_WORK)/cts.odb: $(FLOW_WORK)/placed.odb flow/cts_pre.tcl flow/cts_post.tcl flow/clock_trim.tcl sdc/pcs_tx_flow.sdc sdc/pcs_tx_func_sys.sdc sdc/pcs_tx_func_line.sdc
	$(flow_make) do-4_1_cts do-4_cts > $(FLOW_WORK)/cts.log 2>&1 || (tail -30 $(FLOW_WORK)/cts.log; false)
	mkdir -p $(FLOW_WORK)/trim
	for mode in FUNC_SYS FUNC_LINE; do \
	  FLOW_DB=$(flow_results)/4_cts.odb FLOW_MODE=$$mode FLOW_REPORTS=$(FLOW_WORK)/trim FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/clock_trim.tcl >> $(FLOW_WORK)/cts.log 2>&1 || exit 1; \
	done
	cp $(flow_results)/4_cts.odb $@
	cp $(flow_results)/4_cts.sdc $(FLOW_WORK)/cts.sdc

# global routing, judged on its congestion and timing before detailed routing starts
flow-grt: $(FLOW_WORK)/grt.odb

$(FLOW_WORK)/grt.odb: $(FLOW_WORK)/cts.odb
	$(flow_make) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_1_grt > $(FLOW_WORK)/grt.log 2>&1 || (tail -30 $(FLOW_WORK)/grt.log; false)
	cp $(flow_results)/5_1_grt.odb $@
	cp $(flow_results)/5_1_grt.sdc $(FLOW_WORK)/grt.sdc

flow-route: $(FLOW_WORK)/final.gds $(FLOW_WORK)/routed.png

$(FLOW_WORK)/routed.odb: $(FLOW_WORK)/grt.odb
	$(flow_make) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_WORK)/route.log 2>&1 || (tail -30 $(FLOW_WORK)/route.log; false)
	cp $(flow_results)/5_route.odb $@

flow-final: $(FLOW_WORK)/final.odb

$(FLOW_WORK)/final.odb: $(FLOW_WORK)/routed.odb flow/final_report.tcl
	$(flow_make) NUM_CORES=$(FLOW_ROUTE_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(FLOW_WORK)/final.log 2>&1 || (tail -30 $(FLOW_WORK)/final.log; false)
	cp $(flow_results)/6_final.odb $@

# Slew repair on the routed database, judged on extracted parasitics: nets whose far loads are over the limit at
# the fast corner get a buffer among those loads (flow/eco_split.tcl, routed incrementally), then lighter loads
# at each corner in turn (flow/eco.tcl). Hold at the fast corner in each mode follows (flow/eco_hold.tcl).
# The repaired database is a variant of its own, whose final report and GDS the flow then writes.
eco_results = $(FLOW_WORK)/results/asap7/pcs_tx/eco
flow-eco: $(FLOW_WORK)/eco.odb

$(FLOW_WORK)/eco/split.odb: $(FLOW_WORK)/final.odb flow/eco_split.tcl flow/eco_session.tcl
	mkdir -p $(FLOW_WORK)/eco
	FLOW_DB=$(flow_results)/6_1_fill.odb FLOW_SPEF=$(flow_results)/6_final.spef FLOW_CORNER=fast \
	  FLOW_ECO_DB=$@ FLOW_ECO_SPEF=$(FLOW_WORK)/eco/split.spef FLOW_REPORTS=$(FLOW_WORK)/eco \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_split.tcl \
	  > $(FLOW_WORK)/eco_split.log 2>&1 || (tail -20 $(FLOW_WORK)/eco_split.log; false)

$(FLOW_WORK)/eco.odb: $(FLOW_WORK)/eco/split.odb flow/eco.tcl flow/eco_session.tcl flow/eco_hold.tcl
	mkdir -p $(FLOW_WORK)/eco $(eco_results)
	FLOW_DB=$(FLOW_WORK)/eco/split.odb FLOW_SPEF=$(FLOW_WORK)/eco/split.spef FLOW_CORNER=fast \
	  FLOW_ECO_DB=$(FLOW_WORK)/eco/fast.odb FLOW_REPORTS=$(FLOW_WORK)/eco FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/eco.tcl > $(FLOW_WORK)/eco.log 2>&1 || (tail -20 $(FLOW_WORK)/eco.log; false)
	FLOW_DB=$(FLOW_WORK)/eco/fast.odb FLOW_SPEF=$(FLOW_WORK)/eco/split.spef FLOW_CORNER=slow \
	  FLOW_ECO_DB=$(eco_results)/6_1_fill.odb FLOW_REPORTS=$(FLOW_WORK)/eco FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/eco.tcl >> $(FLOW_WORK)/eco.log 2>&1 || (tail -20 $(FLOW_WORK)/eco.log; false)
	grep FLW-094 $(FLOW_WORK)/eco.log
	cp $(FLOW_WORK)/eco/split.spef $(FLOW_WORK)/eco/hold.spef
	for mode in FUNC_SYS FUNC_LINE SHIFT; do \
	  FLOW_DB=$(eco_results)/6_1_fill.odb FLOW_SPEF=$(FLOW_WORK)/eco/hold.spef FLOW_MODE=$$mode \
	    FLOW_ECO_DB=$(eco_results)/6_1_fill.odb FLOW_ECO_SPEF=$(FLOW_WORK)/eco/hold.spef \
	    FLOW_REPORTS=$(FLOW_WORK)/eco FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/eco_hold.tcl >> $(FLOW_WORK)/eco.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/eco.log; exit 1; }; \
	done
	grep FLW-096 $(FLOW_WORK)/eco.log
	cp $(flow_results)/6_1_fill.sdc $(eco_results)/6_1_fill.sdc
	cp $(flow_results)/6_final.sdc $(eco_results)/6_final.sdc
	$(flow_make) FLOW_VARIANT=eco NUM_CORES=$(FLOW_ROUTE_CORES) do-6_report >> $(FLOW_WORK)/eco.log 2>&1 || (tail -30 $(FLOW_WORK)/eco.log; false)
	cp $(eco_results)/6_final.odb $@

# The register files have no layout of their own (GDS_ALLOW_EMPTY), so the merge leaves them as empty cells.
$(FLOW_WORK)/final.gds: $(FLOW_WORK)/eco.odb
	$(flow_make) FLOW_VARIANT=eco do-gds > $(FLOW_WORK)/gds.log 2>&1 || (tail -30 $(FLOW_WORK)/gds.log; false)
	cp $(eco_results)/6_final.gds $@

$(FLOW_WORK)/routed.png: $(FLOW_WORK)/eco.odb flow/picture.tcl flow/picture.py
	FLOW_DB=$< FLOW_DEF=$(FLOW_WORK)/final.def openroad -no_splash -no_init -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(FLOW_WORK)/final.def -rd png_file=$@ -r flow/picture.py >> $(FLOW_WORK)/picture.log 2>&1

FLOW_DB ?= $(FLOW_WORK)/placed.odb

flow-check:
	FLOW_DB=$(FLOW_DB) openroad -no_splash -no_init -exit flow/check_floorplan.tcl

# The flow's constraint set on the placed design: no unconstrained endpoint and no name that matches nothing.
# Registers under several clocks are expected, since the merged set leaves the clock muxes free.
flow-constraints:
	mkdir -p $(FLOW_WORK)/timing
	FLOW_DB=$(FLOW_DB) FLOW_MODE=FLOW FLOW_REPORTS=$(FLOW_WORK)/timing FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/timing.tcl > $(FLOW_WORK)/timing/FLOW.log 2>&1
	! grep -E "STA-[0-9]+\] .*not found|Error" $(FLOW_WORK)/timing/FLOW.log
	! grep -A5 -E "unconstrained endpoints|missing set_(input|output)_delay|no clock|combinational loops" $(FLOW_WORK)/timing/FLOW.check_setup.rpt

# Once the tree is built, give FLOW_PROPAGATED=1, and once routed, FLOW_SPEF and FLOW_CORNERS="slow fast".
FLOW_CORNERS ?= slow
FLOW_TIMING ?= $(FLOW_WORK)/timing
flow_timing_env = FLOW_DB=$(FLOW_DB) FLOW_HOME=$(FLOW_HOME) \
	$(if $(FLOW_SPEF),FLOW_SPEF=$(FLOW_SPEF)) $(if $(FLOW_PROPAGATED),FLOW_PROPAGATED=1)

flow-timing:
	mkdir -p $(FLOW_TIMING)
	for corner in $(FLOW_CORNERS); do \
	  for mode in FUNC_SYS FUNC_LINE SHIFT; do \
	    $(flow_timing_env) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_REPORTS=$(FLOW_TIMING) \
	      openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/timing.tcl > $(FLOW_TIMING)/$$mode.$$corner.log 2>&1 \
	      || { tail -20 $(FLOW_TIMING)/$$mode.$$corner.log; exit 1; }; \
	  done; \
	done

# Insertion delay and skew against the specification's targets, in every mode at both corners, and the
# clk_core crossing skew in the functional modes. Every case runs and prints its table before the target fails.
flow-clocks:
	mkdir -p $(FLOW_TIMING)
	status=0; \
	for corner in slow fast; do \
	  for mode in FUNC_SYS FUNC_LINE SHIFT; do \
	    $(flow_timing_env) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_REPORTS=$(FLOW_TIMING) \
	      openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/clock_report.tcl > $(FLOW_TIMING)/$$mode.$$corner.clocks.log 2>&1 \
	      || status=1; \
	    cat $(FLOW_TIMING)/$$mode.$$corner.clocks 2>/dev/null || { tail -5 $(FLOW_TIMING)/$$mode.$$corner.clocks.log; status=1; }; \
	  done; \
	done; \
	exit $$status

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/*.odb
