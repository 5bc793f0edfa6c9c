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
