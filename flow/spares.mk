# Release 2.1: spare cells on release 2.0's routed database
# The plan (scripts/spare_plan.py) sets each cluster's target point from release 2.0's routed DEF;
# the stage places the clusters into free sites, ties their inputs, routes the tie nets in the
# router's incremental session and fills again, with every cell of release 2.0 in place.

SPARE_DIR := build/spares
SPARE_START := $(GRADE_FINAL)/rx_deaggregator.odb
SPARE_FINAL := $(SPARE_DIR)/final
SPARE_INPUTS := flow/spare_settings.tcl flow/spare_cluster.csv flow/spare_clusters.csv $(SPARE_TRIAL_SETTINGS)
# The plan's settings: grid pitch, the reach that every site outside the east band must be within,
# the band, and the units around whose control logic the clusters lie closer
SPARE_PITCH := 40
SPARE_REACH := 25
SPARE_BAND := 30
SPARE_UNITS := u_register_port,u_ordering_engine.u_grant_allocator,u_ordering_engine,u_frame_input,u_release_engine
SPARE_DATA_PATHS := u_frame_input.g_port_data,u_frame_input.g_beat_data,u_release_engine.g_slot

spare_stage = mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports && GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	$(if $(SPARE_TRIAL_SETTINGS),SPARE_TRIAL_SETTINGS=$(SPARE_TRIAL_SETTINGS)) START_DB=$(SPARE_START) SPARE_DIR=$(SPARE_DIR) RESULTS_DIR=$(SPARE_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(SPARE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(SPARE_DIR)/logs/$(1).log; exit 1; }

.PHONY: spare_plan spares_final

# The plan's target points (flow/spare_clusters.csv, committed) and figures (runs/spare_plan.rst)
spare_plan: $(GRADE_FINAL)/rx_deaggregator.def scripts/spare_plan.py flow/spare_cluster.csv
	python3 scripts/spare_plan.py --def $(GRADE_FINAL)/rx_deaggregator.def --netlist $(GRADE_FINAL)/rx_deaggregator.v \
	  --cluster flow/spare_cluster.csv --platform $(PLATFORM_DIR) --pitch $(SPARE_PITCH) --reach $(SPARE_REACH) \
	  --band $(SPARE_BAND) --units $(SPARE_UNITS) --exclude $(SPARE_DATA_PATHS) \
	  --clusters-out flow/spare_clusters.csv --report runs/spare_plan.rst --generator "make spare_plan"

# The views below call make again with the spares' folder as the flow's, where these rules stay out.
ifneq ($(SPARE_DIR),$(FLOW_DIR))
$(SPARE_DIR)/18_spare_cells.odb: $(SPARE_START) $(SPARE_INPUTS) $(ROUTE_COMMON) $(GRADE_SETTINGS_FILE) flow/spare_cells.tcl
	$(call spare_stage,spare_cells)

$(SPARE_FINAL)/rx_deaggregator.def: $(SPARE_DIR)/18_spare_cells.odb $(ROUTE_COMMON) flow/spare_final.tcl
	$(call spare_stage,spare_final)

$(SPARE_FINAL)/rx_deaggregator.odb $(SPARE_FINAL)/rx_deaggregator.v $(SPARE_FINAL)/rx_deaggregator.spef: \
	$(SPARE_FINAL)/rx_deaggregator.def

$(SPARE_FINAL)/rx_deaggregator.gds: $(SPARE_FINAL)/rx_deaggregator.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ --top rx_deaggregator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '^fake' > $(SPARE_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -5 $(SPARE_DIR)/logs/gds_merge.log; exit 1; }
	tail -1 $(SPARE_DIR)/logs/gds_merge.log
endif

spares_final: $(SPARE_FINAL)/rx_deaggregator.gds

# Hand-off views of release 2.1, with release 2.0's constraints
SPARE_VIEWS_DIR := build/views_2.1
SPARE_VIEWS_COMMITTED := views/2.1
spare_make = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) $(MAKE) FLOW_DIR=$(SPARE_DIR) CONSTRAINTS="$(GRADE_CONSTRAINTS)" \
	GRADE_INPUTS="$(GRADE_SETTINGS_FILE) $(GRADE_SKEW_SCHEDULE) $(GRADE_PINS)" GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	-o $(SPARE_FINAL)/rx_deaggregator.def -o $(SPARE_FINAL)/rx_deaggregator.gds

.PHONY: spares_views spares_views_commit spares_checks spare_check spare_check_bad spares_picture

spares_views: spares_final
	$(spare_make) views VIEWS_DIR=$(SPARE_VIEWS_DIR) SDC_shift=$(GRADE_SHIFT_SDC)
	python3 scripts/lef_symmetry.py $(SPARE_VIEWS_DIR)/rx_deaggregator.lef X

