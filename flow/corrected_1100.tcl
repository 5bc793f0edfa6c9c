# Releases 2.3 and 2.4: the grade's settings, and what differs from them
source flow/grade_1100.tcl

# Skew schedule
# The grade's groups, with the offsets that the tree of this release builds at SS
set skew_schedule_file flow/corrected_1100_skew_schedule.csv

# Clock trim
# After routing, a macro clock pin further than 8 ps from the plan moves its buffer's input to a
# tree net within 60 um, which leaves the rest of the schedule's 15 ps for the later stages. Each
# buffer that leaves a leaf makes the other macros on it earlier, so release 2.4's tree, with up
# to four macro buffers on each early leaf, needs more than eight moves.
set clock_trim_ps 8
set clock_trim_moves 12
set clock_trim_reach 60
