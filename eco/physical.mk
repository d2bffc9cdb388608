# Functional ECO (release 1.2) on the base layout's final database. The patched copy of the tree is synthesized with the
# frozen script, the changed registers' cones are copied into the routed database and routed incrementally,
# and the slew and hold ECO stages and the final report follow as in the flow, as a variant of its own.
eco_source = build/eco/source
eco_synth = $(eco_source)/build/flow/results/asap7/pcs_tx/base/1_2_yosys.v
function_work = $(FLOW_WORK)/function
function_results = $(FLOW_WORK)/results/asap7/pcs_tx/function
eco_liberty = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

.PHONY: eco-synth eco-cone eco-route eco-route-check eco-corner-negative eco-flow eco-views eco-views-update eco-checks

eco-synth: $(eco_synth)

$(eco_source)/.patched: eco/commit_withdraw.patch
	$(MAKE) --no-print-directory eco-source
	touch $@

$(eco_synth): $(eco_source)/.patched
	$(MAKE) --no-print-directory -C $(eco_source) flow-synth FLOW_WORK=$(CURDIR)/$(eco_source)/build/flow

# registers whose inputs differ from the base's netlist (release 1.1's RTL), and their cones
eco-cone: $(function_work)/cone.json

$(function_work)/cone.json: $(flow_results)/1_2_yosys.v $(eco_synth) eco/eco_cone.py
	mkdir -p $(function_work)
	python3 eco/eco_cone.py $(flow_results)/1_2_yosys.v $(eco_synth) $@ --work $(function_work)/cone \
	  --liberty $(filter-out %SEQ_RVT_FF_nldm_220101.lib %SEQ_LVT_FF_nldm_220101.lib %SEQ_SLVT_FF_nldm_220101.lib,$(eco_liberty)) \
	  > $(function_work)/cone.log 2>&1 || (tail -20 $(function_work)/cone.log; false)
	cat $(function_work)/cone.log

eco-route: $(function_work)/patched.odb

# The router takes one round a session: violations that a round leaves are routed again in a new session
# (flow/eco_reroute.tcl), at most two more times.
eco_left = $(function_work)/left_nets.tcl
eco_routed = $(function_work)/routed_nets.txt

$(function_work)/patched.odb: $(FLOW_WORK)/eco.odb $(function_work)/cone.json eco/eco_function.tcl flow/eco_route.tcl flow/eco_reroute.tcl
	rm -f $(eco_left) $(eco_routed) $(function_work)/routing.odb
	FLOW_DB=$(FLOW_WORK)/eco.odb ECO_CONE=$(function_work)/cone.json FLOW_ECO_DB=$(function_work)/routing.odb \
	  FLOW_ECO_SPEF=$(function_work)/patched.spef FLOW_REPORTS=$(function_work) FLOW_HOME=$(FLOW_HOME) \
	  ECO_SESSION_ROUNDS=1 ECO_LEFT_NETS=$(eco_left) ECO_ROUTED_NETS=$(eco_routed) \
	  openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit eco/eco_function.tcl \
	  > $(function_work)/patched.log 2>&1 || (tail -30 $(function_work)/patched.log; false)
	for session in 2 3; do \
	  test -e $(eco_left) || break; \
	  FLOW_DB=$(function_work)/routing.odb FLOW_ECO_DB=$(function_work)/routing.odb \
	    FLOW_ECO_SPEF=$(function_work)/patched.spef FLOW_REPORTS=$(function_work) FLOW_HOME=$(FLOW_HOME) \
	    ECO_SESSION_ROUNDS=1 ECO_LEFT_NETS=$(eco_left) ECO_ROUTED_NETS=$(eco_routed) ECO_ROUTE_TAG=session$$session \
	    openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_reroute.tcl \
	    >> $(function_work)/patched.log 2>&1 || { tail -30 $(function_work)/patched.log; exit 1; }; \
	done
	test ! -e $(eco_left) || { cat $(eco_left); echo "functional ECO: routing violations left after three sessions"; exit 1; }
	grep -E "FLW-09(8[2-6]|9[45])" $(function_work)/patched.log
	mv $(function_work)/routing.odb $@
	cat $(function_work)/eco_function.txt

# The router's checker on the ECO's final database in a session of its own, where every net is regular (in the
# routing session it does not show corner-spacing faults against held wiring): fails if a marker names a net that
# an ECO stage routed (FLW-0997 in $(function_work)/eco_check.log; their nets in left_nets_checked.tcl). On the
# first route's database (ECO_CHECK_DB=$(function_work)/patched.odb) it shows the faults that the repair mends.
ECO_CHECK_DB ?= $(function_results)/6_final.odb

