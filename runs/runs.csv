run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,cell_area_um2,utilization_pct
first_synthesis,first_synthesis.rst,synth,6,-,-,-,-,7330,-
outline_205x307,outline.rst,global_place,-26.6,-26.6,-6.0,-,-,9052,53.0
placement_global,placement.rst,global_place,-134.0,-479.7,-6.0,-,-,9222,52.3
placement_detail,placement.rst,detail_place,45.9,0.0,13.3,55,-,9384,52.6
grid_m6_10.8_m7_21.6,power_grid.rst,detail_place,33.0,0.0,13.3,66,-,9405,52.6
grid_m6_5.4_m7_21.6,power_grid.rst,detail_place,52.5,0.0,13.3,45,-,9406,52.6
grid_m6_5.4_m7_10.8,power_grid.rst,detail_place,45.9,0.0,13.3,55,-,9384,52.6
constraints_early,constraints.rst,scan_stitch,-,-,-,-,-,9223,52.3
equivalence,equivalence.rst,scan_stitch,-,-,-,-,-,9223,52.3
