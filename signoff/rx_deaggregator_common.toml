# Modes, macros, scan, crossings and the skew schedule, shared by every release and grade

[[mode]]
name = "func"
sdc = ["$func_constraints"]

[[mode]]
name = "shift"
sdc = ["$shift_constraints"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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
