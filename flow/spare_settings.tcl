# Spare cells of release 2.1 (doc/specification.rst, Floorplan, Spare cells)

# The cluster's cells, and each cluster's target point (scripts/spare_plan.py writes the second)
set spare_cluster_file flow/spare_cluster.csv
set spare_clusters_file flow/spare_clusters.csv
set tie_lo_master TIELOx1_ASAP7_75t_L

# A cell takes the free sites nearest its cluster's point, first within 12 um across and 5 um up
# or down, and where that is full within twice and four times as much.
set spare_window_x 12
set spare_window_y 5
set spare_window_scales {1 2 4}

# No spare lies under an M5 supply strap or within 0.108 um (two sites) of one, since the strap's
# via stack down to the M2 rails takes the M3 and M4 tracks above the cell's pins there. Straps
# are the M5 supply wires longer than 10 um; the macro grid's lie over the macros, where no row is.
set strap_keepout 0.108
set strap_min_length 10

# The east issue band (flow/global_place.tcl) keeps no spare.
set issue_band_width 30

# The stage keeps release 2.0's wiring where it is. A spare's own M2 shapes (the flop's D, SI and
# SE pins) must lie clear of release 2.0's M2 by the layer's end-to-end spacing, 0.031 um, on every
# M2 track within a pad's half height and the spacing (0.009 + 0.018 um) of them. Each pin that the
# stage connects on M1 needs a V1 place (the cut's M1 enclosure, 0.018 by 0.022 um, inside the
# pin, and the M2 pad 0.005 um beyond the pin each side, clear by that spacing) on at least two
# M2 tracks.
set spare_m2_reach 0.027
set spare_m2_spacing 0.031
set spare_via_width 0.018
set spare_via_height 0.022
set spare_via_pad 0.005
set spare_access_tracks 2

# Where the router still moves a wire of release 2.0 to reach a spare, the round is taken back and
# the row stretch within 0.5 um of the moved shapes keeps no spare in the next; at most 6 rounds.
set spare_rounds 6
set spare_moved_margin 0.5

# Quiet points and compact clusters, a trial against the switching power that the tie wires add
# (flow/spare_quiet_trial.tcl, make spare_quiet_trial; runs/spare_cells.rst): release 2.1 keeps
# the plan's points (a radius of 0) and counts a row up or down as its distance (a weight of 1).
# Each cluster's point may move by at most spare_quiet_radius um (Manhattan) to where release
# 2.0's M2 and M3 wiring over a box of spare_quiet_box um (across, up) is least, clock nets
# weighted by spare_clock_weight against 1 for the others, in a box that holds at least
# spare_quiet_free times the cluster's sites in fillers. A cell one row up or down costs
# spare_row_weight times the row height.
set spare_quiet_radius 0
set spare_quiet_box {6.0 1.62}
set spare_clock_weight 20
set spare_quiet_free 1.5
set spare_row_weight 1
