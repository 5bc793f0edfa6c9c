# Release 2.0: the 1.1 GHz grade of the block
# The grade is built from synthesis by the stages of release 1.0, from release 1.1's patched RTL,
# with its own settings file, constraints and skew schedule. Its build needs nothing of the 1.x
# layouts; its sign-off compares its outline and pins with release 1.2's routed DEF.

GRADE_DIR := build/grade
GRADE_SETTINGS_FILE := flow/grade_1100.tcl
GRADE_SKEW_SCHEDULE := flow/grade_1100_skew_schedule.csv
GRADE_PINS := views/1.2/rx_deaggregator.lef
GRADE_CONSTRAINTS := constraints/environment.sdc $(wildcard constraints/release_2.0/*.sdc)
GRADE_SHIFT_SDC := constraints/release_2.0/shift.sdc
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FINAL := $(GRADE_DIR)/final
GRADE_PERIOD_NS := 0.909
GRADE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))" 2>/dev/null)

# The stages of flow/flow.mk in the grade's folder, with its settings
grade_make = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) $(MAKE) FLOW_DIR=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL)" \
	CONSTRAINTS="$(GRADE_CONSTRAINTS)" GRADE_INPUTS="$(GRADE_SETTINGS_FILE) $(GRADE_SKEW_SCHEDULE) $(GRADE_PINS)" \
	GRADE_SETTINGS=$(GRADE_SETTINGS_FILE)

.PHONY: grade_source grade_synth grade_place grade_clock_tree grade_global_route grade_final grade_views \
	grade_views_commit grade_checks grade_analysis grade_analysis_final grade_classes_bad

# Release 1.1's patched copy (make eco_source, which only applies the patches, so that the ECO's
# planted faults apply to the grade too), with the grade's core_clk period in its design description
grade_source: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(ECO_DIR)/design.json scripts/eco_design.py
	mkdir -p $(GRADE_DIR)
	python3 scripts/eco_design.py $(ECO_SOURCE) $@ --clock core_clk=$(GRADE_PERIOD_NS)

grade_synth: $(GRADE_DESIGN)
	$(grade_make) synth

grade_place: $(GRADE_DESIGN)
	$(grade_make) detail_place

grade_clock_tree: $(GRADE_DESIGN)
	$(grade_make) scan_reorder

grade_global_route: $(GRADE_DESIGN)
	$(grade_make) global_route

grade_final: $(GRADE_DESIGN)
	$(grade_make) final

# Hand-off views of release 2.0
GRADE_VIEWS_DIR := build/views_2.0
GRADE_VIEWS_COMMITTED := views/2.0

grade_views: grade_final
	$(grade_make) views VIEWS_DIR=$(GRADE_VIEWS_DIR) SDC_shift=$(GRADE_SHIFT_SDC)
	python3 scripts/lef_symmetry.py $(GRADE_VIEWS_DIR)/rx_deaggregator.lef X

grade_views_commit: grade_views
	mkdir -p $(GRADE_VIEWS_COMMITTED)
	cp $(addprefix $(GRADE_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(GRADE_VIEWS_COMMITTED)/

# The project's own checks on the grade's database: floorplan, clock tree, cells and scan flush
grade_checks: grade_final
	status=0; \
	$(grade_make) -k check_floorplan || status=1; \
	$(grade_make) -k check_clock_tree check_cells CHECKS_DIR=build/checks_grade ROUTED_DB=$(GRADE_FINAL)/rx_deaggregator.odb \
	  || status=1; \
	$(grade_make) -k scan_flush SCAN_NETLIST=$(GRADE_FINAL)/rx_deaggregator.v SCAN_DIR=build/scan_flush_grade || status=1; \
	$(MAKE) scan_reorder_bad FLOW_DIR=$(GRADE_DIR) || status=1; \
	exit $$status

# A routed database timed with the grade's constraints, one session a mode and corner, and its
# failing endpoints by class: release 1.2's (the analysis before the grade's first run) and the
# grade's own
GRADE_ANALYSIS_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

grade_analysis_run = mkdir -p $(1) && DATABASE=$(2)/rx_deaggregator.odb SPEF=$(2)/rx_deaggregator.spef \
	MODE=$(word 1,$(subst _, ,$(3))) CORNER=$(word 2,$(subst _, ,$(3))) \
	SDC=constraints/release_2.0/$(word 1,$(subst _, ,$(3))).sdc OUTPUT=$(1)/$(3).tsv \
	$(LAYOUT) scripts/grade_analysis.tcl > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }; \
	tail -1 $(1)/$(3).log

$(GRADE_DIR)/analysis_1.2/%.tsv: $(RECOVERY_FINAL)/rx_deaggregator.def scripts/grade_analysis.tcl $(GRADE_CONSTRAINTS)
	$(call grade_analysis_run,$(GRADE_DIR)/analysis_1.2,$(RECOVERY_FINAL),$*)

$(GRADE_DIR)/analysis/%.tsv: $(GRADE_FINAL)/rx_deaggregator.def scripts/grade_analysis.tcl $(GRADE_CONSTRAINTS)
	$(call grade_analysis_run,$(GRADE_DIR)/analysis,$(GRADE_FINAL),$*)

grade_analysis grade_analysis_final: scripts/grade_classes.py
grade_analysis: $(foreach run,$(GRADE_ANALYSIS_RUNS),$(GRADE_DIR)/analysis_1.2/$(run).tsv)
	python3 scripts/grade_classes.py $(GRADE_DIR)/analysis_1.2 $(GRADE_ANALYSIS_RUNS) --units | tee $(GRADE_DIR)/analysis_1.2/classes.txt

grade_analysis_final: $(foreach run,$(GRADE_ANALYSIS_RUNS),$(GRADE_DIR)/analysis/$(run).tsv)
	python3 scripts/grade_classes.py $(GRADE_DIR)/analysis $(GRADE_ANALYSIS_RUNS) --units | tee $(GRADE_DIR)/analysis/classes.txt

# A table with a line that does not parse, and one with a path that fits no class, must each stop
# the class count.
grade_classes_bad:
	mkdir -p $(GRADE_DIR)
	! python3 scripts/grade_classes.py tests/cases/grade_classes_bad func_SS > $(GRADE_DIR)/classes_bad.txt 2>&1
	grep -q "line 3 does not parse" $(GRADE_DIR)/classes_bad.txt
	! python3 scripts/grade_classes.py tests/cases/grade_classes_bad func_FF > $(GRADE_DIR)/classes_bad.txt 2>&1
	grep -q "no class for floating_net" $(GRADE_DIR)/classes_bad.txt
	@echo "the class count rejects the tables of tests/cases/grade_classes_bad"

# Constraints and taps of the grade's stitched placement against its limits, for CI
.PHONY: grade_early
grade_early: $(GRADE_DESIGN)
	$(grade_make) scan_stitch
	signoff run signoff/rx_deaggregator_1100mhz.toml --early $(GRADE_DIR)/4_scan_stitch.def --out build/signoff/grade_early

# Leaf chains against a schedule whose early group is narrower than the one that the chains were
# stitched with must stop the reorder, rather than mix the groups in one segment.
.PHONY: scan_reorder_bad
scan_reorder_bad: $(FLOW_DIR)/6_clock_tree.odb
	rm -rf $(FLOW_DIR)/reorder_bad && mkdir -p $(FLOW_DIR)/reorder_bad
	cp $(FLOW_DIR)/6_clock_tree.odb $(FLOW_DIR)/reorder_bad/
	! GRADE_SETTINGS=tests/cases/scan_leaf_chains_split_group.tcl RESULTS_DIR=$(FLOW_DIR)/reorder_bad \
	  $(LAYOUT) flow/scan_reorder.tcl > $(FLOW_DIR)/reorder_bad/scan_reorder.log 2>&1
	grep -q "mixes core_clk and core_clk offset group" $(FLOW_DIR)/reorder_bad/scan_reorder.log
	@echo "the leaf-chain reorder rejects a segment that mixes the offset group with the rest"

# Layout and clock tree pictures of release 2.0, and the worst paths of its sign-off run
GRADE_BUILD_NAME ?= grade build of $(shell git rev-parse --short HEAD)

.PHONY: grade_pictures grade_worst_paths
grade_pictures:
	mkdir -p doc/images/2.0
	$(MAKE) doc/images/2.0/routed.png doc/images/2.0/clock_tree.png FLOW_DIR=$(GRADE_DIR) IMAGES_DIR=doc/images/2.0 \
	  PICTURES_DIR=build/pictures_2.0

grade_worst_paths:
	$(MAKE) worst_paths SIGNOFF_RUN=build/signoff/rx_deaggregator_1100mhz PATHS_DIR=runs/paths/2.0 \
	  BUILD_NAME="$(GRADE_BUILD_NAME)"

# Scan padding by place in the chains of release 2.0, against release 1.2's (runs/power_recovery.rst)
GRADE_PADDING_DIR := $(GRADE_DIR)/padding
GRADE_PADDING_RUNS := func_FF func_SS shift_FF shift_SS

$(GRADE_PADDING_DIR)/%/padding.tsv: $(GRADE_FINAL)/rx_deaggregator.def scripts/recovery_analysis.tcl $(GRADE_CONSTRAINTS)
	mkdir -p $(GRADE_PADDING_DIR) && GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) DATABASE=$(GRADE_FINAL)/rx_deaggregator.odb \
	  SPEF=$(GRADE_FINAL)/rx_deaggregator.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/release_2.0/$(word 1,$(subst _, ,$*)).sdc OUTPUT_DIR=$(GRADE_PADDING_DIR) \
	  $(LAYOUT) scripts/recovery_analysis.tcl > $(GRADE_PADDING_DIR)/$*.log 2>&1 || { tail -20 $(GRADE_PADDING_DIR)/$*.log; exit 1; }

.PHONY: grade_scan_padding
grade_scan_padding: $(foreach run,$(GRADE_PADDING_RUNS),$(GRADE_PADDING_DIR)/$(run)/padding.tsv) scripts/recovery_tables.py
	python3 scripts/recovery_tables.py $(GRADE_PADDING_DIR) build/signoff/rx_deaggregator_1100mhz --margin 20 \
	  | tee $(GRADE_PADDING_DIR)/padding.rst

# The scan-only cells at the chains' heads and tails by the stage that made them, and a copy of the
# tables with a slack that does not parse, which must stop the count
.PHONY: grade_scan_ends scan_ends_bad
grade_scan_ends: $(foreach run,$(GRADE_PADDING_RUNS),$(GRADE_PADDING_DIR)/$(run)/padding.tsv) scripts/scan_ends.py
	python3 scripts/scan_ends.py $(GRADE_PADDING_DIR) | tee $(GRADE_PADDING_DIR)/scan_ends.rst

scan_ends_bad:
	mkdir -p $(GRADE_DIR)
	! python3 scripts/scan_ends.py tests/cases/scan_ends_bad > $(GRADE_DIR)/scan_ends_bad.txt 2>&1
	grep -q "line 2: 'x' is no number" $(GRADE_DIR)/scan_ends_bad.txt
	@echo "the count of the chains' ends rejects the tables of tests/cases/scan_ends_bad"

# Worst slack of each port group in the grade's sign-off run, for the integration notes, and a copy
# of the run's tables with one slack made unreadable, which must stop it
GRADE_SIGNOFF_RUN := build/signoff/rx_deaggregator_1100mhz

.PHONY: grade_port_slack port_slack_bad
grade_port_slack:
	python3 scripts/port_slack.py $(GRADE_SIGNOFF_RUN)

port_slack_bad:
	rm -rf build/port_slack_bad && for corner in SS TT FF; do mkdir -p build/port_slack_bad/timing/func/$$corner; \
	  cp $(GRADE_SIGNOFF_RUN)/timing/func/$$corner/sta.tsv build/port_slack_bad/timing/func/$$corner/; done
	sed -i '0,/^slack\tmax\toutput setup\t/s/^\(slack\tmax\toutput setup\t[01]\t\)[^\t]*/\1unknown/' \
	  build/port_slack_bad/timing/func/SS/sta.tsv
	! python3 scripts/port_slack.py build/port_slack_bad > build/port_slack_bad/port_slack.log 2>&1
	grep -q "has no slack" build/port_slack_bad/port_slack.log
	@echo "the port slack table rejects a run whose slack does not parse"

# Power of release 2.0 at the workload by group and unit, from its sign-off run
.PHONY: grade_power
grade_power: grade_scan_padding
	python3 scripts/power_breakdown.py --instances $(GRADE_SIGNOFF_RUN)/power/instances.tsv \
	  --netlist $(GRADE_FINAL)/rx_deaggregator.v --cells $(GRADE_PADDING_DIR)/func_FF/cells.tsv \
	  --padding $(GRADE_PADDING_DIR)/func_FF/padding.tsv | tee $(GRADE_DIR)/power.rst
