# Power and area recovery of release 1.2 on the routed database of release 1.1
# The analysis times release 1.1 in both modes at both corners, one session each; the plan takes
# from it the delay cells that can go, and the stages swap thresholds, remove those cells, put
# lockup latches at the chain tails, repair, fill and write the GDS.

RECOVERY_DIR ?= build/recovery
RECOVERY_START := $(ECO_FINAL)/rx_deaggregator.odb
RECOVERY_START_SPEF := $(ECO_FINAL)/rx_deaggregator.spef
RECOVERY_FINAL := $(RECOVERY_DIR)/final
RECOVERY_SHIFT_SDC := constraints/release_1.2/shift.sdc
RECOVERY_ANALYSES := func_FF func_SS shift_FF shift_SS
RECOVERY_HOLD_MARGIN = $(shell sed -n 's/^set recovery_hold_margin //p' flow/recovery_settings.tcl)

# Runs the analysis of a database: folder, database, parasitics, and the mode and corner
run_analysis = mkdir -p $(1) && DATABASE=$(2) SPEF=$(3) MODE=$(word 1,$(subst _, ,$(4))) \
	CORNER=$(word 2,$(subst _, ,$(4))) SDC=$(if $(filter shift_%,$(4)),$(RECOVERY_SHIFT_SDC),constraints/func.sdc) \
	OUTPUT_DIR=$(1) $(LAYOUT) scripts/recovery_analysis.tcl > $(1)/$(4).log 2>&1 || { tail -20 $(1)/$(4).log; exit 1; }

recovery_stage = mkdir -p $(RECOVERY_DIR)/logs $(RECOVERY_DIR)/reports && START_DB=$(RECOVERY_START) \
	START_SPEF=$(RECOVERY_START_SPEF) RECOVERY_DIR=$(RECOVERY_DIR) PLAN_DIR=$(RECOVERY_DIR)/plan \
	ANALYSIS_DIR=$(RECOVERY_DIR)/analysis \
	RESULTS_DIR=$(RECOVERY_DIR) $(LAYOUT) flow/$(1).tcl > $(RECOVERY_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(RECOVERY_DIR)/logs/$(1).log; exit 1; }

.PHONY: recovery recovery_final recovery_analysis recovery_plan

# Release 1.1 before the recovery, and release 1.2 after it
recovery_analysis: $(foreach run,$(RECOVERY_ANALYSES),$(RECOVERY_DIR)/analysis/$(run)/padding.tsv)

$(RECOVERY_DIR)/analysis/%/padding.tsv: $(RECOVERY_START) $(RECOVERY_START_SPEF) scripts/recovery_analysis.tcl \
		$(CONSTRAINTS) $(RECOVERY_SHIFT_SDC)
	$(call run_analysis,$(RECOVERY_DIR)/analysis,$(RECOVERY_START),$(RECOVERY_START_SPEF),$*)

$(RECOVERY_DIR)/analysis_after/%/padding.tsv: $(RECOVERY_FINAL)/rx_deaggregator.def scripts/recovery_analysis.tcl \
		$(CONSTRAINTS) $(RECOVERY_SHIFT_SDC)
	$(call run_analysis,$(RECOVERY_DIR)/analysis_after,$(RECOVERY_FINAL)/rx_deaggregator.odb,$(RECOVERY_FINAL)/rx_deaggregator.spef,$*)

recovery_plan: $(RECOVERY_DIR)/plan/remove.txt
$(RECOVERY_DIR)/plan/remove.txt: $(foreach run,$(RECOVERY_ANALYSES),$(RECOVERY_DIR)/analysis/$(run)/padding.tsv) \
		scripts/recovery_plan.py flow/recovery_settings.tcl
	python3 scripts/recovery_plan.py $(RECOVERY_DIR)/analysis $(RECOVERY_DIR)/plan --margin $(RECOVERY_HOLD_MARGIN)

# Layout stages
$(RECOVERY_DIR)/15_recovery.odb: $(RECOVERY_START) $(RECOVERY_DIR)/plan/remove.txt $(ROUTE_COMMON) \
		flow/recovery_settings.tcl flow/recovery.tcl
	$(call recovery_stage,recovery)

$(RECOVERY_DIR)/16_recovery_repair.odb: $(RECOVERY_DIR)/15_recovery.odb $(ROUTE_COMMON) flow/recovery_repair.tcl
	$(call recovery_stage,recovery_repair)

$(RECOVERY_DIR)/16_recovery_inputs.odb: $(RECOVERY_DIR)/16_recovery_repair.odb $(ROUTE_COMMON) flow/recovery_inputs.tcl
	$(call recovery_stage,recovery_inputs)

$(RECOVERY_DIR)/17_recovery_shift.odb: $(RECOVERY_DIR)/16_recovery_inputs.odb $(ROUTE_COMMON) $(RECOVERY_SHIFT_SDC) \
		flow/recovery_shift.tcl
	$(call recovery_stage,recovery_shift)

