# Margins of the power and area recovery, in ps
# The flow's extraction read near-critical slack up to 7.2 ps better at SS setup and 9.2 ps
# better at FF hold than sign-off's on release 1.1 (runs/power_recovery.rst), so a threshold
# swap keeps 30 ps of setup and a removed delay cell 20 ps of hold.
set recovery_setup_margin 30
set recovery_hold_margin 20

# A cell is tried one drive smaller only where its paths have this much setup slack, so that
# the smaller drive and the rerouted wires of its nets can still leave the setup margin.
set recovery_downsize_slack 80

# The shift mode's slowest paths, the reset pins into the logic against their 1,000 ps bound,
# had 84 ps at SS in release 1.1; a cell with less than this shift-mode setup slack is left alone.
set recovery_shift_slack 200
