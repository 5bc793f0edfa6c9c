# rx_deaggregator, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

# Macro power scales with the core clock: the 1.0 GHz grade's figures times 1.1
[power]
macro_mw.fakeram_256x128 = 5.5
macro_mw.fakeregfile_128x64 = 2.2
macro_mw.fakeregfile_64x64 = 1.65

[routing]
top_layer = "M7"

# Crossing and asynchronous-input bounds: at most one core_clk period
[timing]
max_delay_ns = 0.909

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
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

# West: frame input from the MAC's rate-match FIFO, whose clock-to-output and wire keep 450 ps
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 0.45]
against = "mean"

# East: issue bus and credit return; the crossbar's repeaters take 65% of the cycle
[[timing.port]]
name = "issue_*"
modes = ["func"]
output_pct = [0.0, 65.0]
against = "pin"

[[timing.port]]
name = "credit_ready"
modes = ["func"]
output_pct = [0.0, 65.0]
against = "pin"

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_pct = [0.0, 65.0]
against = "mean"

# North: cumulative ack to the transmit framer, whose clock is unchanged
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

# Outline: the 1.0 GHz grade's die, so that either grade drops into the adapter top
[[goal]]
figure = "die_area_um2"
max = 69000