spares_views_commit: spares_views
	mkdir -p $(SPARE_VIEWS_COMMITTED)
	cp $(addprefix $(SPARE_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(SPARE_VIEWS_COMMITTED)/

# The spare check, on the routed DEF and on the small cases of tests/cases/spares
SPARE_SETTING = $(shell sed -n 's/^set $(1) //p' flow/spare_settings.tcl)
SPARE_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# A site outside the band lies within the plan's reach of a cluster's point, and a cluster's cells
# other than its flops lie within 10 um of it (157 sites in about three rows of the stage's
# window): 25 + 10 um. A flop needs a clear M2 stretch of about 1 um for its SE pin and may lie
# further out; the check reads the reach to the farthest cell of the nearest cluster.
SPARE_MAX_REACH := 35
check_spares = python3 scripts/check_spares.py $(1) --lef $(SPARE_LEF) --strap-keepout $(call SPARE_SETTING,strap_keepout)

# A metal-only change names the spares it uses in a list (SPARE_USED=file), which the check leaves
# out of its tie and open-output checks
SPARE_USED ?=
spare_check: $(SPARE_FINAL)/rx_deaggregator.def
	$(call check_spares,$< --cluster flow/spare_cluster.csv --clusters flow/spare_clusters.csv) \
	  --band $(call SPARE_SETTING,issue_band_width) --strap-min-length $(call SPARE_SETTING,strap_min_length) \
	  --max-reach $(SPARE_MAX_REACH) $(if $(SPARE_USED),--used $(SPARE_USED))

# The cases: one as planned, which passes, and one with a cell missing, an input on a logic net,
# an output driving logic, an unplanned cell, a cell in the band and one over a strap, a tie net
# that reaches logic, and a reach over its bound, which fails on each. With a change's used list,
# the two cells whose pins left the tie net pass and the other faults stay; a list with a cell
# outside the plan or one still tied fails.
SPARE_CASE = tests/cases/spares
spare_check_bad:
	mkdir -p build/checks_spares
	$(call check_spares,$(SPARE_CASE)/good.def --cluster $(SPARE_CASE)/cluster.csv --clusters $(SPARE_CASE)/clusters.csv) \
	  --band 5 --strap-min-length 2 --max-reach 30
	$(call check_spares,$(SPARE_CASE)/bad.def --cluster $(SPARE_CASE)/cluster.csv --clusters $(SPARE_CASE)/clusters.csv) \
	  --band 5 --strap-min-length 2 --max-reach 20 > build/checks_spares/bad.txt; test $$? -eq 1
	grep -q "FAIL spare_c00_extra is not in the plan" build/checks_spares/bad.txt
	grep -q "FAIL spare_c00_tiehi lies in the east band" build/checks_spares/bad.txt
	grep -q "FAIL spare_c01_nand2 (NAND2x1_ASAP7_75t_L) is missing" build/checks_spares/bad.txt
	grep -q "FAIL spare_c01_sdfh at .* of the M5 strap" build/checks_spares/bad.txt
	grep -q "FAIL spare_c00_nand2/B is on n1, not on spare_c00_lo" build/checks_spares/bad.txt
	grep -q "FAIL spare_c00_sdfh/QN is an output on the net n1, not open" build/checks_spares/bad.txt
	grep -q "FAIL spare_c01_lo reaches u_logic/A, outside its cluster" build/checks_spares/bad.txt
	grep -q "FAIL the site at .* over 20.0 um" build/checks_spares/bad.txt
	@echo "the spare check rejects $(SPARE_CASE)/bad.def on each of its eight faults"
	$(call check_spares,$(SPARE_CASE)/bad.def --cluster $(SPARE_CASE)/cluster.csv --clusters $(SPARE_CASE)/clusters.csv) \
	  --band 5 --strap-min-length 2 --max-reach 20 --used $(SPARE_CASE)/used.txt > build/checks_spares/used.txt; \
	  test $$? -eq 1
	grep -q "2 cells listed as used" build/checks_spares/used.txt
	! grep -q "FAIL spare_c00_nand2/B\|FAIL spare_c00_sdfh/QN" build/checks_spares/used.txt
	grep -q "FAIL spare_c00_extra is not in the plan" build/checks_spares/used.txt
	$(call check_spares,$(SPARE_CASE)/good.def --cluster $(SPARE_CASE)/cluster.csv --clusters $(SPARE_CASE)/clusters.csv) \
	  --band 5 --strap-min-length 2 --max-reach 30 --used $(SPARE_CASE)/used_bad.txt > build/checks_spares/used_bad.txt; \
	  test $$? -eq 1
	grep -q "FAIL spare_c09_and2 is listed as used but is not in the plan" build/checks_spares/used_bad.txt
	grep -q "FAIL spare_c00_nand2 is listed as used but its inputs are all tied" build/checks_spares/used_bad.txt
	@echo "the spare check leaves a change's listed spares out of the tie checks, and rejects a list with a cell outside the plan or unchanged"

# The project's own checks on release 2.1's database: spares, slack against release 2.0 (after the
# sign-off run), floorplan, clock tree, cells and scan flush. The spares add no flop to the chains, so they keep release 2.0's.
SPARE_CHECKS_DIR := build/checks_spares
spares_checks: spares_final
	status=0; \
	$(MAKE) spare_check || status=1; \
	$(MAKE) spare_slack || status=1; \
	python3 scripts/check_eco_floorplan.py $(SPARE_FINAL)/rx_deaggregator.def || status=1; \
	$(spare_make) -k check_clock_tree check_cells CHECKS_DIR=$(SPARE_CHECKS_DIR) \
	  ROUTED_DB=$(SPARE_FINAL)/rx_deaggregator.odb || status=1; \
	$(spare_make) -k scan_flush SCAN_NETLIST=$(SPARE_FINAL)/rx_deaggregator.v SCAN_CHAINS=$(GRADE_DIR)/scan_chains.txt \
	  SCAN_DIR=build/scan_flush_spares || status=1; \
	exit $$status

# Where release 2.1's new wire capacitance lies: the flow's parasitics of release 2.0 and 2.1 net by
# net (a measurement for the record, runs/spare_cells.rst, not a check)
.PHONY: spare_wire_cap
spare_wire_cap: $(SPARE_FINAL)/rx_deaggregator.spef
	mkdir -p $(SPARE_CHECKS_DIR)
	python3 scripts/spef_compare.py $(GRADE_FINAL)/rx_deaggregator.spef $< --prefix spare_ \
	  > $(SPARE_CHECKS_DIR)/wire_cap.txt
	cat $(SPARE_CHECKS_DIR)/wire_cap.txt

# Trial: quiet points and compact clusters (flow/spare_quiet_trial.tcl), built beside release 2.1
# in a folder of its own, with the spare check, its tie wires' capacitance against release 2.0's,
# and the sign-off command's power check alone on it (runs/spare_cells.rst, Trials). Each part runs
# whatever the others give, and any failure fails the target at the end.
SPARE_QUIET_DIR := build/spares_quiet
.PHONY: spare_quiet_trial
spare_quiet_trial:
	$(MAKE) $(SPARE_QUIET_DIR)/final/rx_deaggregator.spef SPARE_DIR=$(SPARE_QUIET_DIR) \
	  SPARE_TRIAL_SETTINGS=flow/spare_quiet_trial.tcl
	status=0; \
	$(MAKE) spare_check SPARE_DIR=$(SPARE_QUIET_DIR) SPARE_TRIAL_SETTINGS=flow/spare_quiet_trial.tcl \
	  > $(SPARE_QUIET_DIR)/reports/spare_check.txt 2>&1 || status=1; \
	python3 scripts/spef_compare.py $(GRADE_FINAL)/rx_deaggregator.spef $(SPARE_QUIET_DIR)/final/rx_deaggregator.spef \
	  --prefix spare_ > $(SPARE_QUIET_DIR)/reports/wire_cap.txt || status=1; \
	signoff run $(SPARES_SIGNOFF_CONFIG) -D flow=$(SPARE_QUIET_DIR) --only power --out build/signoff/spare_quiet_power \
	  -j $(SIGNOFF_JOBS) || status=1; \
	grep "^check_spares: \(reach\|FAIL\|pass\)" $(SPARE_QUIET_DIR)/reports/spare_check.txt; \
	cat $(SPARE_QUIET_DIR)/reports/wire_cap.txt; \
	exit $$status

# The spares over the block
spares_picture: doc/images/2.1/spares.png
doc/images/2.1/spares.png: IMAGES_DIR := doc/images/2.1
doc/images/2.1/spares.png: $(SPARE_FINAL)/rx_deaggregator.def scripts/layout_drawing.py
	mkdir -p doc/images/2.1
	$(call run_picture,$(DRAW) spares $< $(PICTURES_DIR)/spares.png --lef $(PICTURE_LEF) --width 600 \
	  --band $(call SPARE_SETTING,issue_band_width) --core-margin 4.32 --mark 2.0 --title "Release 2.1",spares)

# Setup and hold of release 2.1's sign-off run against release 2.0's, mode by mode and corner by
# corner (runs/slack_2.0.csv, from the slack items of release 2.0's sign-off), at most 2 ps under
SPARES_SIGNOFF_RUN ?= build/signoff/rx_deaggregator_spares
.PHONY: spare_slack spare_slack_bad
spare_slack:
	python3 scripts/spare_slack.py compare $(SPARES_SIGNOFF_RUN)/report.json runs/slack_2.0.csv --allowance-ns 0.002

# A report with one hold item 4 ps under the reference and the other items left out fails on both.
spare_slack_bad:
	mkdir -p build/checks_spares
	python3 scripts/spare_slack.py compare tests/cases/spare_slack_bad.json runs/slack_2.0.csv --allowance-ns 0.002 \
	  > build/checks_spares/slack_bad.txt 2>&1; test $$? -eq 1
	grep -qE "^hold/func/FF .* -4.0  FAIL$$" build/checks_spares/slack_bad.txt
	grep -qE "^hold/shift/FF .* missing  FAIL$$" build/checks_spares/slack_bad.txt
	grep -qE "^setup/shift/SS .* 0.0  pass$$" build/checks_spares/slack_bad.txt
	@echo "the slack comparison rejects tests/cases/spare_slack_bad.json"
