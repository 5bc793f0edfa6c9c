# Release 2.0, the 1.1 GHz grade: the settings that differ from release 1.0's

# Constraints by mode, and the skew schedule
set func_sdc constraints/release_2.0/func.sdc
set shift_sdc constraints/release_2.0/shift.sdc
set skew_schedule_file flow/grade_1100_skew_schedule.csv

# Scan
# Release 1.2's interface, with a lockup latch at each chain's tail, and chains rebuilt from whole
# clock leaves after the tree.
set scan_tail_latches 1
set scan_leaf_chains 1

# Port buffers
# The east budget leaves 288 ps from the clock edge at the port to the issue pins.
set issue_port_buffer BUFx4f_ASAP7_75t_SL

# Issue branch
# Leaves of 16 registers under four taps, and the core reset synchronizer's second stage, which
# clears the issue registers' selects, on the same branch (runs/speed_grade.rst).
set clock_issue_registers 16
set clock_issue_taps 4
set clock_issue_groups {issue_ports reset_release}

# The issue data pins of release 1.2, whose outline and pins the grade keeps, with each issue
# port register seeded at its pin's height
set issue_pin_abstract views/1.2/rx_deaggregator.lef
set issue_registers_at_pins 1

# The schedule's offsets as ideal latency before the tree, so that synthesis's structure is
# placed and repaired against the early capture of the issue registers
set ideal_schedule_latency 1

# Repair
# On release 1.1 the flow read near-critical setup at SS up to 7.2 ps better than sign-off
# (runs/power_recovery.rst), so setup is repaired with 10 ps in hand.
set setup_margin 10