eco-route-check:
	FLOW_DB=$(ECO_CHECK_DB) FLOW_REPORTS=$(function_work) ECO_ROUTED_NETS=$(eco_corner_nets) \
	  ECO_LEFT_NETS=$(function_work)/left_nets_checked.tcl ECO_ROUTE_TAG=final \
	  openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_check.tcl \
	  > $(function_work)/eco_check.log 2>&1 || { tail -30 $(function_work)/eco_check.log; exit 1; }
	grep -E "FLW-09(89|96)" $(function_work)/eco_check.log
	test ! -e $(function_work)/left_nets_checked.tcl || { echo "ECO route check FAIL: checker markers on routed nets"; exit 1; }
	echo "ECO route check PASS"

# The corner repair on a bad input, which it must refuse: the first route's database (patched.odb, with the
# markers that the repair mends in the flow) given the flow's own patches as an earlier pass's, so that each
# marker stands where a patch was made already. It must stop with FLW-0929 and write no database.
corner_case = $(CHECK_WORK)/corner_repair

eco-corner-negative:
	rm -rf $(corner_case)
	mkdir -p $(corner_case)
	cp $(eco_corner_patches) $(corner_case)/patches.txt
	FLOW_DB=$(function_work)/patched.odb FLOW_ECO_DB=$(corner_case)/repaired.odb FLOW_REPORTS=$(corner_case) \
	  ECO_ROUTED_NETS=$(eco_corner_nets) ECO_PATCHES=$(corner_case)/patches.txt ECO_ROUTE_TAG=negative \
	  openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_corner.tcl > $(corner_case)/repair.log 2>&1; \
	  status=$$?; grep -E "FLW-09(29|96)" $(corner_case)/repair.log; \
	  if [ $$status -ne 0 ] && grep -q "FLW-0929" $(corner_case)/repair.log && [ ! -e $(corner_case)/repaired.odb ]; then \
	    echo "corner repair negative: caught ($$(grep -c 'FLW-0928' $(corner_case)/repair.log) markers refused)"; \
	  else echo "corner repair negative: MISSED, exit $$status, see $(corner_case)/repair.log"; exit 1; fi

# Slew and hold stages on the patched database, the corner-spacing repair, then the flow's final report and GDS
# for the variant. Every net that a stage routes is listed in corner_nets.txt for the repair
# (flow/eco_corner.tcl): a pass checks those nets in a session of its own and lengthens the routed line ends at
# its markers; the next pass checks again, and the stage fails unless a pass finds none, at most three passes.
eco_corner_nets = $(function_work)/corner_nets.txt
eco_corner_patches = $(function_work)/corner_patches.txt

$(FLOW_WORK)/function.odb: $(function_work)/patched.odb flow/eco.tcl flow/eco_split.tcl flow/eco_session.tcl flow/eco_hold.tcl \
	  flow/eco_corner.tcl
	mkdir -p $(function_results)
	cp $(eco_routed) $(eco_corner_nets)
	rm -f $(eco_corner_patches) $(function_work)/corner_*.log
	FLOW_DB=$(function_work)/patched.odb FLOW_SPEF=$(function_work)/patched.spef FLOW_CORNER=fast \
	  FLOW_ECO_DB=$(function_work)/split.odb FLOW_ECO_SPEF=$(function_work)/split.spef FLOW_REPORTS=$(function_work) \
	  ECO_ROUTED_NETS=$(eco_corner_nets) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_split.tcl \
	  > $(function_work)/repair.log 2>&1 || (tail -20 $(function_work)/repair.log; false)
	FLOW_DB=$(function_work)/split.odb FLOW_SPEF=$(function_work)/split.spef FLOW_CORNER=fast \
	  FLOW_ECO_DB=$(function_work)/fast.odb FLOW_REPORTS=$(function_work) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/eco.tcl >> $(function_work)/repair.log 2>&1 \
	  || (tail -20 $(function_work)/repair.log; false)
	FLOW_DB=$(function_work)/fast.odb FLOW_SPEF=$(function_work)/split.spef FLOW_CORNER=slow \
	  FLOW_ECO_DB=$(function_results)/6_1_fill.odb FLOW_REPORTS=$(function_work) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/eco.tcl >> $(function_work)/repair.log 2>&1 \
	  || (tail -20 $(function_work)/repair.log; false)
	cp $(function_work)/split.spef $(function_work)/hold.spef
	for mode in FUNC_SYS FUNC_LINE SHIFT; do \
	  FLOW_DB=$(function_results)/6_1_fill.odb FLOW_SPEF=$(function_work)/hold.spef FLOW_MODE=$$mode \
	    FLOW_ECO_DB=$(function_results)/6_1_fill.odb FLOW_ECO_SPEF=$(function_work)/hold.spef \
	    FLOW_REPORTS=$(function_work) ECO_ROUTED_NETS=$(eco_corner_nets) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/eco_hold.tcl >> $(function_work)/repair.log 2>&1 \
	    || { tail -20 $(function_work)/repair.log; exit 1; }; \
	done
	grep -E "FLW-09(44|50|62|64)" $(function_work)/repair.log
	for pass in 1 2 3; do \
	  FLOW_DB=$(function_results)/6_1_fill.odb FLOW_ECO_DB=$(function_results)/6_1_fill.odb FLOW_REPORTS=$(function_work) \
	    ECO_ROUTED_NETS=$(eco_corner_nets) ECO_PATCHES=$(eco_corner_patches) ECO_ROUTE_TAG=pass$$pass FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_corner.tcl \
	    > $(function_work)/corner_$$pass.log 2>&1 || { tail -30 $(function_work)/corner_$$pass.log; exit 1; }; \
	  grep -E "FLW-09(2[7-9]|4[56]|96)" $(function_work)/corner_$$pass.log; \
	  if grep -q "FLW-0927" $(function_work)/corner_$$pass.log; then break; fi; \
	done
	grep -q "FLW-0927" $(function_work)/corner_*.log || { echo "functional ECO: corner-spacing markers left after three passes"; exit 1; }
	cp $(flow_results)/6_1_fill.sdc $(function_results)/6_1_fill.sdc
	cp $(flow_results)/6_final.sdc $(function_results)/6_final.sdc
	$(flow_make) FLOW_VARIANT=function NUM_CORES=$(FLOW_ROUTE_CORES) do-6_report >> $(function_work)/repair.log 2>&1 \
	  || (tail -30 $(function_work)/repair.log; false)
	cp $(function_results)/6_final.odb $@

