# Release 2.2: the frames_dropped status bit, made from release 2.1's spare cells by metal and via
# changes alone. The patches in eco/frames_dropped/ change a copy of release 2.0's patched RTL,
# testbench, cases and model; synthesis of that copy is the reference for the equivalence check.

METAL_ECO_DIR := build/metal_eco
METAL_ECO_SOURCE := $(METAL_ECO_DIR)/source
METAL_ECO_PATCHES := $(sort $(wildcard eco/frames_dropped/*.patch))
METAL_ECO_DESIGN := $(METAL_ECO_DIR)/design.json
METAL_ECO_START := $(SPARE_FINAL)/rx_deaggregator.odb
METAL_ECO_FINAL := $(METAL_ECO_DIR)/final
METAL_ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_ECO_DESIGN)'))['files']))" 2>/dev/null)

.PHONY: metal_eco_source metal_eco_bench metal_eco_synth

# Release 2.0's patched copy with the change on top, at the grade's core_clk period
metal_eco_source: $(METAL_ECO_DESIGN)
$(METAL_ECO_DESIGN): $(ECO_DIR)/design.json $(METAL_ECO_PATCHES) scripts/eco_design.py
	rm -rf $(METAL_ECO_SOURCE) && mkdir -p $(METAL_ECO_DIR)
	cp -r $(ECO_SOURCE) $(METAL_ECO_SOURCE)
	for patch in $(METAL_ECO_PATCHES); do patch -s -p1 -d $(METAL_ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(METAL_ECO_SOURCE) $@ --clock core_clk=$(GRADE_PERIOD_NS)

# Reference model's tests, then testbench, coverage and mutants on the patched copy
metal_eco_bench: $(METAL_ECO_DESIGN)
	python3 -m unittest discover -s $(METAL_ECO_SOURCE)/model
	signoff run $(METAL_ECO_SIGNOFF_CONFIG) --only design,bench,coverage,mutants \
	  --out build/signoff/metal_eco_bench -j $(SIGNOFF_JOBS)

# Synthesis of the patched copy with the grade's settings and constraints
metal_eco_synth: $(METAL_ECO_DESIGN)
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) $(MAKE) synth FLOW_DIR=$(METAL_ECO_DIR) RTL_FILES="$(METAL_ECO_RTL)" \
	  CONSTRAINTS="$(GRADE_CONSTRAINTS)" GRADE_INPUTS="$(GRADE_SETTINGS_FILE) $(GRADE_SKEW_SCHEDULE) $(GRADE_PINS)"

# Plan figures from release 2.1's database, one mode and corner a session (runs/metal_eco_plan.rst)
METAL_ECO_PLAN_DIR := $(METAL_ECO_DIR)/plan
METAL_ECO_PLAN_RUNS := func_SS func_TT func_FF shift_SS shift_FF
METAL_ECO_INPUTS := flow/metal_eco_change.csv flow/metal_eco_settings.tcl flow/metal_eco_edit.tcl

$(METAL_ECO_PLAN_DIR)/timing_%.tsv: $(METAL_ECO_START) $(SPARE_FINAL)/rx_deaggregator.spef $(METAL_ECO_INPUTS) \
	flow/metal_eco_plan.tcl scripts/spef_without_nets.py $(GRADE_SETTINGS_FILE)
	mkdir -p $(METAL_ECO_PLAN_DIR) && GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) START_DB=$(METAL_ECO_START) \
	  SPEF=$(SPARE_FINAL)/rx_deaggregator.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  PLAN_DIR=$(METAL_ECO_PLAN_DIR) $(LAYOUT) flow/metal_eco_plan.tcl > $(METAL_ECO_PLAN_DIR)/$*.log 2>&1 \
	  || { tail -20 $(METAL_ECO_PLAN_DIR)/$*.log; exit 1; }

.PHONY: metal_eco_plan
metal_eco_plan: $(foreach run,$(METAL_ECO_PLAN_RUNS),$(METAL_ECO_PLAN_DIR)/timing_$(run).tsv) scripts/metal_eco_plan.py
	python3 scripts/metal_eco_plan.py $(METAL_ECO_PLAN_DIR) --runs $(METAL_ECO_PLAN_RUNS) \
	  --spare-signoff-power 256.2184 --report runs/metal_eco_plan.rst --generator "make metal_eco_plan"

# The stage and the final views
metal_eco_stage = mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports && GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	START_DB=$(METAL_ECO_START) METAL_ECO_DIR=$(METAL_ECO_DIR) RESULTS_DIR=$(METAL_ECO_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(METAL_ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(METAL_ECO_DIR)/logs/$(1).log; exit 1; }

.PHONY: metal_eco_final
ifneq ($(METAL_ECO_DIR),$(FLOW_DIR))
# Three sessions: the edit, the route of the changed and new nets with every other wire held as a
# special wire in a scratch session read from the edited DEF, and the splice of their wiring into
# the edited database
$(METAL_ECO_DIR)/18_metal_eco_edit.def: $(METAL_ECO_START) $(METAL_ECO_INPUTS) $(ROUTE_COMMON) $(GRADE_SETTINGS_FILE) \
	flow/metal_eco.tcl flow/metal_eco_wires.tcl
	$(call metal_eco_stage,metal_eco)
	grep "^metal ECO:" $(METAL_ECO_DIR)/logs/metal_eco.log

$(METAL_ECO_DIR)/18_metal_eco_edit.odb: $(METAL_ECO_DIR)/18_metal_eco_edit.def

$(METAL_ECO_DIR)/18_metal_eco_route.def: $(METAL_ECO_DIR)/18_metal_eco_edit.def flow/metal_eco_route.tcl
	$(call metal_eco_stage,metal_eco_route)
	grep "^metal ECO route:" $(METAL_ECO_DIR)/logs/metal_eco_route.log

$(METAL_ECO_DIR)/18_metal_eco_nets.def: $(METAL_ECO_DIR)/18_metal_eco_route.def scripts/def_nets.py
	python3 scripts/def_nets.py $< --nets $(METAL_ECO_DIR)/reports/route_nets.txt -o $@

$(METAL_ECO_DIR)/19_metal_eco.odb: $(METAL_ECO_DIR)/18_metal_eco_edit.odb $(METAL_ECO_DIR)/18_metal_eco_nets.def \
	flow/metal_eco_splice.tcl flow/metal_eco_wires.tcl
	$(call metal_eco_stage,metal_eco_splice)
	grep "^metal ECO" $(METAL_ECO_DIR)/logs/metal_eco_splice.log

$(METAL_ECO_FINAL)/rx_deaggregator.def: $(METAL_ECO_DIR)/19_metal_eco.odb $(ROUTE_COMMON) flow/metal_eco_final.tcl
	$(call metal_eco_stage,metal_eco_final)

$(METAL_ECO_FINAL)/rx_deaggregator.odb $(METAL_ECO_FINAL)/rx_deaggregator.v $(METAL_ECO_FINAL)/rx_deaggregator.spef: \
	$(METAL_ECO_FINAL)/rx_deaggregator.def

$(METAL_ECO_FINAL)/rx_deaggregator.gds: $(METAL_ECO_FINAL)/rx_deaggregator.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ --top rx_deaggregator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '^fake' > $(METAL_ECO_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -5 $(METAL_ECO_DIR)/logs/gds_merge.log; exit 1; }
	tail -1 $(METAL_ECO_DIR)/logs/gds_merge.log
endif

metal_eco_final: $(METAL_ECO_FINAL)/rx_deaggregator.gds

# The built change timed one mode and corner a session with the flow's parasitics: the plan's
# endpoints and leaf (runs/metal_eco_built.rst) and the worst paths through the new nets
METAL_ECO_TIMING_DIR := $(METAL_ECO_DIR)/timing
METAL_ECO_BUILD_NAME ?= metal ECO build of $(shell git rev-parse --short HEAD)

$(METAL_ECO_TIMING_DIR)/timing_%.tsv: $(METAL_ECO_FINAL)/rx_deaggregator.def flow/metal_eco_timing.tcl $(GRADE_SETTINGS_FILE)
	mkdir -p $(METAL_ECO_TIMING_DIR) && GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) DATABASE=$(METAL_ECO_FINAL)/rx_deaggregator.odb \
	  SPEF=$(METAL_ECO_FINAL)/rx_deaggregator.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  OUTPUT_DIR=$(METAL_ECO_TIMING_DIR) $(LAYOUT) flow/metal_eco_timing.tcl > $(METAL_ECO_TIMING_DIR)/$*.log 2>&1 \
	  || { tail -20 $(METAL_ECO_TIMING_DIR)/$*.log; exit 1; }

.PHONY: metal_eco_timing
metal_eco_timing: $(foreach run,$(METAL_ECO_PLAN_RUNS),$(METAL_ECO_TIMING_DIR)/timing_$(run).tsv) scripts/metal_eco_built.py
	python3 scripts/metal_eco_built.py $(METAL_ECO_TIMING_DIR) --runs $(METAL_ECO_PLAN_RUNS) \
	  --report runs/metal_eco_built.rst --paths-dir runs/paths/2.2 --build "$(METAL_ECO_BUILD_NAME)"

# Hand-off views of release 2.2, with release 2.0's constraints
METAL_ECO_VIEWS_DIR := build/views_2.2
METAL_ECO_VIEWS_COMMITTED := views/2.2
metal_eco_make = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) $(MAKE) FLOW_DIR=$(METAL_ECO_DIR) CONSTRAINTS="$(GRADE_CONSTRAINTS)" \
	GRADE_INPUTS="$(GRADE_SETTINGS_FILE) $(GRADE_SKEW_SCHEDULE) $(GRADE_PINS)" GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	-o $(METAL_ECO_FINAL)/rx_deaggregator.def -o $(METAL_ECO_FINAL)/rx_deaggregator.gds

.PHONY: metal_eco_views metal_eco_views_commit metal_eco_checks metal_eco_slack metal_eco_picture metal_eco_worst_paths

metal_eco_views: metal_eco_final
	$(metal_eco_make) views VIEWS_DIR=$(METAL_ECO_VIEWS_DIR) SDC_shift=$(GRADE_SHIFT_SDC)
	python3 scripts/lef_symmetry.py $(METAL_ECO_VIEWS_DIR)/rx_deaggregator.lef X

metal_eco_views_commit: metal_eco_views
	mkdir -p $(METAL_ECO_VIEWS_COMMITTED)
	cp $(addprefix $(METAL_ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(METAL_ECO_VIEWS_COMMITTED)/

# Chain lengths of release 2.2: release 2.0's, with the new bit in the chain of its clock leaf
METAL_ECO_SCAN_CHAIN := scan_in[7]
$(METAL_ECO_DIR)/scan_chains.txt: $(GRADE_DIR)/scan_chains.txt flow/metal_eco.mk
	mkdir -p $(METAL_ECO_DIR)
	awk '$$1 == "$(METAL_ECO_SCAN_CHAIN)" { if (NF != 5) exit 1; $$3 += 1; $$5 += 1; found = 1 } { print } \
	  END { if (!found) exit 1 }' $< > $@

# Setup and hold of release 2.2's sign-off run against release 2.1's, mode by mode and corner by
# corner (runs/slack_2.1.csv, from release 2.1's sign-off report), at most 2 ps under
METAL_ECO_SIGNOFF_RUN ?= build/signoff/rx_deaggregator_metal_eco
metal_eco_slack:
	python3 scripts/spare_slack.py compare $(METAL_ECO_SIGNOFF_RUN)/report.json runs/slack_2.1.csv --allowance-ns 0.002

# The project's own checks on release 2.2's database: the spares with the change's used list,
# slack against release 2.1 (after the sign-off run), floorplan, clock tree, cells and the scan
# flush with the restitched chain
METAL_ECO_CHECKS_DIR := build/checks_metal_eco
metal_eco_checks: metal_eco_final $(METAL_ECO_DIR)/scan_chains.txt
	status=0; \
	$(call check_spares,$(METAL_ECO_FINAL)/rx_deaggregator.def --cluster flow/spare_cluster.csv \
	  --clusters flow/spare_clusters.csv) --band $(call SPARE_SETTING,issue_band_width) \
	  --strap-min-length $(call SPARE_SETTING,strap_min_length) --max-reach $(SPARE_MAX_REACH) \
	  --used $(METAL_ECO_DIR)/reports/spare_used.txt || status=1; \
	$(MAKE) metal_eco_slack || status=1; \
	python3 scripts/check_eco_floorplan.py $(METAL_ECO_FINAL)/rx_deaggregator.def || status=1; \
	$(metal_eco_make) -k check_clock_tree check_cells CHECKS_DIR=$(METAL_ECO_CHECKS_DIR) \
	  ROUTED_DB=$(METAL_ECO_FINAL)/rx_deaggregator.odb || status=1; \
	$(metal_eco_make) -k scan_flush SCAN_NETLIST=$(METAL_ECO_FINAL)/rx_deaggregator.v \
	  SCAN_CHAINS=$(METAL_ECO_DIR)/scan_chains.txt SCAN_DIR=build/scan_flush_metal_eco || status=1; \
	exit $$status

# The used spares and the new wires over the block, and around the change
METAL_ECO_ZOOM := 30,280,90,316
metal_eco_picture: IMAGES_DIR := doc/images/2.2
metal_eco_picture: PICTURES_DIR := build/pictures_2.2
metal_eco_picture: $(METAL_ECO_FINAL)/rx_deaggregator.def scripts/layout_drawing.py
	mkdir -p doc/images/2.2
	$(call run_picture,$(DRAW) metal_eco $< $(PICTURES_DIR)/metal_eco.png --lef $(PICTURE_LEF) --width 600 \
	  --nets $(METAL_ECO_DIR)/reports/rerouted_nets.txt --used $(METAL_ECO_DIR)/reports/spare_used.txt \
	  --title "Release 2.2",metal_eco)
	$(call run_picture,$(DRAW) metal_eco $< $(PICTURES_DIR)/metal_eco_detail.png --lef $(PICTURE_LEF) --width 700 \
	  --nets $(METAL_ECO_DIR)/reports/rerouted_nets.txt --used $(METAL_ECO_DIR)/reports/spare_used.txt \
	  --mark 0.6 --wire-width 0.1 --zoom $(METAL_ECO_ZOOM) --title "Release 2.2",metal_eco_detail)

metal_eco_worst_paths:
	$(MAKE) worst_paths SIGNOFF_RUN=$(METAL_ECO_SIGNOFF_RUN) PATHS_DIR=runs/paths/2.2 \
	  BUILD_NAME="$(METAL_ECO_BUILD_NAME)"

# The splice's DEF reader and the built-timing tables on bad inputs: a listed net that the DEF
# lacks, a listed net without wiring, and a slack that is no number
METAL_ECO_CASE := tests/cases/metal_eco
.PHONY: metal_eco_bad
metal_eco_bad:
	mkdir -p build/checks_metal_eco
	python3 scripts/def_nets.py $(METAL_ECO_CASE)/routed.def --nets $(METAL_ECO_CASE)/nets_good.txt \
	  -o build/checks_metal_eco/nets_good.def
	grep -q "^NETS 2 ;" build/checks_metal_eco/nets_good.def
	grep -q "NEW M1 ( 3200 1350 ) RECT" build/checks_metal_eco/nets_good.def
	python3 scripts/def_nets.py $(METAL_ECO_CASE)/routed.def --nets $(METAL_ECO_CASE)/nets_missing.txt \
	  -o build/checks_metal_eco/nets_bad.def > build/checks_metal_eco/nets_missing.txt 2>&1; test $$? -eq 1
	grep -q "1 nets are not in .*: no_such_net" build/checks_metal_eco/nets_missing.txt
	python3 scripts/def_nets.py $(METAL_ECO_CASE)/routed.def --nets $(METAL_ECO_CASE)/nets_open.txt \
	  -o build/checks_metal_eco/nets_bad.def > build/checks_metal_eco/nets_open.txt 2>&1; test $$? -eq 1
	grep -q "1 nets have no wiring: open_c" build/checks_metal_eco/nets_open.txt
	python3 scripts/metal_eco_built.py $(METAL_ECO_CASE)/timing_bad --runs func_SS --report build/checks_metal_eco/bad.rst \
	  --paths-dir build/checks_metal_eco/paths_bad --build case > build/checks_metal_eco/timing_bad.txt 2>&1; test $$? -eq 1
	grep -q "x is no number" build/checks_metal_eco/timing_bad.txt
	@echo "the splice's net reader and the built-timing tables reject their bad inputs"
