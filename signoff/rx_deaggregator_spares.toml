include = ["signoff/rx_deaggregator_1100mhz.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "build/grade/design.json"

# The shift mode's exception audit walks every port on one thread and took over an hour under a
# loaded machine, past the default time-out.
patience = 3

# Release 2.1: release 2.0 with 94 clusters of spare cells placed into its free sites, for
# metal-only changes (flow/spares.mk; doc/specification.rst, Floorplan, Spare cells). The
# function, the limits and the constraints are release 2.0's.
[vars]
func_constraints = "constraints/release_2.0/func.sdc"
shift_constraints = "constraints/release_2.0/shift.sdc"
flow = "build/spares"

[files]
synth = "build/grade/synth/rx_deaggregator.v"
def = "$flow/final/rx_deaggregator.def"
gds = "$flow/final/rx_deaggregator.gds"

[power]
workload = "test=workload,cases="
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Nothing of release 2.0 moves or changes: the spares and their tie cells are new cells apart from
# its logic, placed into free sites after the fillers there were taken out.
[frozen]
start = "build/grade/final/rx_deaggregator.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = ["spare_*"]
reason = "Release 2.1 adds spare cells (instances and tie nets named spare_*) to release 2.0's routed database for later metal-only changes; their inputs are tied within each cluster and their outputs are open, so they change no logic of release 2.0, whose cells, places, nets and clock tree stay as they are."

# The structure check reads constant outputs at the block's ports only, so the spares' open outputs
# need no [[allow]] entry, and one would match nothing.

# Goals of the spare population, set before the first spare run (doc/specification.rst, Floorplan,
# Spare cells): no cell of release 2.0 moved, removed or resized, at most the planned 1,974 cells
# added and the 94 tie nets routed, the planned area and leakage on top of release 2.0's figures,
# and setup and hold at most 2 ps under release 2.0's sign-off figures (+15.3 ps and +8.0 ps, the
# worst over both modes and all corners; make spare_slack compares each mode and corner).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1974

[[goal]]
figure = "nets_rerouted"
max = 94

[[goal]]
figure = "cell_area_um2"
max = 11067.8

[[goal]]
figure = "power_mw"
max = 256.2135

[[goal]]
figure = "setup_slack_ns"
min = 0.013261

[[goal]]
figure = "hold_slack_ns"
min = 0.005982

# Planted faults of release 1.1's change, on the grade's patched copy
[[fault]]
patch = "eco/faults/caps_without_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/caps_applied_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/idle_cap_for_every_source.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/caps_clamped_from_six_bits.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/cap_compare_by_equality.patch"
fails = "bench"

# Hand-off views of release 2.1 (make spares_views spares_views_commit)
[[rebuilt]]
committed = "views/2.1/rx_deaggregator.lef"
built = "build/views_2.1/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/2.1/rx_deaggregator_SS.lib"
built = "build/views_2.1/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/2.1/rx_deaggregator_TT.lib"
built = "build/views_2.1/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/2.1/rx_deaggregator_FF.lib"
built = "build/views_2.1/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/2.1/rx_deaggregator_func.sdc"
built = "build/views_2.1/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/2.1/rx_deaggregator_shift.sdc"
built = "build/views_2.1/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/2.1/skew_schedule.csv"
built = "build/views_2.1/skew_schedule.csv"

[[rebuilt]]
committed = "views/2.1/scan_chains.txt"
built = "build/views_2.1/scan_chains.txt"
