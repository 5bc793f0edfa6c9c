include = "signoff/rx_deaggregator.limits.toml"
design = "design.json"

# The build folder; a trial build elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rx_deaggregator.v"
def = "$flow/final/rx_deaggregator.def"
gds = "$flow/final/rx_deaggregator.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Scan
[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "The chains are stitched by location after placement; scan_out is tied low in the RTL until then."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches join chain segments on different clock trees or skew groups; they hold the last bit for half a scan clock."

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_txf_sync.u_first"]
reason = "The core reset enters each domain through its own two-flop reset synchronizer, asserting and releasing on that domain's clock."

[[crossing]]
scheme = "reset"
from = ["txf_reset_n"]
to = ["u_txf_reset_core_sync.u_first", "u_txf_reset_sync.u_first"]
reason = "The transmit-framer reset enters each domain through its own two-flop reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["reg_request"]
to = ["u_register_port.u_request_sync.g_bit[*].u_first"]
reason = "The register request is a level handshake from the management controller, taken through two flops."

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_address", "reg_write_data"]
to = ["u_register_port.captured_write", "u_register_port.captured_address", "u_register_port.captured_data"]
reason = "The controller holds address, direction and data from before the request until the acknowledge; they are captured on the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_ack_crossing.read_gray", "u_ack_crossing.write_gray"]
reason = "The ack FIFO's pointers cross in Gray code through two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_ack_crossing.storage"]
to = ["u_ack_crossing.ack_completion_grant", "u_ack_crossing.ack_nonposted_grant", "u_ack_crossing.ack_sequence", "u_ack_crossing.ack_source"]
reason = "An ack FIFO entry is read only after its write pointer has crossed through the Gray synchronizer."

# Skew schedule
[[timing.offset]]
name = ["u_issue_realigner.u_staging.issue_data*", "u_issue_realigner.issue_valid*", "u_issue_realigner.issue_start*", "u_issue_realigner.issue_end*", "u_issue_realigner.issue_class*", "u_ordering_engine.credit_ready*"]
reason = "The issue bus and credit_ready leave against the clock pin, so their registers get a branch of their own from the clock mux, ahead of the other core_clk registers (flow/skew_schedule.csv)."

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
