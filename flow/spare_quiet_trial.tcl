# Trial settings of the spare stage (make spare_quiet_trial; runs/spare_cells.rst, Trials): quiet
# points and compact clusters. A tie wire adds its coupling to the wires of release 2.0 beside it,
# and so switching power on the nets that switch; in release 2.1's build most of that lies on tie
# nets that run up and down M3 beside long signal routes, in clusters about ten rows tall. Here each
# cluster's point moves by up to 6 um to the 6 by 1.62 um box with the least M2 and M3 wiring of
# release 2.0, a clock net counting 20 times (twice a cycle against the usual vectorless 0.1 a
# cycle of the others), among the boxes that hold 1.5 times the cluster's sites in fillers; the
# plan's reach of 22.9 um to a point, plus 6 um, plus a compact cluster's half width stays within
# the spare check's 35 um. A row up or down costs four times its height, so that a cluster lies in
# few rows and its tie net runs along M2.
set spare_quiet_radius 6
set spare_row_weight 4
