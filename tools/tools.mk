# Tool commands for the make flow; other fragments name steps, not tools.

SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
SIMULATE := poppy sim

# Gate-level runs without cell timing, on four threads
SIMULATE_NETLIST := $(SIMULATE) -nospecify --threads 4 --build-threads 4

export FLOW_HOOKS := $(CURDIR)/tools/hooks

# Equivalence of the synthesized and the stitched netlists with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the
# real build folder with its inputs one folder below.
EQUIVALENCE_LIBERTY = $(shell for vt in LVT SLVT; do for group in INVBUF SIMPLE AO OA SEQ; do \
	ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib*; done; done; \
	for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do \
	ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$macro.lib; done)
equivalence_job = sed "s|@LIBERTY@|$(shell printf "'%s', " $(EQUIVALENCE_LIBERTY) | sed 's/, $$//')|" $(1)

.PHONY: equivalence equivalence_placed

equivalence: $(NETLIST)
	rm -rf $(FLOW_DIR)/equivalence && mkdir -p $(FLOW_DIR)/equivalence/inputs
	cp $(FLOW_DIR)/synth/reference.v $(FLOW_DIR)/synth/reference.v.boxes $(FLOW_DIR)/equivalence/inputs/
	cp $(NETLIST) $(FLOW_DIR)/equivalence/inputs/netlist.v
	cp -r $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence/inputs/
	$(call equivalence_job,tools/eqcheck_synth.yaml) > $(FLOW_DIR)/equivalence/job.yaml
	cd $$(realpath $(FLOW_DIR)/equivalence) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	tail -1 $(FLOW_DIR)/equivalence/eqcheck.log

# scan_out carries the chains in the layout and a constant in the RTL, so it leaves both sides.
equivalence_placed: $(FLOW_DIR)/4_scan_stitch.odb
	rm -rf $(FLOW_DIR)/equivalence_placed && mkdir -p $(FLOW_DIR)/equivalence_placed/inputs
	gatesyn ref --top rx_deaggregator $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	  -o $(FLOW_DIR)/equivalence_placed/inputs/reference.v $(RTL_FILES) > $(FLOW_DIR)/equivalence_placed/reference.log 2>&1
	python3 tools/remove_output.py scan_out $(FLOW_DIR)/4_scan_stitch.v $(FLOW_DIR)/equivalence_placed/inputs/netlist.v
	cp -r $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence_placed/inputs/
	$(call equivalence_job,tools/eqcheck_placed.yaml) > $(FLOW_DIR)/equivalence_placed/job.yaml
	cd $$(realpath $(FLOW_DIR)/equivalence_placed) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	tail -1 $(FLOW_DIR)/equivalence_placed/eqcheck.log

# Four-state run of the RTL: no control output may be unknown after reset
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_RUNS ?= credit_start resets
bench_files = $(1) tb/models/*.sv tb/rx_deaggregator_tb.sv

.PHONY: fourstate fourstate_bad

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	for run in $(FOURSTATE_RUNS); do \
	  $(SIMULATE) $(call bench_files,$(RTL_FILES)) --top rx_deaggregator_tb --seed 1 +test=$$run +period_ns=1 \
	    > $(FOURSTATE_DIR)/$$run.log 2>&1 || { tail -5 $(FOURSTATE_DIR)/$$run.log; exit 1; }; \
	  tail -1 $(FOURSTATE_DIR)/$$run.log | grep -q "BENCH PASS" || { tail -5 $(FOURSTATE_DIR)/$$run.log; exit 1; }; \
	  echo "four-state $$run: BENCH PASS"; \
	done

# The same run on a copy with credit_ready left unreset must fail on the unknown output
fourstate_bad:
	rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad
	cp -r rtl $(FOURSTATE_DIR)/bad/
	patch -s -p1 -d $(FOURSTATE_DIR)/bad < tests/faults/credit_ready_without_reset.patch
	! $(SIMULATE) $(call bench_files,$(addprefix $(FOURSTATE_DIR)/bad/,$(RTL_FILES))) --top rx_deaggregator_tb --seed 1 \
	    +test=credit_start +period_ns=1 > $(FOURSTATE_DIR)/bad/credit_start.log 2>&1
	grep -q "credit_ready or reg_acknowledge is unknown" $(FOURSTATE_DIR)/bad/credit_start.log
	@echo "the four-state run rejects an unreset credit_ready"

# The counter_resets run on copies whose counter-event register keeps its value through a core
# reset, one planted fault each, must fail on the counter register that the fault's header names
COUNTER_RESET_FAULTS := $(sort $(wildcard tests/faults/*_event_kept_over_reset.patch))
COUNTER_RESET_DIR ?= build/counter_reset_bad

.PHONY: counter_reset_bad

counter_reset_bad:
	rm -rf $(COUNTER_RESET_DIR) && mkdir -p $(COUNTER_RESET_DIR)
	test $(words $(COUNTER_RESET_FAULTS)) -eq 6 || { echo "counter_reset_bad: $(words $(COUNTER_RESET_FAULTS)) faults, not 6"; exit 1; }
	for fault in $(COUNTER_RESET_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(COUNTER_RESET_DIR)/$$name; \
	  register=$$(sed -n 's/^register: //p' $$fault); \
	  [ -n "$$register" ] || { echo "$$name: the fault names no register"; exit 1; }; \
	  mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -p1 -d $$copy < $$fault || exit 1; \
	  if $(SIMULATE) $(call bench_files,$(addprefix $$copy/,$(RTL_FILES))) --top rx_deaggregator_tb --seed 1 \
	      +test=counter_resets +period_ns=1 > $$copy.log 2>&1; then \
	    echo "$$name: the counter_resets run passed"; exit 1; \
	  fi; \
	  grep -q "register $$register reads 00000001, expected 00000000" $$copy.log \
	    || { echo "$$name: the counter_resets run did not fail on register $$register"; tail -5 $$copy.log; exit 1; }; \
	  echo "$$name: the counter_resets run fails on register $$register"; \
	done
