VIEWS_DB ?= $(eco_results)/6_final.odb
VIEWS_GDS ?= $(eco_results)/6_final.gds
VIEWS_OUT ?= $(FLOW_WORK)/views
VIEWS_THREADS ?= 4

# The kit's extraction rules hold a single model, so the slow and fast parasitics are one extraction.
# Each corner's SPEF view is the given file, by default the flow's own extraction of the final database.
VIEWS_SPEF_SLOW ?= $(eco_results)/6_final.spef
VIEWS_SPEF_FAST ?= $(eco_results)/6_final.spef

views_modes = func_sys func_line shift
views_corners = slow fast
views_work = $(VIEWS_OUT)/work
views_libs = $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),$(VIEWS_OUT)/pcs_tx_$(mode)_$(corner).lib))
views_all = $(VIEWS_OUT)/pcs_tx.gds $(VIEWS_OUT)/pcs_tx.lef $(views_libs) \
	$(VIEWS_OUT)/pcs_tx.v $(VIEWS_OUT)/pcs_tx_physical.v \
	$(views_corners:%=$(VIEWS_OUT)/pcs_tx_%.spef) $(views_modes:%=$(VIEWS_OUT)/pcs_tx_%.sdc)

.PHONY: views views-update check-views check-views-negative

views: $(views_all)

$(VIEWS_OUT)/pcs_tx.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/pcs_tx.lef: $(VIEWS_DB) flow/views_lef.tcl
	mkdir -p $(views_work)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views_lef.tcl > $(views_work)/lef.log 2>&1 \
	  || (tail -20 $(views_work)/lef.log; false)

$(VIEWS_OUT)/pcs_tx.v $(VIEWS_OUT)/pcs_tx_physical.v &: $(VIEWS_DB) flow/views_netlist.tcl
	mkdir -p $(views_work)
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_OUT)/pcs_tx.v VIEWS_PHYSICAL_NETLIST=$(VIEWS_OUT)/pcs_tx_physical.v \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views_netlist.tcl > $(views_work)/netlist.log 2>&1 \
	  || (tail -20 $(views_work)/netlist.log; false)

$(VIEWS_OUT)/pcs_tx_slow.spef: $(VIEWS_SPEF_SLOW)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/pcs_tx_fast.spef: $(VIEWS_SPEF_FAST)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

# sign-off constraints, as they are
$(VIEWS_OUT)/pcs_tx_%.sdc: sdc/pcs_tx_%.sdc
	mkdir -p $(VIEWS_OUT)
	cp $< $@

# The models are written without the ports' driving cells, which write_timing_model would count into every
# arc and the top counts again with its own drivers.
$(views_work)/pcs_tx_%.sdc: sdc/pcs_tx_%.sdc
	mkdir -p $(views_work)
	grep -v '^set_driving_cell ' $< > $@
	! grep -n driving_cell $@

.SECONDARY: $(views_modes:%=$(views_work)/pcs_tx_%.sdc)

# one session for each mode and corner
views_model = VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$< VIEWS_SPEF=$(2) VIEWS_MODE=$(1) VIEWS_CORNER=$(3) VIEWS_LIB=$@ \
	FLOW_REPORTS=$(views_work) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views_model.tcl > $(views_work)/$(notdir $@).log 2>&1 \
	|| (tail -20 $(views_work)/$(notdir $@).log; false)

$(VIEWS_OUT)/pcs_tx_%_slow.lib: $(views_work)/pcs_tx_%.sdc $(VIEWS_DB) $(VIEWS_SPEF_SLOW) flow/views_model.tcl flow/read_corner.tcl
	$(call views_model,$*,$(VIEWS_SPEF_SLOW),slow)

$(VIEWS_OUT)/pcs_tx_%_fast.lib: $(views_work)/pcs_tx_%.sdc $(VIEWS_DB) $(VIEWS_SPEF_FAST) flow/views_model.tcl flow/read_corner.tcl
	$(call views_model,$*,$(VIEWS_SPEF_FAST),fast)

# the committed abstract and models, which sign-off compares with the ones just built
views-update: $(VIEWS_OUT)/pcs_tx.lef $(views_libs)
	mkdir -p views
	cp $^ views/

# ports against the RTL, the abstract against the GDS, and the models' port arcs against the port budgets
check-views:
	python3 tests/views/check_views.py --rtl rtl/pcs_tx.sv --config signoff/pcs_tx.toml \
	  --lef $(VIEWS_OUT)/pcs_tx.lef --gds $(VIEWS_OUT)/pcs_tx.gds \
	  --netlist $(VIEWS_OUT)/pcs_tx.v $(VIEWS_OUT)/pcs_tx_physical.v --liberty $(views_libs)

# the same check on damaged copies of the views, each of which must fail
check-views-negative:
	CHECK_WORK=$(CHECK_WORK) VIEWS_OUT=$(VIEWS_OUT) bash tests/views/check_views_negative.sh
