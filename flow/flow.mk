# Layout stages from RTL to a detailed placement with scan chains

FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST := $(FLOW_DIR)/synth/rx_deaggregator.v
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/reports.tcl $(CONSTRAINTS) $(GRADE_INPUTS)
ROUTE_COMMON := flow/settings.tcl flow/route_settings.tcl flow/corner_libraries.tcl flow/reports.tcl $(CONSTRAINTS) \
	$(GRADE_INPUTS)
SKEW_SCHEDULE := flow/skew_schedule.tcl flow/skew_schedule.csv

include $(dir $(FLOW_MAKEFILE))../tools/tools.mk

run_stage = mkdir -p $(FLOW_DIR)/logs && NETLIST=$(NETLIST) RESULTS_DIR=$(FLOW_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

.PHONY: synth floorplan scan_swap global_place scan_stitch detail_place place clock_tree scan_reorder timing_repair shift_repair global_route detailed_route route eco shift_eco final ir_drop congestion check_constraints check_floorplan check_floorplan_bad signoff_early flow_ci

synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(CONSTRAINTS) $(GRADE_INPUTS) tools/synth.tcl flow/libraries.tcl flow/settings.tcl
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTHESIZE) $(FLOW_DIR)/synth $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macro_place.tcl flow/short_row_taps.tcl flow/pdn.tcl flow/pin_place.tcl
	$(call run_stage,floorplan)

scan_swap: $(FLOW_DIR)/2_scan_swap.odb
$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
	$(call run_stage,scan_swap)

global_place: $(FLOW_DIR)/3_global_place.odb
$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/2_scan_swap.odb $(FLOW_COMMON) flow/global_place.tcl $(SKEW_SCHEDULE)
	$(call run_stage,global_place)

scan_stitch: $(FLOW_DIR)/4_scan_stitch.odb
$(FLOW_DIR)/4_scan_stitch.odb: $(FLOW_DIR)/3_global_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl $(SKEW_SCHEDULE)
	$(call run_stage,scan_stitch)

detail_place: $(FLOW_DIR)/5_detail_place.odb
$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/4_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl
	$(call run_stage,detail_place)

place: detail_place

clock_tree: $(FLOW_DIR)/6_clock_tree.odb
$(FLOW_DIR)/6_clock_tree.odb: $(FLOW_DIR)/5_detail_place.odb $(ROUTE_COMMON) $(SKEW_SCHEDULE) flow/clock_tree.tcl \
	flow/clock_distribution.tcl flow/clock_gate_clones.tcl
	$(call run_stage,clock_tree)

scan_reorder: $(FLOW_DIR)/6_scan_reorder.odb
$(FLOW_DIR)/6_scan_reorder.odb: $(FLOW_DIR)/6_clock_tree.odb $(ROUTE_COMMON) flow/scan_reorder.tcl
	$(call run_stage,scan_reorder)

timing_repair: $(FLOW_DIR)/7_timing_repair.odb
$(FLOW_DIR)/7_timing_repair.odb: $(FLOW_DIR)/6_scan_reorder.odb $(ROUTE_COMMON) flow/timing_repair.tcl
	$(call run_stage,timing_repair)

shift_repair: $(FLOW_DIR)/7_shift_repair.odb
$(FLOW_DIR)/7_shift_repair.odb: $(FLOW_DIR)/7_timing_repair.odb $(ROUTE_COMMON) flow/shift_repair.tcl
	$(call run_stage,shift_repair)

global_route: $(FLOW_DIR)/8_global_route.odb
$(FLOW_DIR)/8_global_route.odb: $(FLOW_DIR)/7_shift_repair.odb $(ROUTE_COMMON) flow/global_route.tcl
	$(call run_stage,global_route)

detailed_route: $(FLOW_DIR)/9_route.odb
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/8_global_route.odb $(ROUTE_COMMON) flow/detailed_route.tcl
	$(call run_stage,detailed_route)

route: detailed_route

eco: $(FLOW_DIR)/10_eco.odb
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/9_route.odb $(ROUTE_COMMON) flow/eco.tcl
	$(call run_stage,eco)

shift_eco: $(FLOW_DIR)/11_shift_eco.odb
$(FLOW_DIR)/11_shift_eco.odb: $(FLOW_DIR)/10_eco.odb $(ROUTE_COMMON) flow/shift_eco.tcl
	$(call run_stage,shift_eco)

final: $(FLOW_DIR)/final/rx_deaggregator.gds
$(FLOW_DIR)/final/rx_deaggregator.def: $(FLOW_DIR)/11_shift_eco.odb $(ROUTE_COMMON) flow/final.tcl
	$(call run_stage,final)

# The kit's cell layouts replace the LEF abstracts; the fake memories have no layout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(FLOW_DIR)/final/rx_deaggregator.gds: $(FLOW_DIR)/final/rx_deaggregator.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ --top rx_deaggregator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '^fake' > $(FLOW_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/gds_merge.log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/gds_merge.log

ir_drop: $(FLOW_DIR)/5_detail_place.odb flow/ir_drop.tcl
	$(call run_stage,ir_drop)
	cat $(FLOW_DIR)/reports/ir_drop.rpt

congestion: $(FLOW_DIR)/5_detail_place.odb flow/congestion.tcl
	$(call run_stage,congestion)
	grep -E "Total|overflow" $(FLOW_DIR)/logs/congestion.log | tail -12

check_constraints: $(FLOW_DIR)/4_scan_stitch.odb flow/check_constraints.tcl
	mkdir -p $(FLOW_DIR)/reports
	for mode in func shift; do \
	  MODE=$$mode RESULTS_DIR=$(FLOW_DIR) $(LAYOUT) flow/check_constraints.tcl > $(FLOW_DIR)/logs/check_constraints_$$mode.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/check_constraints_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_DIR)/logs/check_constraints_$$mode.log; \
	done

# The floorplan check runs on the stitched placement, before any repair adds buffers.
check_floorplan: $(FLOW_DIR)/4_scan_stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/4_scan_stitch.def

# A rotated macro, a pin on the wrong side, a wide outline and no chains must each be caught.
check_floorplan_bad:
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def > $(FLOW_DIR)/reports/floorplan_bad.txt; test $$? -eq 1
	grep -q "is placed E, not R0 or MY" $(FLOW_DIR)/reports/floorplan_bad.txt
	grep -q "frame_valid lies at .* not on the west edge" $(FLOW_DIR)/reports/floorplan_bad.txt
	grep -q "not about 3:2" $(FLOW_DIR)/reports/floorplan_bad.txt
	grep -q "0 of 16 scan chains" $(FLOW_DIR)/reports/floorplan_bad.txt
	@echo "the floorplan check rejects tests/cases/floorplan_bad.def"

# Constraints and taps of the stitched placement against the specification's limits
signoff_early: $(FLOW_DIR)/4_scan_stitch.odb
	signoff run signoff/rx_deaggregator.toml --early $(FLOW_DIR)/4_scan_stitch.def --out build/signoff/early

flow_ci: check_constraints check_floorplan check_floorplan_bad equivalence_placed
include $(dir $(FLOW_MAKEFILE))checks.mk
