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
ci: model_test bench fourstate flow_ci scan_ci signoff_early eco_bench grade_early grade_classes_bad scan_ends_bad \
	spare_check_bad spare_slack_bad metal_eco_bad

# Scan shift simulation of the stitched netlist, and of copies with broken chains and with a
# synchronizer stage that takes D while shifting
scan_ci:
	$(MAKE) scan_flush scan_flush_bad scan_capture_bad SCAN_NETLIST=$(FLOW_DIR)/4_scan_stitch.v

# Every stage from a clean checkout to GDS and the hand-off views of release 1.0, then the ECO of
# release 1.1 on that database and the recovery of release 1.2 on 1.1's, with their views, and
# beside them the 1.1 GHz grade of release 2.0 from synthesis, the spare cells of release 2.1 on
# its database and the metal-only change of release 2.2 on 2.1's; the six sign-off
# configurations, and on each database the targets that the sign-off command does not measure.
# Every part runs; any failure fails the target. The two chains share nothing, so make -j2 builds
# them side by side. The sign-off runs of 2.0 and 2.1 (each exception audit takes over an hour on
# one thread) go one after the other beside the runs of 1.0, 1.1, 1.2 and 2.2, which go one at a
# time, so that no more than two runs share the machine's memory; the first lane's log is printed
# at the end.
ECO_SIGNOFF_CONFIG := signoff/rx_deaggregator_eco.toml
RECOVERY_SIGNOFF_CONFIG := signoff/rx_deaggregator_recovery.toml
GRADE_SIGNOFF_CONFIG := signoff/rx_deaggregator_1100mhz.toml
SPARES_SIGNOFF_CONFIG := signoff/rx_deaggregator_spares.toml
METAL_ECO_SIGNOFF_CONFIG := signoff/rx_deaggregator_metal_eco.toml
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

signoff: releases_1x releases_2x
	mkdir -p build/signoff
	( status=0; \
	  signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k grade_checks || status=1; \
	  signoff run $(SPARES_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) -k spares_checks || status=1; \
	  exit $$status ) > build/signoff/grade.log 2>&1 & grade=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SCAN_NETLIST=$(FLOW_DIR)/final/rx_deaggregator.v || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k eco_checks || status=1; \
	signoff run $(RECOVERY_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k recovery_checks || status=1; \
	signoff run $(METAL_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k metal_eco_checks || status=1; \
	wait $$grade || status=1; \
	cat build/signoff/grade.log; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/murphi build/scan_flush build/checks build/eco build/views_1.1 \
	  build/checks_eco build/scan_flush_eco build/recovery build/views_1.2 build/checks_recovery build/scan_flush_recovery \
	  build/grade build/views_2.0 build/checks_grade build/scan_flush_grade \
	  build/spares build/views_2.1 build/checks_spares build/scan_flush_spares \
	  build/metal_eco build/views_2.2 build/checks_metal_eco build/scan_flush_metal_eco
