# Shift mode of release 2.0, the 1.1 GHz grade: release 1.2's scan interface, with the functional
# ports bounded by the shorter core_clk period

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls held on
# scan_mode selects scan_clk and passes the reset pins straight to the logic, and scan_enable
# selects the scan input of every flop. Both are tied high in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {core_clk txf_clk}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Scan chains
# The tester and the adapter top change scan_in only after the falling edge of scan_clk, half a
# period away from the edge that captures it, so the first flop of a chain needs no hold padding
# however late its clock leaf is. The budget of the specification counts from that edge.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -clock_fall -max 2000 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -clock_fall -min 0 $scan_inputs

# Each chain ends on a lockup latch that is open while its clock is low, so scan_out changes
# after the falling edge and holds through the rising edge at which the top samples it.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs

# Functional ports
# The tester holds every functional input while the chains shift, so these inputs need only a
# bound, and no hold check.
set functional_inputs [get_ports {frame_* credit_posted* credit_nonposted* credit_completion* reg_request reg_write reg_address* reg_write_data* core_reset_n txf_reset_n}]
set_max_delay 909 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# The tester ignores every functional output while the chains shift.
set functional_outputs [get_ports {issue_* credit_ready ack_* reg_acknowledge reg_read_data*}]
set_max_delay 909 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Ack FIFO read pointer
# scan_enable selects the scan input of every scan flop in this mode, so the D pins of the
# read-pointer synchronizer's first stages capture nothing while the chains shift. The txf tree
# launches their data about 370 ps ahead of the core tree here, and padding that hold at the
# fast corner would break the 909 ps bound of the functional mode at the slow one.
set_false_path -hold -to [get_pins u_ack_crossing.u_read_gray_sync.g_bit*.u_first/D]
