# Layout pictures, worst-path excerpts and clock arrivals of a build, for the README and the
# integration notes

PICTURES_DIR ?= build/pictures
IMAGES_DIR ?= doc/images
PATHS_DIR ?= runs/paths
LATENCY_DIR ?= build/latency
SIGNOFF_RUN ?= build/signoff/rx_deaggregator
FINAL_DB ?= $(FLOW_DIR)/final/rx_deaggregator.odb
FINAL_SPEF ?= $(FLOW_DIR)/final/rx_deaggregator.spef

# The build that the pictures, excerpts and arrivals name; give it anew for another build.
BUILD_NAME ?= routed build of 67ee83f

PICTURE_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_HALO = $(shell sed -n 's/^set macro_halo //p' flow/settings.tcl)
DRAW = $(PYTHON_EXE) scripts/layout_drawing.py
GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit
run_picture = mkdir -p $(PICTURES_DIR) && rm -f $(PICTURES_DIR)/$(2).png && $(1) > $(PICTURES_DIR)/$(2).log 2>&1 \
	|| { tail -5 $(PICTURES_DIR)/$(2).log; exit 1; }; tail -2 $(PICTURES_DIR)/$(2).log; \
	test -s $(PICTURES_DIR)/$(2).png && cp $(PICTURES_DIR)/$(2).png $(IMAGES_DIR)/$(2).png

.PHONY: pictures worst_paths paths_bad clock_latency_report

pictures: $(addprefix $(IMAGES_DIR)/,floorplan.png clock_tree.png density.png congestion.png routed.png)

$(IMAGES_DIR)/floorplan.png: $(FLOW_DIR)/1_floorplan.odb scripts/layout_drawing.py flow/settings.tcl
	$(call run_picture,$(DRAW) floorplan $(FLOW_DIR)/1_floorplan.def $(PICTURES_DIR)/floorplan.png \
	  --lef $(PICTURE_LEF) --halo $(MACRO_HALO),floorplan)

$(IMAGES_DIR)/clock_tree.png: $(FLOW_DIR)/final/rx_deaggregator.def scripts/layout_drawing.py
	$(call run_picture,$(DRAW) clock_tree $< $(PICTURES_DIR)/clock_tree.png --clock core_clk --width 600 \
	  --lef $(PICTURE_LEF),clock_tree)

$(IMAGES_DIR)/density.png: $(FLOW_DIR)/5_detail_place.odb scripts/layout_heatmap.tcl scripts/layout_drawing.py
	mkdir -p $(PICTURES_DIR)
	HEATMAP=density LAYOUT_DEF=$(FLOW_DIR)/5_detail_place.def VALUES=$(PICTURES_DIR)/density.csv \
	  $(GUI) scripts/layout_heatmap.tcl > $(PICTURES_DIR)/density_values.log 2>&1 \
	  || { tail -5 $(PICTURES_DIR)/density_values.log; exit 1; }
	$(call run_picture,$(DRAW) heatmap $(FLOW_DIR)/5_detail_place.def $(PICTURES_DIR)/density.png \
	  --values $(PICTURES_DIR)/density.csv --bin 5 --title density --width 600 --lef $(PICTURE_LEF),density)

# The global routes are kept only in the layout tool's database, which OpenROAD cannot read, so
# the layout tool writes them out as DEF and guides first.
$(PICTURES_DIR)/8_global_route.guide: $(FLOW_DIR)/8_global_route.odb scripts/export_routes.tcl
	mkdir -p $(PICTURES_DIR)
	DATABASE=$< LAYOUT_DEF=$(PICTURES_DIR)/8_global_route.def GUIDES=$@ $(LAYOUT) scripts/export_routes.tcl \
	  > $(PICTURES_DIR)/export_routes.log 2>&1 || { tail -5 $(PICTURES_DIR)/export_routes.log; exit 1; }

$(IMAGES_DIR)/congestion.png: $(PICTURES_DIR)/8_global_route.guide scripts/layout_heatmap.tcl scripts/layout_drawing.py \
	  flow/route_settings.tcl
	mkdir -p $(PICTURES_DIR)
	HEATMAP=congestion LAYOUT_DEF=$(PICTURES_DIR)/8_global_route.def GUIDES=$< VALUES=$(PICTURES_DIR)/congestion.csv \
	  $(GUI) scripts/layout_heatmap.tcl > $(PICTURES_DIR)/congestion_values.log 2>&1 \
	  || { tail -5 $(PICTURES_DIR)/congestion_values.log; exit 1; }
	$(call run_picture,$(DRAW) heatmap $(PICTURES_DIR)/8_global_route.def $(PICTURES_DIR)/congestion.png \
	  --values $(PICTURES_DIR)/congestion.csv --bin 2.28 --title congestion --width 600 --lef $(PICTURE_LEF),congestion)

