include = ["signoff/rx_deaggregator.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "build/eco/design.json"

# make signoff runs these beside the grade's run, whose load slows the exception audits.
patience = 3

# Release 1.1: the functional ECO that adds GRANT_CAPS to the routed database of release 1.0.
# make eco_source writes the patched copy and its design description under build/eco.
[vars]
func_constraints = "constraints/func.sdc"
shift_constraints = "constraints/shift.sdc"
flow = "build/eco"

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
files = ["build/eco/source/tb/rx_deaggregator_tb.sv"]
plusargs = ["+test=counter_resets +cases=build/eco/source/tests/cases/"]

# What the ECO may change in the routed database of release 1.0
[frozen]
start = "build/flow/final/rx_deaggregator.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # The cap registers and the registered cap comparisons of the grant allocator: new scan flops
  # on existing clock leaves
  "u_register_port.active_cap*",
  "u_register_port.idle_cap*",
  "u_ordering_engine.u_grant_allocator.below_cap*",
  # Gates of release 1.0 that the change leaves without loads: the fixed cap comparisons and
  # the read data without GRANT_CAPS. The ECO's last stage lists them in
  # build/eco/reports/removed_cells.txt.
  "_051159_", "_051160_", "_051162_", "_051164_", "_051166_", "_051167_", "_051169_", "_051171_",
  "_051172_", "_051173_", "_051175_", "_051176_", "_051177_", "_051180_", "_051184_", "_051186_",
  "_051187_", "_051224_", "_051256_", "_051257_", "_051258_", "_051259_", "_051287_", "_051288_",
  "_051289_", "_051290_", "_051317_", "_051318_", "_051343_", "_051345_", "_051371_", "_051372_",
  "_051373_", "_051400_", "_051401_", "_051428_", "_051429_", "_051468_", "_051469_", "_051471_",
  "_051475_", "_051477_", "_051478_", "_051481_", "_051482_", "_051484_", "_051485_", "_051488_",
  "_051525_", "_051581_", "_051608_", "_051609_", "_051610_", "_051611_", "_051635_", "_051636_",
  "_051664_", "_051665_", "_051666_", "_051692_", "_051693_", "_051694_", "_051717_", "_052488_",
  "_075724_", "_075757_", "_075827_", "_075862_", "_075910_", "_075946_", "_075978_", "_075979_",
  "_075980_", "_076010_", "_076080_", "_076115_", "_076148_", "_076184_", "_076219_", "remap14093",
]
reason = "The ECO adds the GRANT_CAPS registers, their decode and read data, and the allocator's cap comparisons; release 1.0's cells stay locked in place, the new registers join existing clock leaves and scan chains, and the gates that the change leaves without loads are removed."

# Size of the ECO, set from the patched netlist before the first ECO sign-off run
# (runs/functional_eco.rst): synthesis of the patched RTL gives 1,326 cells and 28 registers more
# than release 1.0's.
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

# Planted faults of the review rows of the change (doc/design_review.rst, G5 to G8), and of the
# bench's cap check; each patches the ECO's copy of the RTL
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

# Hand-off views of release 1.1 (make eco_views eco_views_commit)
[[rebuilt]]
committed = "views/1.1/rx_deaggregator.lef"
built = "build/views_1.1/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/1.1/rx_deaggregator_SS.lib"
built = "build/views_1.1/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/1.1/rx_deaggregator_TT.lib"
built = "build/views_1.1/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/1.1/rx_deaggregator_FF.lib"
built = "build/views_1.1/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/1.1/rx_deaggregator_func.sdc"
built = "build/views_1.1/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/1.1/rx_deaggregator_shift.sdc"
built = "build/views_1.1/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/1.1/skew_schedule.csv"
built = "build/views_1.1/skew_schedule.csv"

[[rebuilt]]
committed = "views/1.1/scan_chains.txt"
built = "build/views_1.1/scan_chains.txt"
