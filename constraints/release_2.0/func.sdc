# Functional mode of release 2.0, the 1.1 GHz grade, with core_clk and txf_clk asynchronous to
# each other. The west budget stays 450 ps (the MAC's clock to output and wire), the east one is
# 65% of the cycle (591 ps, the crossbar's repeaters), and every bound is one core_clk period.

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# txf_clk
create_clock -name txf_clk -period 1280 [get_ports txf_clk]
set_clock_uncertainty -setup 38 [get_clocks txf_clk]
set_clock_uncertainty -hold 8 [get_clocks txf_clk]

# Test controls held off
# scan_mode selects the functional clocks and the synchronized resets, and scan_enable
# deselects the scan input of every flop. Both are tied low in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# The tester stops scan_clk outside the shift mode.
set_case_analysis 0 [get_ports scan_clk]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# West: frame input
set frame_inputs [get_ports frame_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 450 $frame_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $frame_inputs

# East: issue bus and credit return
set issue_outputs [get_ports {issue_* credit_ready}]
set_output_delay -clock core_clk -max 591 $issue_outputs
set_output_delay -clock core_clk -min 0 $issue_outputs

set credit_inputs [get_ports {credit_posted* credit_nonposted* credit_completion*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 591 $credit_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $credit_inputs

# North: acknowledgements on txf_clk
set ack_outputs [get_ports ack_*]
set_output_delay -clock txf_clk -max 510 $ack_outputs
set_output_delay -clock txf_clk -min 0 $ack_outputs

# North: register port
# The request passes a two-flop synchronizer, and address, direction and data are held by the
# controller until reg_acknowledge rises, so these inputs need only a bound, no hold check.
set register_inputs [get_ports {reg_request reg_write reg_address* reg_write_data*}]
set_max_delay 909 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# The controller synchronizes reg_acknowledge before it reads reg_read_data, which stays stable
# while the acknowledge is high, so these outputs are bounded like the inputs.
set register_outputs [get_ports {reg_acknowledge reg_read_data*}]
set_max_delay 909 -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# Resets
# Both resets enter through two-flop reset synchronizers in each clock domain.
set reset_inputs [get_ports {core_reset_n txf_reset_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ack FIFO between core_clk and txf_clk
# The pointers cross in Gray code through two-flop synchronizers, and an entry is read only
# after its write pointer has crossed, so each path needs a bound on skew rather than a cycle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks txf_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks txf_clk]

# The read pointer returns in Gray code through two-flop synchronizers in the core domain.
set_max_delay 909 -ignore_clock_latency -from [get_clocks txf_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks txf_clk] -to [get_clocks core_clk]

# Scan ports
# Outside the shift mode the tester holds scan_in, so it is bounded like the other
# asynchronous inputs.
set scan_inputs [get_ports scan_in*]
set_max_delay 909 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# The tester ignores scan_out outside the shift mode.
set scan_outputs [get_ports scan_out*]
set_max_delay 909 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
