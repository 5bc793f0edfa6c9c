# Metal-only change of release 2.2 (doc/specification.rst, Floorplan, Metal-only changes)

set metal_eco_change flow/metal_eco_change.csv
set metal_eco_clock_leaf clock_leaf_167_output
set metal_eco_leaf_buffer clock_leaf_167
