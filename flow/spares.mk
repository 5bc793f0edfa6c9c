# Release 2.1: spare cells on release 2.0's routed database
# The plan (scripts/spare_plan.py) sets each cluster's target point from release 2.0's routed DEF;
# the stage places the clusters into free sites, ties their inputs, routes the tie nets in the
# router's incremental session and fills again, with every cell of release 2.0 in place.

SPARE_DIR := build/spares
SPARE_START := $(GRADE_FINAL)/rx_deaggregator.odb
SPARE_FINAL := $(SPARE_DIR)/final
SPARE_INPUTS := flow/spare_settings.tcl flow/spare_cluster.csv flow/spare_clusters.csv
# The plan's settings: grid pitch, the reach that every site outside the east band must be within,
# the band, and the units around whose control logic the clusters lie closer
SPARE_PITCH := 40
SPARE_REACH := 25
SPARE_BAND := 30
SPARE_UNITS := u_register_port,u_ordering_engine.u_grant_allocator,u_ordering_engine,u_frame_input,u_release_engine
SPARE_DATA_PATHS := u_frame_input.g_port_data,u_frame_input.g_beat_data,u_release_engine.g_slot

spare_stage = mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports && GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	START_DB=$(SPARE_START) SPARE_DIR=$(SPARE_DIR) RESULTS_DIR=$(SPARE_DIR) \
	$(LAYOUT) flow/$(1).tcl > $(SPARE_DIR)/logs/$(1).log 2>&1 || { tail -20 $(SPARE_DIR)/logs/$(1).log; exit 1; }

.PHONY: spare_plan spares_final

# The plan's target points (flow/spare_clusters.csv, committed) and figures (runs/spare_plan.rst)
spare_plan: $(GRADE_FINAL)/rx_deaggregator.def scripts/spare_plan.py flow/spare_cluster.csv
	python3 scripts/spare_plan.py --def $(GRADE_FINAL)/rx_deaggregator.def --netlist $(GRADE_FINAL)/rx_deaggregator.v \
	  --cluster flow/spare_cluster.csv --platform $(PLATFORM_DIR) --pitch $(SPARE_PITCH) --reach $(SPARE_REACH) \
	  --band $(SPARE_BAND) --units $(SPARE_UNITS) --exclude $(SPARE_DATA_PATHS) \
	  --clusters-out flow/spare_clusters.csv --report runs/spare_plan.rst --generator "make spare_plan"

$(SPARE_DIR)/18_spare_cells.odb: $(SPARE_START) $(SPARE_INPUTS) $(ROUTE_COMMON) $(GRADE_SETTINGS_FILE) flow/spare_cells.tcl
	$(call spare_stage,spare_cells)

spares_final: $(SPARE_FINAL)/rx_deaggregator.gds
$(SPARE_FINAL)/rx_deaggregator.def: $(SPARE_DIR)/18_spare_cells.odb $(ROUTE_COMMON) flow/spare_final.tcl
	$(call spare_stage,spare_final)

$(SPARE_FINAL)/rx_deaggregator.odb $(SPARE_FINAL)/rx_deaggregator.v $(SPARE_FINAL)/rx_deaggregator.spef: \
	$(SPARE_FINAL)/rx_deaggregator.def

$(SPARE_FINAL)/rx_deaggregator.gds: $(SPARE_FINAL)/rx_deaggregator.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ --top rx_deaggregator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '^fake' > $(SPARE_DIR)/logs/gds_merge.log 2>&1 \
	  || { tail -5 $(SPARE_DIR)/logs/gds_merge.log; exit 1; }
	tail -1 $(SPARE_DIR)/logs/gds_merge.log
