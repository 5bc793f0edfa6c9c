# rx_deaggregator: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "txf_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# West: frame input from the MAC's rate-match FIFO
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "mean"

# East: issue bus and credit return; the crossbar's repeaters take 65% of the cycle
[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.65]
against = "pin"

[[timing.port]]
name = "credit_ready"
modes = ["func"]
output_ns = [0.0, 0.65]
against = "pin"

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.65]
against = "mean"

# North: cumulative ack to the transmit framer
[[timing.port]]
name = "ack_*"
modes = ["func"]
output_ns = [0.0, 0.51]
against = "pin"

# Scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "mean"

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput: 64-byte issue lanes carrying data per 200 offered, at one input beat per cycle
[[goal]]
figure = "bench_beat_rate_pct"
min = 95

# Outline: the die that 52% starting utilization gives at RTL freeze (die 216.00 x 317.52 um,
# 68,584 um2), with room for row and track snapping; a larger die lowers the utilization
[[goal]]
figure = "die_area_um2"
max = 69000
