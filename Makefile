# rx_deaggregator: build, tests and sign-off from the repository root

SIGNOFF_CONFIG := signoff/rx_deaggregator.toml
SIGNOFF_JOBS ?= 4

include flow/flow.mk
include flow/scan.mk
include flow/views.mk
include model/model.mk
include flow/pictures.mk
include flow/eco.mk
include flow/recovery.mk
include flow/grade.mk
include flow/spares.mk
include flow/metal_eco.mk
include flow/corrected.mk

.PHONY: all model_test cases bench fourstate ci scan_ci signoff clean

all: final

# Reference model and generated cases
model_test:
	python3 -m unittest discover -s model

cases:
	python3 model/generate_cases.py

# Testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Checks of a landing, through the stitched placement
ci: model_test bench fourstate counter_reset_bad flow_ci scan_ci signoff_early eco_bench grade_classes_bad scan_ends_bad \
	spare_check_bad metal_eco_bench corrected_bench corrected_starts corrected_early corrected_before \
	source_turn_before

# Scan shift simulation of the stitched netlist, and of copies with broken chains and with a
# synchronizer stage that takes D while shifting
scan_ci:
	$(MAKE) scan_flush scan_flush_bad scan_capture_bad SCAN_NETLIST=$(FLOW_DIR)/4_scan_stitch.v

# Every stage from a clean checkout to GDS and the hand-off views of release 2.4, with release 2.0's
# routed build, whose outline and pins the release keeps; the sign-off configuration, and on the
# release's database the targets that the sign-off command does not measure. Every part runs; any
# failure fails the target. Releases 1.0 to 2.2 are built and signed off by this target at commit
# 5fd97d2, and release 2.3 at commit 15c21d7; their stages and patches stay in the tree.
GRADE_SIGNOFF_CONFIG := signoff/rx_deaggregator_1100mhz.toml
SPARES_SIGNOFF_CONFIG := signoff/rx_deaggregator_spares.toml
METAL_ECO_SIGNOFF_CONFIG := signoff/rx_deaggregator_metal_eco.toml
ECO_SIGNOFF_CONFIG := signoff/rx_deaggregator_eco.toml
RECOVERY_SIGNOFF_CONFIG := signoff/rx_deaggregator_recovery.toml
OWN_CHECKS := check_floorplan check_clock_tree check_cells scan_flush

.PHONY: releases_1x
releases_1x: final $(ECO_DIR)/design.json
	$(MAKE) views
	$(MAKE) eco_final
	$(MAKE) eco_views
	$(MAKE) recovery_final
	$(MAKE) recovery_views

.PHONY: releases_2x
releases_2x: grade_views
	$(MAKE) spares_views
	$(MAKE) metal_eco_synth
	$(MAKE) metal_eco_views

signoff: grade_final
	$(MAKE) corrected_signoff

clean:
	rm -rf build/flow build/signoff build/murphi build/scan_flush build/checks build/eco build/views_1.1 \
	  build/checks_eco build/scan_flush_eco build/recovery build/views_1.2 build/checks_recovery build/scan_flush_recovery \
	  build/grade build/views_2.0 build/checks_grade build/scan_flush_grade \
	  build/spares build/views_2.1 build/checks_spares build/scan_flush_spares \
	  build/metal_eco build/views_2.2 build/checks_metal_eco build/scan_flush_metal_eco \
	  build/corrected build/corrected_spares build/views_2.4 build/checks_corrected build/source_turn_before build/scan_flush_corrected \
	  build/corrected_before build/corrected_before_runs build/source_turn_runs build/corrected_rate
