# Hand-off views of the routed block, and hold around the skew schedule's offsets

VIEWS_DIR ?= build/views
OFFSET_HOLD_DIR ?= build/offset_hold
VIEW_THREADS ?= 3
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
FINAL_DB := $(FLOW_DIR)/final/rx_deaggregator.odb
FINAL_SPEF := $(FLOW_DIR)/final/rx_deaggregator.spef
FINAL_GDS := $(FLOW_DIR)/final/rx_deaggregator.gds
VIEWS_COMMON := flow/settings.tcl flow/route_settings.tcl flow/views_common.tcl $(GRADE_INPUTS)

# The final stage writes the database and the parasitics beside the DEF.
$(FINAL_DB) $(FINAL_SPEF): $(FLOW_DIR)/final/rx_deaggregator.def

# Runs a view script with the given environment into a log of the given name.
run_view = mkdir -p $(VIEWS_DIR)/logs && DATABASE=$(FINAL_DB) SPEF=$(FINAL_SPEF) VIEWS_DIR=$(VIEWS_DIR) \
	THREAD_COUNT=$(VIEW_THREADS) $(3) $(LAYOUT) flow/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

PHYSICAL_VIEWS := $(addprefix $(VIEWS_DIR)/rx_deaggregator,.lef .v .pg.v .def)
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rx_deaggregator_$(corner).lib)
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rx_deaggregator_$(corner).spef)
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/rx_deaggregator_$(mode).sdc)
MEASURED_SCHEDULES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/schedule/skew_schedule_$(corner).csv)

# Views that the repository keeps in views/. Netlists, parasitics, DEF and GDS stay in the build.
COMMITTED_VIEWS := rx_deaggregator.lef $(notdir $(LIBERTY_VIEWS) $(SDC_VIEWS)) skew_schedule.csv scan_chains.txt

.PHONY: views views_commit offset_hold

views: $(PHYSICAL_VIEWS) $(LIBERTY_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS) $(VIEWS_DIR)/rx_deaggregator.gds \
	$(VIEWS_DIR)/skew_schedule.csv $(VIEWS_DIR)/scan_chains.txt
	ls -l $^

$(PHYSICAL_VIEWS) &: $(FINAL_DB) $(VIEWS_COMMON) flow/views.tcl
	$(call run_view,views,views)

# One session a corner, so that each model keeps its own corner's clock to output
$(VIEWS_DIR)/rx_deaggregator_%.lib $(VIEWS_DIR)/rx_deaggregator_%.spef $(VIEWS_DIR)/schedule/skew_schedule_%.csv: \
		$(FINAL_DB) $(FINAL_SPEF) $(VIEWS_COMMON) $(CONSTRAINTS) $(SKEW_SCHEDULE) flow/timing_views.tcl
	$(call run_view,timing_views,timing_$*,CORNER=$*)
	grep -E "^$* |^skew schedule" $(VIEWS_DIR)/logs/timing_$*.log

# A release may give a mode constraints of its own (SDC_shift, say).
$(VIEWS_DIR)/rx_deaggregator_%.sdc: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_COMMON) $(CONSTRAINTS) flow/sdc_views.tcl
	$(call run_view,sdc_views,sdc_$*,MODE=$* MODE_SDC=$(SDC_$*))
	grep -E "^$* at " $(VIEWS_DIR)/logs/sdc_$*.log

$(VIEWS_DIR)/skew_schedule.csv: $(MEASURED_SCHEDULES) scripts/skew_schedule_view.py
	python3 scripts/skew_schedule_view.py $@ $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/schedule/skew_schedule_$(corner).csv)

$(VIEWS_DIR)/scan_chains.txt: $(FINAL_DB) $(VIEWS_COMMON) flow/scan_chain_view.tcl
	$(call run_view,scan_chain_view,scan_chains)
	tail -1 $(VIEWS_DIR)/logs/scan_chains.log

$(VIEWS_DIR)/rx_deaggregator.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR) && cp $< $@

views_commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# Hold into, within and out of each offset group, in both modes at FF and SS
OFFSET_HOLD_RUNS := func_FF func_SS shift_FF shift_SS

$(OFFSET_HOLD_DIR)/%.tsv: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_COMMON) $(CONSTRAINTS) $(SKEW_SCHEDULE) flow/offset_hold.tcl
	mkdir -p $(OFFSET_HOLD_DIR)
	DATABASE=$(FINAL_DB) SPEF=$(FINAL_SPEF) THREAD_COUNT=$(VIEW_THREADS) MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) OUTPUT=$@ $(LAYOUT) flow/offset_hold.tcl > $(OFFSET_HOLD_DIR)/$*.log 2>&1 \
	  || { tail -20 $(OFFSET_HOLD_DIR)/$*.log; exit 1; }

offset_hold: $(foreach run,$(OFFSET_HOLD_RUNS),$(OFFSET_HOLD_DIR)/$(run).tsv) scripts/offset_hold_table.py
	python3 scripts/offset_hold_table.py $(OFFSET_HOLD_DIR)/offset_hold.rst \
	  $(foreach run,$(OFFSET_HOLD_RUNS),$(OFFSET_HOLD_DIR)/$(run).tsv) --source $(FINAL_DB)
	cat $(OFFSET_HOLD_DIR)/offset_hold.rst
