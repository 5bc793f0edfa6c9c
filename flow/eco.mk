# Functional ECO of release 1.1 on the routed database of release 1.0
# The patches in eco/ change a copy of the RTL, testbench, cases and models under build/eco, and
# the stages below bring the patched netlist into the routed database.

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START := $(FLOW_DIR)/final/rx_deaggregator.odb
ECO_NETLIST := $(ECO_DIR)/synth/rx_deaggregator.v
ECO_FINAL := $(ECO_DIR)/final
ECO_COPIED := rtl tb model tests design.json

eco_stage = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && START_DB=$(ECO_START) ECO_DIR=$(ECO_DIR) SCAN_PLAN=$(FLOW_DIR)/scan_chains.txt \
	ECO_NETLIST=$(ECO_DIR)/eco_netlist.v RESULTS_DIR=$(ECO_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }

.PHONY: eco_source eco_synth eco eco_final eco_bench

# Patched copy, and its design description with paths from the repository root
eco_source: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) scripts/eco_design.py
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCE) $@

# Reference model's tests, then testbench, coverage and mutants on the patched copy
eco_bench: $(ECO_DIR)/design.json
	python3 -m unittest discover -s $(ECO_SOURCE)/model
	signoff run signoff/rx_deaggregator_eco.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco_bench -j $(SIGNOFF_JOBS)

ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))" 2>/dev/null)

# The views below call make again with the ECO's folder as the flow's, where these rules stay out.
ifneq ($(ECO_DIR),$(FLOW_DIR))
eco_synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DIR)/design.json $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl flow/settings.tcl
	mkdir -p $(ECO_DIR)/synth
	$(SYNTHESIZE) $(ECO_DIR)/synth $(ECO_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

# What the layout added to the release's netlist, and the patched netlist with it
$(ECO_DIR)/structure.txt: $(ECO_START) flow/eco_structure.tcl flow/settings.tcl flow/route_settings.tcl
	mkdir -p $(ECO_DIR)/logs
	DATABASE=$(ECO_START) OUTPUT=$@ $(LAYOUT) flow/eco_structure.tcl > $(ECO_DIR)/logs/eco_structure.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/eco_structure.log; exit 1; }

$(ECO_DIR)/eco_netlist.v: $(ECO_NETLIST) $(ECO_DIR)/structure.txt scripts/eco_scan_netlist.py
	python3 scripts/eco_scan_netlist.py $(ECO_NETLIST) $(ECO_DIR)/structure.txt $@

# Layout stages
$(ECO_DIR)/12_functional_eco.odb: $(ECO_START) $(FLOW_DIR)/scan_chains.txt $(ECO_DIR)/eco_netlist.v $(ROUTE_COMMON) flow/functional_eco.tcl
	$(call eco_stage,functional_eco)

$(ECO_DIR)/13_functional_eco_repair.odb: $(ECO_DIR)/12_functional_eco.odb $(ROUTE_COMMON) flow/functional_eco_repair.tcl
	$(call eco_stage,functional_eco_repair)

$(ECO_DIR)/14_functional_eco_shift.odb: $(ECO_DIR)/13_functional_eco_repair.odb $(ROUTE_COMMON) flow/functional_eco_shift.tcl
	$(call eco_stage,functional_eco_shift)

eco: eco_final
eco_final: $(ECO_FINAL)/rx_deaggregator.gds
$(ECO_FINAL)/rx_deaggregator.def: $(ECO_DIR)/14_functional_eco_shift.odb $(ROUTE_COMMON) flow/functional_eco_final.tcl
	$(call eco_stage,functional_eco_final)

$(ECO_FINAL)/rx_deaggregator.gds: $(ECO_FINAL)/rx_deaggregator.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ --top rx_deaggregator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '^fake' > $(ECO_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/gds_merge.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/gds_merge.log
endif

# Hand-off views of release 1.1, from the ECO's final database. The abstract declares that the
# block may be mirrored about the x axis, as the adapter top places its second copy.
ECO_VIEWS_DIR := build/views_1.1
ECO_VIEWS_COMMITTED := views/1.1

.PHONY: eco_views eco_views_commit
eco_views: $(ECO_FINAL)/rx_deaggregator.gds
	$(MAKE) views FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  -o $(ECO_FINAL)/rx_deaggregator.def -o $(ECO_FINAL)/rx_deaggregator.gds
	python3 scripts/lef_symmetry.py $(ECO_VIEWS_DIR)/rx_deaggregator.lef X

eco_views_commit: eco_views
	mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO_VIEWS_COMMITTED)/

# The project's own checks on the ECO's database: floorplan, clock tree, cells and scan flush
ECO_CHECKS_DIR := build/checks_eco
ECO_SCAN_DIR := build/scan_flush_eco

$(ECO_FINAL)/rx_deaggregator.odb $(ECO_FINAL)/rx_deaggregator.v $(ECO_FINAL)/rx_deaggregator.spef: \
	$(ECO_FINAL)/rx_deaggregator.def
$(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/12_functional_eco.odb

.PHONY: eco_checks eco_check_floorplan eco_check_floorplan_bad eco_check_clock_tree eco_check_cells eco_scan_flush
eco_checks: eco_check_floorplan eco_check_clock_tree eco_check_cells eco_scan_flush

eco_check_floorplan: $(ECO_FINAL)/rx_deaggregator.def
	python3 scripts/check_eco_floorplan.py $<

# The bad floorplan of the floorplan check must fail this one too, on the items that it keeps.
eco_check_floorplan_bad:
	mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/check_eco_floorplan.py tests/cases/floorplan_bad.def > $(ECO_CHECKS_DIR)/floorplan_bad.txt; test $$? -eq 1
	grep -q "is placed E, not R0 or MY" $(ECO_CHECKS_DIR)/floorplan_bad.txt
	grep -q "frame_valid lies at .* not on the west edge" $(ECO_CHECKS_DIR)/floorplan_bad.txt
	grep -q "not about 3:2" $(ECO_CHECKS_DIR)/floorplan_bad.txt
	@echo "the ECO floorplan check rejects tests/cases/floorplan_bad.def"

eco_check_clock_tree eco_check_cells: CHECKS_DIR := $(ECO_CHECKS_DIR)
eco_check_clock_tree: $(ECO_FINAL)/rx_deaggregator.odb $(ECO_FINAL)/rx_deaggregator.spef
	$(call run_check,check_clock_tree,DATABASE=$(ECO_FINAL)/rx_deaggregator.odb \
	  SPEF=$(ECO_FINAL)/rx_deaggregator.spef ESTIMATE_PARASITICS=0 REPORTS_DIR=$(ECO_DIR)/reports)

eco_check_cells: $(ECO_FINAL)/rx_deaggregator.odb
	$(call run_check,check_cells,DATABASE=$(ECO_FINAL)/rx_deaggregator.odb)

eco_scan_flush: $(ECO_FINAL)/rx_deaggregator.v $(ECO_DIR)/scan_chains.txt
	$(MAKE) scan_flush SCAN_NETLIST=$(ECO_FINAL)/rx_deaggregator.v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_SCAN_DIR)

# Murphi models of the patched copy, outside CI like make model
.PHONY: eco_model
eco_model: $(ECO_DIR)/design.json
	$(MAKE) -f $(ECO_SOURCE)/model/model.mk model MODEL_BUILD=build/murphi_eco