$(IMAGES_DIR)/routed.png: $(FLOW_DIR)/final/rx_deaggregator.def scripts/layout_picture.tcl
	$(call run_picture,LAYOUT_DEF=$< LAYOUT_PICTURE=$(PICTURES_DIR)/routed.png $(GUI) scripts/layout_picture.tcl,routed)

# Worst ten setup and hold paths of every mode and corner of the sign-off run
worst_paths:
	python3 scripts/worst_paths.py $(SIGNOFF_RUN) $(PATHS_DIR) --build "$(BUILD_NAME)"

# A copy of the run whose func SS setup report stops inside its seventh path must fail.
paths_bad:
	rm -rf build/paths/bad && mkdir -p build/paths/bad/run
	cp $(SIGNOFF_RUN)/report.json build/paths/bad/run/
	for folder in $(SIGNOFF_RUN)/timing/*/*; do \
	  scene=build/paths/bad/run/timing/$$(basename $$(dirname $$folder))/$$(basename $$folder); \
	  mkdir -p $$scene && ln -s $$(realpath $$folder)/setup.rpt $$(realpath $$folder)/hold.rpt \
	    $$(realpath $$folder)/sta.tsv $$scene/; \
	done
	rm build/paths/bad/run/timing/func/SS/setup.rpt
	head -n 220 $(SIGNOFF_RUN)/timing/func/SS/setup.rpt > build/paths/bad/run/timing/func/SS/setup.rpt
	! python3 scripts/worst_paths.py build/paths/bad/run build/paths/bad/out > build/paths/bad/worst_paths.log 2>&1
	cat build/paths/bad/worst_paths.log
	grep -q "setup.rpt: path 7 .* ends without its slack" build/paths/bad/worst_paths.log
	test ! -e build/paths/bad/out
	@echo "the path excerpts reject a truncated setup report"

# Clock arrivals at every corner of both modes, without derates, on the final database
LATENCY_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

clock_latency_report: $(FLOW_DIR)/final/rx_deaggregator.def scripts/clock_latency.tcl flow/skew_schedule.csv
	mkdir -p $(LATENCY_DIR)
	for run in $(LATENCY_RUNS); do \
	  DATABASE=$(FINAL_DB) SPEF=$(FINAL_SPEF) MODE=$${run%_*} CORNER=$${run#*_} OUTPUT=$(LATENCY_DIR)/$$run.csv \
	    $(LAYOUT) scripts/clock_latency.tcl > $(LATENCY_DIR)/$$run.log 2>&1 \
	    || { tail -5 $(LATENCY_DIR)/$$run.log; exit 1; }; \
	done
	{ echo "# Generated by scripts/clock_latency.tcl (make clock_latency_report) from $(FINAL_DB) and $(FINAL_SPEF) ($(BUILD_NAME))"; \
	  head -1 $(LATENCY_DIR)/func_SS.csv; \
	  for run in $(LATENCY_RUNS); do tail -n +2 $(LATENCY_DIR)/$$run.csv; done; } > $(LATENCY_DIR)/clock_latency.csv
	tail -n +2 $(LATENCY_DIR)/clock_latency.csv | column -s, -t

# Cells that the ECO of release 1.1 added and removed, over the routed block
$(IMAGES_DIR)/eco.png: build/eco/final/rx_deaggregator.def $(FLOW_DIR)/final/rx_deaggregator.def scripts/layout_drawing.py
	$(call run_picture,$(DRAW) eco $< $(PICTURES_DIR)/eco.png --start $(FLOW_DIR)/final/rx_deaggregator.def \
	  --lef $(PICTURE_LEF) --width 600 --title "ECO of release 1.1",eco)

.PHONY: eco_picture
eco_picture: $(IMAGES_DIR)/eco.png

# Cells that the recovery of release 1.2 swapped, resized, removed and added, over the routed block
$(IMAGES_DIR)/recovery.png: build/recovery/final/rx_deaggregator.def build/eco/final/rx_deaggregator.def scripts/layout_drawing.py
	$(call run_picture,$(DRAW) recovery $< $(PICTURES_DIR)/recovery.png --start build/eco/final/rx_deaggregator.def \
	  --lef $(PICTURE_LEF) --width 600 --title "Recovery of release 1.2",recovery)

.PHONY: recovery_picture
recovery_picture: $(IMAGES_DIR)/recovery.png
