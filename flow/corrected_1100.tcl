# Release 2.4: the grade's settings, and what differs from them
source flow/grade_1100.tcl

# Synthesis
# The reset synchronizers keep their test-mode muxes as gates of their own, so that the
# functional mode's case analysis holds scan_mode at 0 there. Merged into the gates behind it,
# such a mux can leave txf_reset_n a path past its synchronizer that case analysis does not cut.
set kept_wrappers {u_core_reset_sync u_core_reset_txf_sync u_txf_reset_sync u_txf_reset_core_sync}

# Skew schedule
# Placement, repair and the tree builder aim at release 2.3's offsets. The plan that the release
# hands off, and that the clock trim and the clock tree check hold the tree to, has the same
# groups at the offsets that this tree builds at SS.
set skew_targets_file flow/corrected_1100_skew_schedule.csv
set skew_schedule_file flow/release_2.4_skew_schedule.csv

# Clock trim
# After routing, a macro clock pin further than 8 ps from the plan moves its buffer's input to a
# tree net within 60 um, which leaves the rest of the schedule's 15 ps for the later stages. Each
# buffer that leaves a leaf makes the other macros on it earlier, so a tree with up to four macro
# buffers on an early leaf needs more than eight moves.
set clock_trim_ps 8
set clock_trim_moves 12

# A move's load on a tree net also makes the sinks below it later. The latest sink and the
# other groups keep 2 ps of their bounds (350 ps, and 15 ps from the plan) for the spare stage.
set clock_trim_insertion_ps 348
set clock_trim_group_ps 13
set clock_trim_reach 60