recovery: recovery_final
recovery_final: $(RECOVERY_FINAL)/rx_deaggregator.gds
$(RECOVERY_FINAL)/rx_deaggregator.def: $(RECOVERY_DIR)/17_recovery_shift.odb $(ROUTE_COMMON) flow/recovery_final.tcl
	$(call recovery_stage,recovery_final)

$(RECOVERY_FINAL)/rx_deaggregator.odb $(RECOVERY_FINAL)/rx_deaggregator.v $(RECOVERY_FINAL)/rx_deaggregator.spef: \
	$(RECOVERY_FINAL)/rx_deaggregator.def

$(RECOVERY_FINAL)/rx_deaggregator.gds: $(RECOVERY_FINAL)/rx_deaggregator.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ --top rx_deaggregator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '^fake' > $(RECOVERY_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -5 $(RECOVERY_DIR)/logs/gds_merge.log; exit 1; }
	tail -1 $(RECOVERY_DIR)/logs/gds_merge.log

# Hand-off views of release 1.2, with its own shift constraints
RECOVERY_VIEWS_DIR := build/views_1.2
RECOVERY_VIEWS_COMMITTED := views/1.2

.PHONY: recovery_views recovery_views_commit
recovery_views: $(RECOVERY_FINAL)/rx_deaggregator.gds
	$(MAKE) views FLOW_DIR=$(RECOVERY_DIR) VIEWS_DIR=$(RECOVERY_VIEWS_DIR) SDC_shift=$(RECOVERY_SHIFT_SDC) \
	  -o $(RECOVERY_FINAL)/rx_deaggregator.def -o $(RECOVERY_FINAL)/rx_deaggregator.gds
	python3 scripts/lef_symmetry.py $(RECOVERY_VIEWS_DIR)/rx_deaggregator.lef X

recovery_views_commit: recovery_views
	mkdir -p $(RECOVERY_VIEWS_COMMITTED)
	cp $(addprefix $(RECOVERY_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(RECOVERY_VIEWS_COMMITTED)/

# The project's own checks on the recovery's database: floorplan, clock tree, cells and scan flush
RECOVERY_CHECKS_DIR := build/checks_recovery
RECOVERY_SCAN_DIR := build/scan_flush_recovery

.PHONY: recovery_checks recovery_check_floorplan recovery_check_clock_tree recovery_check_cells recovery_scan_flush
recovery_checks: recovery_check_floorplan recovery_check_clock_tree recovery_check_cells recovery_scan_flush

recovery_check_floorplan: $(RECOVERY_FINAL)/rx_deaggregator.def
	python3 scripts/check_eco_floorplan.py $<

recovery_check_clock_tree recovery_check_cells: CHECKS_DIR := $(RECOVERY_CHECKS_DIR)
recovery_check_clock_tree: $(RECOVERY_FINAL)/rx_deaggregator.odb $(RECOVERY_FINAL)/rx_deaggregator.spef
	$(call run_check,check_clock_tree,DATABASE=$(RECOVERY_FINAL)/rx_deaggregator.odb \
	  SPEF=$(RECOVERY_FINAL)/rx_deaggregator.spef ESTIMATE_PARASITICS=0 REPORTS_DIR=$(RECOVERY_DIR)/reports)

recovery_check_cells: $(RECOVERY_FINAL)/rx_deaggregator.odb
	$(call run_check,check_cells,DATABASE=$(RECOVERY_FINAL)/rx_deaggregator.odb)

# The recovery adds no flop, so the chains keep release 1.1's lengths.
recovery_scan_flush: $(RECOVERY_FINAL)/rx_deaggregator.v $(ECO_DIR)/scan_chains.txt
	$(MAKE) scan_flush SCAN_NETLIST=$(RECOVERY_FINAL)/rx_deaggregator.v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  SCAN_DIR=$(RECOVERY_SCAN_DIR)

# Tables of the record: release 1.1 against 1.2
.PHONY: recovery_tables
recovery_tables: recovery_analysis $(foreach run,$(RECOVERY_ANALYSES),$(RECOVERY_DIR)/analysis_after/$(run)/padding.tsv)

# Endpoints behind the functional hold buffers of release 1.1, at FF and SS
.PHONY: recovery_hold_endpoints
recovery_hold_endpoints: $(RECOVERY_START) $(RECOVERY_START_SPEF) scripts/hold_buffer_endpoints.tcl
	mkdir -p $(RECOVERY_DIR)/hold_endpoints
	for corner in FF SS; do \
	  DATABASE=$(RECOVERY_START) SPEF=$(RECOVERY_START_SPEF) CORNER=$$corner \
	    OUTPUT=$(RECOVERY_DIR)/hold_endpoints/func_$$corner.tsv $(LAYOUT) scripts/hold_buffer_endpoints.tcl \
	    > $(RECOVERY_DIR)/hold_endpoints/func_$$corner.log 2>&1 || { tail -5 $(RECOVERY_DIR)/hold_endpoints/func_$$corner.log; exit 1; }; \
	  tail -1 $(RECOVERY_DIR)/hold_endpoints/func_$$corner.log; \
	done
