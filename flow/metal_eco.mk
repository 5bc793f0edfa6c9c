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
$(METAL_ECO_DIR)/19_metal_eco.odb: $(METAL_ECO_START) $(METAL_ECO_INPUTS) $(ROUTE_COMMON) $(GRADE_SETTINGS_FILE) flow/metal_eco.tcl
	$(call metal_eco_stage,metal_eco)
	grep "^metal ECO:" $(METAL_ECO_DIR)/logs/metal_eco.log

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
