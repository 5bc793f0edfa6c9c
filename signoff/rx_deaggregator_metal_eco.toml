include = ["signoff/rx_deaggregator_1100mhz.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "build/metal_eco/design.json"

# The shift mode's exception audit walks every port on one thread and took over an hour under a
# loaded machine, past the default time-out.
patience = 3

# Release 2.2: release 2.1 with the frames_dropped bit of STATUS, made from release 2.1's spare
# cells by metal and via changes alone (flow/metal_eco.mk; doc/specification.rst, Floorplan,
# Metal-only changes). The limits and the constraints are release 2.0's.
[vars]
func_constraints = "constraints/release_2.0/func.sdc"
shift_constraints = "constraints/release_2.0/shift.sdc"
flow = "build/metal_eco"

[files]
synth = "$flow/synth/rx_deaggregator.v"
def = "$flow/final/rx_deaggregator.def"
gds = "$flow/final/rx_deaggregator.gds"

[power]
workload = "test=workload,cases="
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Runs beside design.json's twelve, the most that it holds: core resets that cut runs of counted
# frames (EXTRA_RUNS of model/generate_cases.py), on the patched copy's bench and cases
[[extra_bench]]
top = "rx_deaggregator_tb"
files = ["build/metal_eco/source/tb/rx_deaggregator_tb.sv"]
plusargs = ["+test=counter_resets +cases=build/metal_eco/source/tests/cases/"]

# Every cell and filler of release 2.1 stays where it is with its master; only the signal layers
# change. The logic is not kept: the equivalence check against the resynthesized patched RTL
# proves the function.
#
# The check holds the wires, vias and fill of every layer named in `layers` unchanged, so the list
# names the layers that the change must not touch: V7 and everything above it. The signal routes
# (M2 to M7, flow/settings.tcl) and the power grid (M1 to M7, flow/pdn.tcl) stay below V7, so this
# guards only that the change puts nothing above M7; its own layers, M1 to M7 and V1 to V6, are
# left out, and what changes on them is judged by the nets_rerouted figure, routing, drc and lvs.
# A first run listed M1 to M7 here, read as the layers that may change, and failed on each of them.
[frozen]
start = "build/spares/final/rx_deaggregator.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_c84_sdfh_0"]
reason = "The spare flop spare_c84_sdfh_0 of cluster c84 holds the new frames_dropped bit, so its clock pin moves from the cluster's tie net to the core_clk leaf clock_leaf_167 of the register port's counter bits beside it, as a new sink of release 2.1's tree; no other sink, buffer or clock wire changes."

# Goals of the change, set before its first run from release 2.1's sign-off figures (runs/signoff.csv,
# runs/slack_2.1.csv) and the plan (runs/metal_eco_plan.rst): no cell added, removed, moved or
# resized, the 28 planned nets routed, no more cell area, setup and hold at most 2 ps under
# release 2.1's (+15.3 and +8.3 ps, the worst over both modes and all corners; make metal_eco_slack
# compares each mode and corner), and power at most release 2.1's 256.2184 mW plus twice the
# planned 0.00224 mW.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

[[goal]]
figure = "cell_area_um2"
max = 11067.7509

[[goal]]
figure = "setup_slack_ns"
min = 0.013261

[[goal]]
figure = "hold_slack_ns"
min = 0.006325

[[goal]]
figure = "power_mw"
max = 256.2229

# Planted faults of the new bit, on the change's patched copy
[[fault]]
patch = "eco/faults/dropped_class_missing.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dropped_clear_by_any_write.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dropped_clear_ignores_data.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dropped_clear_on_read.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dropped_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dropped_kept_over_reset.patch"
fails = "bench"

# Hand-off views of release 2.2 (make metal_eco_views metal_eco_views_commit)
[[rebuilt]]
committed = "views/2.2/rx_deaggregator.lef"
built = "build/views_2.2/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/2.2/rx_deaggregator_SS.lib"
built = "build/views_2.2/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/2.2/rx_deaggregator_TT.lib"
built = "build/views_2.2/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/2.2/rx_deaggregator_FF.lib"
built = "build/views_2.2/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/2.2/rx_deaggregator_func.sdc"
built = "build/views_2.2/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/2.2/rx_deaggregator_shift.sdc"
built = "build/views_2.2/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/2.2/skew_schedule.csv"
built = "build/views_2.2/skew_schedule.csv"

[[rebuilt]]
committed = "views/2.2/scan_chains.txt"
built = "build/views_2.2/scan_chains.txt"
