# Release 2.4: release 2.2's function with five faults mended, built anew from synthesis with the
# 1.1 GHz grade's stages and settings, and with release 2.1's spare clusters placed on its routed
# database. The patches in eco/corrected/ go on top of release 2.2's patched copy. Release 2.3 is
# the same build without the last patch, 4_source_turn.patch.

CORRECTED_DIR := build/corrected
CORRECTED_SOURCE := $(CORRECTED_DIR)/source
CORRECTED_PATCHES := $(sort $(wildcard eco/corrected/*.patch))
CORRECTED_DESIGN := $(CORRECTED_DIR)/design.json
CORRECTED_FINAL := $(CORRECTED_DIR)/final
CORRECTED_SETTINGS := flow/corrected_1100.tcl
CORRECTED_SKEW_SCHEDULE := flow/corrected_1100_skew_schedule.csv
CORRECTED_SKEW_PLAN := flow/release_2.4_skew_schedule.csv
CORRECTED_SPARE_DIR := build/corrected_spares
CORRECTED_RELEASE := $(CORRECTED_SPARE_DIR)/final
CORRECTED_SIGNOFF_CONFIG := signoff/rx_deaggregator_corrected.toml
CORRECTED_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CORRECTED_DESIGN)'))['files']))" 2>/dev/null)

corrected_make = GRADE_SETTINGS=$(CORRECTED_SETTINGS) $(MAKE) FLOW_DIR=$(CORRECTED_DIR) RTL_FILES="$(CORRECTED_RTL)" \
	CONSTRAINTS="$(GRADE_CONSTRAINTS)" GRADE_INPUTS="$(CORRECTED_SETTINGS) $(GRADE_SETTINGS_FILE) $(CORRECTED_SKEW_SCHEDULE) $(GRADE_PINS)" \
	GRADE_SETTINGS=$(CORRECTED_SETTINGS)

# The spare stage of release 2.1 on this release's trimmed database, in a folder of its own
CORRECTED_TRIM_DIR := $(CORRECTED_DIR)/trim
CORRECTED_TRIMMED := $(CORRECTED_TRIM_DIR)/12_clock_trim.odb
CORRECTED_LONG_WIRES := $(CORRECTED_TRIM_DIR)/13_long_wires.odb
corrected_spare_make = $(MAKE) SPARE_DIR=$(CORRECTED_SPARE_DIR) SPARE_START=$(CORRECTED_LONG_WIRES) \
	GRADE_SETTINGS_FILE=$(CORRECTED_SETTINGS)

.PHONY: corrected_source corrected_bench corrected_starts corrected_before corrected_synth corrected_place corrected_clock_tree \
	corrected_global_route corrected_routed corrected_trim corrected_final corrected_views corrected_views_commit corrected_checks \
	corrected_early corrected_signoff corrected_pictures source_turn_before

# Release 2.2's patched copy with the mends on top, at the grade's core_clk period, and the planted
# faults of releases 1.1 and 2.2 written for this copy
CORRECTED_EARLIER_FAULTS := $(wildcard eco/faults/caps_*.patch eco/faults/cap_*.patch eco/faults/idle_cap_*.patch \
	eco/faults/dropped_*.patch)
corrected_source: $(CORRECTED_DESIGN)
$(CORRECTED_DESIGN): $(METAL_ECO_DESIGN) $(CORRECTED_PATCHES) $(CORRECTED_EARLIER_FAULTS) scripts/eco_design.py
	rm -rf $(CORRECTED_SOURCE) && mkdir -p $(CORRECTED_DIR)
	cp -r $(METAL_ECO_SOURCE) $(CORRECTED_SOURCE)
	for patch in $(CORRECTED_PATCHES); do patch -s -p1 -d $(CORRECTED_SOURCE) < $$patch || exit 1; done
	rm -rf $(CORRECTED_DIR)/faults && mkdir -p $(CORRECTED_DIR)/faults
	for fault in $(CORRECTED_EARLIER_FAULTS); do \
	  sed 's#build/eco/source/#$(CORRECTED_SOURCE)/#; s#build/metal_eco/source/#$(CORRECTED_SOURCE)/#' $$fault \
	    > $(CORRECTED_DIR)/faults/$$(basename $$fault) || exit 1; \
	done
	python3 scripts/eco_design.py $(CORRECTED_SOURCE) $@ --clock core_clk=$(GRADE_PERIOD_NS)

# Reference model's tests, then testbench, coverage and mutants on the patched copy
corrected_bench: $(CORRECTED_DESIGN)
	python3 -m unittest discover -s $(CORRECTED_SOURCE)/model
	signoff run $(CORRECTED_SIGNOFF_CONFIG) --only design,bench,coverage,mutants \
	  --out build/signoff/corrected_bench -j $(SIGNOFF_JOBS)

# The descriptor FIFO at two and three starts per beat: paced starts and padded frames, with no
# frame dropped
corrected_starts: $(CORRECTED_DESIGN)
	WORK=$(CURDIR)/build/corrected_rate THREADS=2 scripts/sim_descriptor_rate.sh $(CORRECTED_SOURCE)

# The runs that test the mends, on release 2.2's RTL with this release's bench, where each must
# fail, and on this release's copy, where each must pass
CORRECTED_BEFORE := build/corrected_before
corrected_before: $(CORRECTED_DESIGN)
	rm -rf $(CORRECTED_BEFORE) && cp -r $(CORRECTED_SOURCE) $(CORRECTED_BEFORE)
	rm -rf $(CORRECTED_BEFORE)/rtl && cp -r $(METAL_ECO_SOURCE)/rtl $(CORRECTED_BEFORE)/rtl
	WORK=$(CURDIR)/build/corrected_before_runs scripts/bench_runs.sh fail $(CORRECTED_BEFORE) 4 beyond_grant padding_beat scan_shift
	WORK=$(CURDIR)/build/corrected_before_runs scripts/bench_runs.sh fail $(CORRECTED_BEFORE) 2 beyond_grant padding_beat paced_starts
	WORK=$(CURDIR)/build/corrected_before_runs scripts/bench_runs.sh pass $(CORRECTED_SOURCE) 4 beyond_grant padding_beat scan_shift
	WORK=$(CURDIR)/build/corrected_before_runs scripts/bench_runs.sh pass $(CORRECTED_SOURCE) 2 beyond_grant padding_beat paced_starts

# The source turn run on release 2.3's RTL with this release's bench, where it must fail, and on
# this release's copy, where it must pass, at four, three and two starts per beat
TURN_BEFORE := build/source_turn_before
TURN_PATCH := eco/corrected/4_source_turn.patch
source_turn_before: $(CORRECTED_DESIGN)
	rm -rf $(TURN_BEFORE) && mkdir -p $(TURN_BEFORE)
	cp -r $(METAL_ECO_SOURCE) $(TURN_BEFORE)/release_2.3
	for patch in $(filter-out $(TURN_PATCH),$(CORRECTED_PATCHES)); do \
	  patch -s -p1 -d $(TURN_BEFORE)/release_2.3 < $$patch || exit 1; \
	done
	cp -r $(CORRECTED_SOURCE) $(TURN_BEFORE)/release_2.3_rtl
	rm -rf $(TURN_BEFORE)/release_2.3_rtl/rtl && cp -r $(TURN_BEFORE)/release_2.3/rtl $(TURN_BEFORE)/release_2.3_rtl/rtl
	for starts in 4 3 2; do \
	  WORK=$(CURDIR)/build/source_turn_runs scripts/bench_runs.sh fail $(TURN_BEFORE)/release_2.3_rtl $$starts source_turn || exit 1; \
	  WORK=$(CURDIR)/build/source_turn_runs scripts/bench_runs.sh pass $(CORRECTED_SOURCE) $$starts source_turn || exit 1; \
	done

# Layout stages of flow/flow.mk in this release's folder
corrected_synth: $(CORRECTED_DESIGN)
	$(corrected_make) synth

corrected_place: $(CORRECTED_DESIGN)
	$(corrected_make) detail_place

corrected_clock_tree: $(CORRECTED_DESIGN)
	$(corrected_make) scan_reorder

corrected_global_route: $(CORRECTED_DESIGN)
	$(corrected_make) global_route

corrected_routed: $(CORRECTED_DESIGN)
	$(corrected_make) final

# Macro clock pins far from the skew schedule's plan move to other tree nets on the routed database
corrected_trim: corrected_routed
	$(MAKE) $(CORRECTED_TRIMMED)

$(CORRECTED_TRIMMED): $(CORRECTED_FINAL)/rx_deaggregator.odb $(CORRECTED_SETTINGS) $(CORRECTED_SKEW_PLAN) flow/clock_trim.tcl \
	flow/skew_schedule.tcl
	mkdir -p $(CORRECTED_TRIM_DIR)/logs && GRADE_SETTINGS=$(CORRECTED_SETTINGS) START_DB=$(CORRECTED_FINAL)/rx_deaggregator.odb \
	  START_SPEF=$(CORRECTED_FINAL)/rx_deaggregator.spef RESULTS_DIR=$(CORRECTED_TRIM_DIR) \
	  $(LAYOUT) flow/clock_trim.tcl > $(CORRECTED_TRIM_DIR)/logs/clock_trim.log 2>&1 \
	  || { tail -20 $(CORRECTED_TRIM_DIR)/logs/clock_trim.log; exit 1; }
	grep "^clock trim: reference" $(CORRECTED_TRIM_DIR)/logs/clock_trim.log

# Weak drivers of long routed nets get a stronger buffer, on the trimmed database
$(CORRECTED_LONG_WIRES): $(CORRECTED_TRIMMED) $(CORRECTED_SETTINGS) flow/long_wires.tcl
	GRADE_SETTINGS=$(CORRECTED_SETTINGS) START_DB=$(CORRECTED_TRIMMED) RESULTS_DIR=$(CORRECTED_TRIM_DIR) \
	  $(LAYOUT) flow/long_wires.tcl > $(CORRECTED_TRIM_DIR)/logs/long_wires.log 2>&1 \
	  || { tail -20 $(CORRECTED_TRIM_DIR)/logs/long_wires.log; exit 1; }
	grep "^long wires:" $(CORRECTED_TRIM_DIR)/logs/long_wires.log

corrected_final: corrected_trim
	$(MAKE) $(CORRECTED_LONG_WIRES)
	$(corrected_spare_make) $(CORRECTED_RELEASE)/rx_deaggregator.gds

# The stitched placement for CI: its constraints and floorplan, its equivalence with the RTL, and
# its constraints and taps against the grade's limits
corrected_early: $(CORRECTED_DESIGN)
	$(corrected_make) check_constraints check_floorplan equivalence_placed
	signoff run $(CORRECTED_SIGNOFF_CONFIG) --early $(CORRECTED_DIR)/4_scan_stitch.def --out build/signoff/corrected_early

# Hand-off views of release 2.4
CORRECTED_VIEWS_DIR := build/views_2.4
CORRECTED_VIEWS_COMMITTED := views/2.4
corrected_release_make = GRADE_SETTINGS=$(CORRECTED_SETTINGS) $(MAKE) FLOW_DIR=$(CORRECTED_SPARE_DIR) \
	CONSTRAINTS="$(GRADE_CONSTRAINTS)" GRADE_INPUTS="$(CORRECTED_SETTINGS) $(GRADE_SETTINGS_FILE) $(CORRECTED_SKEW_SCHEDULE) $(GRADE_PINS)" \
	GRADE_SETTINGS=$(CORRECTED_SETTINGS) -o $(CORRECTED_RELEASE)/rx_deaggregator.def -o $(CORRECTED_RELEASE)/rx_deaggregator.gds

corrected_views: corrected_final
	$(corrected_release_make) views VIEWS_DIR=$(CORRECTED_VIEWS_DIR) SDC_shift=$(GRADE_SHIFT_SDC)
	python3 scripts/lef_symmetry.py $(CORRECTED_VIEWS_DIR)/rx_deaggregator.lef X

corrected_views_commit: corrected_views
	mkdir -p $(CORRECTED_VIEWS_COMMITTED)
	cp $(addprefix $(CORRECTED_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(CORRECTED_VIEWS_COMMITTED)/

# The project's own checks on release 2.4's database: floorplan of the placement, spares, clock tree,
# cells and scan flush, and the clock tree check's bad inputs on the tree of its build. The spares add no flop to the chains, so the release keeps the chains of
# its routed build.
CORRECTED_CHECKS_DIR := build/checks_corrected
corrected_checks: corrected_final
	status=0; \
	$(corrected_make) -k check_floorplan || status=1; \
	$(corrected_spare_make) spare_check || status=1; \
	python3 scripts/check_eco_floorplan.py $(CORRECTED_RELEASE)/rx_deaggregator.def || status=1; \
	$(corrected_release_make) -k check_clock_tree check_cells CHECKS_DIR=$(CORRECTED_CHECKS_DIR) \
	  ROUTED_DB=$(CORRECTED_RELEASE)/rx_deaggregator.odb || status=1; \
	$(corrected_release_make) -k scan_flush SCAN_NETLIST=$(CORRECTED_RELEASE)/rx_deaggregator.v \
	  SCAN_CHAINS=$(CORRECTED_DIR)/scan_chains.txt SCAN_DIR=build/scan_flush_corrected || status=1; \
	$(corrected_make) check_clock_tree_bad CHECKS_DIR=$(CORRECTED_CHECKS_DIR) || status=1; \
	exit $$status

# Layout and clock tree pictures of release 2.4
corrected_pictures:
	mkdir -p doc/images/2.4
	$(MAKE) doc/images/2.4/routed.png doc/images/2.4/clock_tree.png FLOW_DIR=$(CORRECTED_SPARE_DIR) \
	  IMAGES_DIR=doc/images/2.4 PICTURES_DIR=build/pictures_2.4 -o $(CORRECTED_RELEASE)/rx_deaggregator.def

# Sign-off of release 2.4 with its own checks
corrected_signoff: corrected_views
	status=0; \
	signoff run $(CORRECTED_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k corrected_checks || status=1; \
	exit $$status

# Worst paths of each mode and corner of release 2.4's sign-off run
CORRECTED_BUILD_NAME ?= build of $(shell git rev-parse --short HEAD)
.PHONY: corrected_worst_paths
corrected_worst_paths:
	$(MAKE) worst_paths SIGNOFF_RUN=build/signoff/rx_deaggregator_corrected PATHS_DIR=runs/paths/2.4 \
	  BUILD_NAME="$(CORRECTED_BUILD_NAME)"
