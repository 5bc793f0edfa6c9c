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