$(FLOW_WORK)/function.gds: $(FLOW_WORK)/function.odb
	$(flow_make) FLOW_VARIANT=function do-gds > $(function_work)/gds.log 2>&1 || (tail -30 $(function_work)/gds.log; false)
	cp $(function_results)/6_final.gds $@

$(FLOW_WORK)/function.png: $(FLOW_WORK)/function.odb $(function_work)/patched.odb flow/picture.tcl flow/picture.py
	FLOW_DB=$< FLOW_DEF=$(function_work)/final.def openroad -no_splash -no_init -exit flow/picture.tcl > $(function_work)/picture.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(function_work)/final.def -rd png_file=$@ \
	  -rd mark_file=$(function_work)/eco_function.txt -r flow/picture.py >> $(function_work)/picture.log 2>&1

eco-flow: $(FLOW_WORK)/function.gds $(FLOW_WORK)/function.png

# release 1.2's hand-off views, from the ECO database
eco_views = VIEWS_DB=$(function_results)/6_final.odb VIEWS_GDS=$(function_results)/6_final.gds \
	VIEWS_OUT=$(FLOW_WORK)/views_eco VIEWS_SPEF_SLOW=$(function_results)/6_final.spef \
	VIEWS_SPEF_FAST=$(function_results)/6_final.spef

eco-views:
	$(MAKE) --no-print-directory views $(eco_views)

eco-views-update:
	$(MAKE) --no-print-directory eco-views
	mkdir -p views/eco
	cp $(FLOW_WORK)/views_eco/pcs_tx_*.lib views/eco/

# A hold miss planted in the base's final database (tests/cases/hold_miss_planted.tcl), which the hold ECO's
# delay buffers must mend: the case fails unless buffers were added, routed and left every hold slack over
# the stage's margin.
hold_case = $(CHECK_WORK)/hold_eco

check-hold-eco:
	mkdir -p $(hold_case)
	FLOW_DB=$(FLOW_WORK)/eco.odb FLOW_SPEF=$(eco_results)/6_final.spef FLOW_ECO_DB=$(hold_case)/planted.odb \
	  FLOW_ECO_SPEF=$(hold_case)/planted.spef FLOW_REPORTS=$(hold_case) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit tests/cases/hold_miss_planted.tcl > $(hold_case)/hold.log 2>&1 \
	  || { tail -20 $(hold_case)/hold.log; echo "hold ECO FAIL: no miss planted"; exit 1; }
	FLOW_DB=$(hold_case)/planted.odb FLOW_SPEF=$(hold_case)/planted.spef FLOW_MODE=SHIFT \
	  FLOW_ECO_DB=$(hold_case)/mended.odb FLOW_ECO_SPEF=$(hold_case)/mended.spef FLOW_REPORTS=$(hold_case) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads $(FLOW_ROUTE_CORES) -exit flow/eco_hold.tcl \
	  >> $(hold_case)/hold.log 2>&1 || { tail -20 $(hold_case)/hold.log; echo "hold ECO FAIL: the stage stopped"; exit 1; }
	grep -E "FLW-09(69|8[2-5]|91|92|64)" $(hold_case)/hold.log
	grep -q "FLW-0969" $(hold_case)/hold.log || { echo "hold ECO FAIL: no delay buffer was added"; exit 1; }
	grep -q "FLW-0964" $(hold_case)/hold.log || { echo "hold ECO FAIL: hold still under its margin"; exit 1; }
	echo "hold ECO PASS"
