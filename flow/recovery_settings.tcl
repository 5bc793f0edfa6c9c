# Margins of the power and area recovery, in ps
# The flow's extraction read near-critical slack up to 7.2 ps better at SS setup and 9.2 ps
# better at FF hold than sign-off's on release 1.1 (runs/power_recovery.rst), so a threshold
# swap keeps 30 ps of setup and a removed delay cell 20 ps of hold.
set recovery_setup_margin 30
set recovery_hold_margin 20

# Every cell whose paths have the setup margin is tried one drive smaller, and each pass can take
# a cell one drive further, until a pass changes nothing; the live timing holds each step to the
# margins.
set recovery_downsize_slack 30
set recovery_downsize_passes 8

# The shift mode's slowest paths, the reset pins into the logic against their 1,000 ps bound,
# had 84 ps at SS in release 1.1; a cell with less than this shift-mode setup slack is left alone.
set recovery_shift_slack 200

# Slew at a down-sized cell's output, three quarters of the kit's 320 ps limit, so that the
# rerouted wire stays under it: above the limit the routed repair buffers the net again, which
# costs more than the smaller drive saves.
set recovery_downsize_slew 240

# Hold at FF that a frame input must keep by the flow's extraction: release 1.1's sign-off figure
# of 2.88 ps and the 2.8 ps by which the flow reads these endpoints better than sign-off.
set recovery_input_hold 5.7
