include = ["signoff/rx_deaggregator_1100mhz.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "build/corrected/design.json"

# The shift mode's exception audit walks every port on one thread and took over an hour under a
# loaded machine, past the default time-out.
patience = 3

# Release 2.4: release 2.2's function with five faults mended, built anew from synthesis with the
# grade's stages and its spare clusters (flow/corrected.mk). The limits and the constraints are
# release 2.0's.
[vars]
func_constraints = "constraints/release_2.0/func.sdc"
shift_constraints = "constraints/release_2.0/shift.sdc"
flow = "build/corrected_spares"

[files]
synth = "build/corrected/synth/rx_deaggregator.v"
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
files = ["build/corrected/source/tb/rx_deaggregator_tb.sv"]
plusargs = ["+test=counter_resets +cases=build/corrected/source/tests/cases/"]

# The release drops into the adapter top in place of release 2.2: same outline, ports, pins and pin
# order. Release 2.0's routed DEF stands for them, since releases 2.1 and 2.2 kept its outline and
# pins unchanged.
[frozen]
start = "build/grade/final/rx_deaggregator.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.4 is a new implementation of release 2.2's function with five faults mended, which the adapter top takes in place of release 2.2 or 2.3 with no change to its floorplan or wiring."

# Planted faults of the mends, and of releases 1.1 and 2.2's changes, whose patches make
# corrected_source writes for this release's copy. The descriptor FIFO exists only below four
# starts per beat, so its fault is caught by the runs at two and three. They run from the script,
# since make would write the patched copy anew from the patches and lose the fault.
[[fault]]
patch = "eco/faults/unused_grants_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/padded_frame_malformed.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/release_checks_armed_in_shift.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/slot_checks_armed_in_shift.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/turn_shared_by_classes.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/descriptor_writes_one_frame_a_cycle.patch"
command = "WORK=build/corrected_rate_fault THREADS=2 scripts/sim_descriptor_rate.sh build/corrected/source"
says = "a run failed or dropped a frame"

[[fault]]
patch = "build/corrected/faults/caps_without_reset.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/caps_applied_late.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/idle_cap_for_every_source.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/caps_clamped_from_six_bits.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/cap_compare_by_equality.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/dropped_class_missing.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/dropped_clear_by_any_write.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/dropped_clear_ignores_data.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/dropped_clear_on_read.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/dropped_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "build/corrected/faults/dropped_kept_over_reset.patch"
fails = "bench"

# Hand-off views of release 2.4 (make corrected_views corrected_views_commit)
[[rebuilt]]
committed = "views/2.4/rx_deaggregator.lef"
built = "build/views_2.4/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/2.4/rx_deaggregator_SS.lib"
built = "build/views_2.4/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/2.4/rx_deaggregator_TT.lib"
built = "build/views_2.4/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/2.4/rx_deaggregator_FF.lib"
built = "build/views_2.4/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/2.4/rx_deaggregator_func.sdc"
built = "build/views_2.4/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/2.4/rx_deaggregator_shift.sdc"
built = "build/views_2.4/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/2.4/skew_schedule.csv"
built = "build/views_2.4/skew_schedule.csv"

[[rebuilt]]
committed = "views/2.4/scan_chains.txt"
built = "build/views_2.4/scan_chains.txt"
