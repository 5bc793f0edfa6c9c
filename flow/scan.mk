# Scan shift simulation of a gate-level netlist

SCAN_NETLIST ?= $(FLOW_DIR)/5_detail_place.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= build/scan_flush
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
SCAN_BAD_CASE := tests/cases/scan_chain_break.txt

# Cell models named as in the netlist, chain lengths as plusargs, then the run
scan_flush_inputs = mkdir -p $(2) \
	&& python3 scripts/scan_flush.py models $(1) $(SCAN_CELL_MODELS) $(2)/cells.v $(SCAN_MACRO_MODELS) \
	&& python3 scripts/scan_flush.py chains $(SCAN_CHAINS) $(2)/chains.f
scan_flush_run = $(SIMULATE_NETLIST) $(2)/cells.v $(SCAN_MACRO_MODELS) $(1) tb/scan_flush_tb.sv \
	--top scan_flush_tb -f $(2)/chains.f > $(2)/scan_flush.log 2>&1

.PHONY: scan_flush scan_flush_bad scan_capture_bad

$(FLOW_DIR)/4_scan_stitch.v: $(FLOW_DIR)/4_scan_stitch.odb
$(FLOW_DIR)/5_detail_place.v: $(FLOW_DIR)/5_detail_place.odb
$(FLOW_DIR)/final/rx_deaggregator.v: $(FLOW_DIR)/final/rx_deaggregator.def
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/4_scan_stitch.odb

scan_flush: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_flush_inputs,$(SCAN_NETLIST),$(SCAN_DIR))
	$(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_DIR)) || { tail -25 $(SCAN_DIR)/scan_flush.log; exit 1; }
	grep "^chain " $(SCAN_DIR)/scan_flush.log
	grep "^SCAN FLUSH PASS" $(SCAN_DIR)/scan_flush.log

# The same run on a copy with one chain short by a flop and another with an undriven scan input
scan_flush_bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_flush_inputs,$(SCAN_NETLIST),$(SCAN_DIR)/bad)
	python3 scripts/scan_flush.py break $(SCAN_NETLIST) $(SCAN_BAD_CASE) $(SCAN_DIR)/bad/netlist.v
	! $(call scan_flush_run,$(SCAN_DIR)/bad/netlist.v,$(SCAN_DIR)/bad)
	grep -q "^chain  5 .* FAIL: the stream comes out after [0-9]* cycles" $(SCAN_DIR)/bad/scan_flush.log
	grep -q "^chain 11 .* FAIL: scan_out is unknown after the flush" $(SCAN_DIR)/bad/scan_flush.log
	grep -q "SCAN FLUSH FAIL: 2 of 16 chains" $(SCAN_DIR)/bad/scan_flush.log
	@echo "the scan flush rejects the broken chains of $(SCAN_BAD_CASE)"

# A copy with one read-pointer synchronizer stage taking D while shifting must fail the check of
# those stages, which backs the shift mode's hold exception on their D pins.
scan_capture_bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_flush_inputs,$(SCAN_NETLIST),$(SCAN_DIR)/capture)
	python3 scripts/scan_flush.py break $(SCAN_NETLIST) tests/cases/scan_capture_fault.txt $(SCAN_DIR)/capture/netlist.v
	! $(call scan_flush_run,$(SCAN_DIR)/capture/netlist.v,$(SCAN_DIR)/capture)
	grep -q "u_read_gray_sync.g_bit\[2\].u_first.*took D, not SI" $(SCAN_DIR)/capture/scan_flush.log
	@echo "the scan flush rejects a read-pointer synchronizer stage that takes D while shifting"
