# Clock tree and cell checks of the routed layout, and their bad-input runs

CHECKS_DIR ?= build/checks
ROUTED_DB ?= $(FLOW_DIR)/11_shift_eco.odb
ROUTED_SPEF ?= $(FLOW_DIR)/final/rx_deaggregator.spef
ESTIMATE_PARASITICS ?= 0
CLOCK_TREE_DB ?= $(FLOW_DIR)/6_clock_tree.odb
PLACED_DB ?= $(FLOW_DIR)/5_detail_place.odb

# Runs a check with the given environment, shows its figures and its last line, and keeps its exit code.
run_check = mkdir -p $(CHECKS_DIR) && $(2) $(LAYOUT) scripts/$(1).tcl > $(CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E "^parasitics: |: (PASS|FAIL)$$" $(CHECKS_DIR)/$(1).log; tail -1 $(CHECKS_DIR)/$(1).log; exit $$status

.PHONY: check_clock_tree check_clock_tree_bad check_cells check_cells_bad

# Insertion delay, skew and skew schedule at the slow corner; the measured schedule goes to the reports.
check_clock_tree: $(ROUTED_DB)
	$(call run_check,check_clock_tree,DATABASE=$(ROUTED_DB) SPEF=$(ROUTED_SPEF) \
	  ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) REPORTS_DIR=$(FLOW_DIR)/reports)

# A plan far from the built tree must fail the schedule, and so must a plan that the macros'
# mean offset meets while some macro clock pins miss it, with the worst pin named. A run without
# SPEF or the estimate option must stop.
check_clock_tree_bad: $(CLOCK_TREE_DB)
	mkdir -p $(CHECKS_DIR)/bad
	! DATABASE=$(CLOCK_TREE_DB) ESTIMATE_PARASITICS=1 SKEW_SCHEDULE=tests/cases/skew_schedule_far.csv \
	  REPORTS_DIR=$(CHECKS_DIR)/bad $(LAYOUT) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/bad/clock_tree_far.log 2>&1
	grep -E "^skew schedule macros .*: FAIL$$" $(CHECKS_DIR)/bad/clock_tree_far.log
	grep -E "^skew schedule issue_ports .*: FAIL$$" $(CHECKS_DIR)/bad/clock_tree_far.log
	! DATABASE=$(CLOCK_TREE_DB) ESTIMATE_PARASITICS=1 SKEW_SCHEDULE=tests/cases/skew_schedule_member.csv \
	  REPORTS_DIR=$(CHECKS_DIR)/bad $(LAYOUT) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/bad/clock_tree_member.log 2>&1
	grep -E "^skew schedule macros .* worst pin [^ ]+/(clk|wclk|rclk) at -?[0-9.]+ ps, [1-9][0-9]* pins outside, .*: FAIL$$" \
	  $(CHECKS_DIR)/bad/clock_tree_member.log
	sed -n 's|^skew schedule macros .*mean offset \(-*[0-9.]*\) ps .*plan \(-*[0-9.]*\) ps +/- \([0-9]*\) ps: FAIL$$|\1 \2 \3|p' \
	  $(CHECKS_DIR)/bad/clock_tree_member.log | awk '{ gap = $$1 - $$2; if (gap < 0) gap = -gap } \
	  gap > $$3 { print "the macros mean offset is itself off the plan, so the case shows nothing"; exit 1 } \
	  END { if (NR != 1) exit 1 }'
	! DATABASE=$(CLOCK_TREE_DB) SPEF= ESTIMATE_PARASITICS=0 REPORTS_DIR=$(CHECKS_DIR)/bad \
	  $(LAYOUT) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/bad/clock_tree_no_spef.log 2>&1
	grep -q "check_clock_tree: no SPEF given" $(CHECKS_DIR)/bad/clock_tree_no_spef.log
	@echo "the clock tree check rejects a far-off skew schedule, a plan met by the macros mean alone and a run without parasitics"

# Hold-buffer area and SLVT share of the standard cells
check_cells: $(ROUTED_DB)
	$(call run_check,check_cells,DATABASE=$(ROUTED_DB))

# The placed database with extra SLVT buffers named like hold buffers must fail both figures.
check_cells_bad: $(PLACED_DB)
	mkdir -p $(CHECKS_DIR)/bad
	DATABASE=$(PLACED_DB) OUTPUT=$(CHECKS_DIR)/bad/extra_hold_buffers.odb $(LAYOUT) tests/cases/extra_hold_buffers.tcl \
	  > $(CHECKS_DIR)/bad/extra_hold_buffers.log 2>&1 || { tail -5 $(CHECKS_DIR)/bad/extra_hold_buffers.log; exit 1; }
	! DATABASE=$(CHECKS_DIR)/bad/extra_hold_buffers.odb $(LAYOUT) scripts/check_cells.tcl > $(CHECKS_DIR)/bad/cells.log 2>&1
	grep -E "^hold buffers: .*: FAIL$$" $(CHECKS_DIR)/bad/cells.log
	grep -E "^SLVT cells: .*: FAIL$$" $(CHECKS_DIR)/bad/cells.log
	@echo "the cell check rejects tests/cases/extra_hold_buffers.tcl's copy of the placed database"
