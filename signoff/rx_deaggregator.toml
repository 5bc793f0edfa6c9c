include = ["signoff/rx_deaggregator.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "design.json"

# make signoff runs these beside the grade's run, whose load slows the exception audits.
patience = 3

# The build folder; a trial build elsewhere is judged with -D flow=FOLDER
[vars]
func_constraints = "constraints/func.sdc"
shift_constraints = "constraints/shift.sdc"
flow = "build/flow"

[files]
synth = "$flow/synth/rx_deaggregator.v"
def = "$flow/final/rx_deaggregator.def"
gds = "$flow/final/rx_deaggregator.gds"

[power]
workload = "test=workload"
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Runs beside design.json's twelve, the most that it holds: core resets that cut runs of counted
# frames (EXTRA_RUNS of model/generate_cases.py)
[[extra_bench]]
top = "rx_deaggregator_tb"
files = ["tb/rx_deaggregator_tb.sv"]
plusargs = ["+test=counter_resets"]

# Planted faults
[[fault]]
patch = "tests/faults/start_carry_two_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/next_frame_one_cycle_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_by_beat_number.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/nonposted_queue_blocks_posted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_freed_at_hand_over.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/full_beat_refused_below_four_starts.patch"
command = "THREADS=2 scripts/sim_starts_per_beat.sh"
says = "STARTS_PER_BEAT=3: the run failed"

[[fault]]
patch = "tests/faults/txf_reset_marks_nothing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_ready_credits_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/next_frame_through_descriptor_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/workload_of_128_byte_tlps.patch"
build = "python3 model/generate_cases.py"
fails = "bench"

[[fault]]
patch = "tests/faults/grants_beyond_credits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cursor_past_distance_four.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/posted_stamp_counts_issued.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/closed_source_keeps_frames.patch"
fails = "bench"

# Hand-off views
[[rebuilt]]
committed = "views/rx_deaggregator.lef"
built = "build/views/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/rx_deaggregator_SS.lib"
built = "build/views/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/rx_deaggregator_TT.lib"
built = "build/views/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/rx_deaggregator_FF.lib"
built = "build/views/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/rx_deaggregator_func.sdc"
built = "build/views/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/rx_deaggregator_shift.sdc"
built = "build/views/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/skew_schedule.csv"
built = "build/views/skew_schedule.csv"

[[rebuilt]]
committed = "views/scan_chains.txt"
built = "build/views/scan_chains.txt"
