include = ["signoff/rx_deaggregator_1100mhz.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "build/grade/design.json"

# The shift mode's exception audit walks every port on one thread and took over an hour under a
# loaded machine, past the default time-out.
patience = 3

# Release 2.0: the 1.1 GHz grade, built from synthesis with release 1.1's function (flow/grade.mk).
# make grade_source writes the design description of release 1.1's patched copy (build/eco/source)
# with core_clk at 909 ps.
[vars]
func_constraints = "constraints/release_2.0/func.sdc"
shift_constraints = "constraints/release_2.0/shift.sdc"
flow = "build/grade"

[files]
synth = "$flow/synth/rx_deaggregator.v"
def = "$flow/final/rx_deaggregator.def"
gds = "$flow/final/rx_deaggregator.gds"

[power]
workload = "test=workload,cases="
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# The grade drops into the adapter top in place of release 1.2: same outline, ports, pins and pin
# order. Everything inside is a new implementation.
[frozen]
start = "build/recovery/final/rx_deaggregator.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.0 is a new implementation of release 1.1's function at 1.1 GHz, which the adapter top takes in place of release 1.2 with no change to its floorplan or wiring."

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

# Hand-off views of release 2.0 (make grade_views grade_views_commit)
[[rebuilt]]
committed = "views/2.0/rx_deaggregator.lef"
built = "build/views_2.0/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/2.0/rx_deaggregator_SS.lib"
built = "build/views_2.0/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/2.0/rx_deaggregator_TT.lib"
built = "build/views_2.0/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/2.0/rx_deaggregator_FF.lib"
built = "build/views_2.0/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/2.0/rx_deaggregator_func.sdc"
built = "build/views_2.0/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/2.0/rx_deaggregator_shift.sdc"
built = "build/views_2.0/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/2.0/skew_schedule.csv"
built = "build/views_2.0/skew_schedule.csv"

[[rebuilt]]
committed = "views/2.0/scan_chains.txt"
built = "build/views_2.0/scan_chains.txt"
