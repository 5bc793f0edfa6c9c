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
first_full_pass_global_route,first_full_pass.rst,global_route,-137.6,-62768.3,7.5,-,-,10875,54.9
first_full_pass_routed,first_full_pass.rst,signoff,-114.9,-34360,-299.1,-,0,10489,-
pins_by_register_global_route,closure.rst,global_route,-79.6,-48232.4,7.7,-,-,-,-
issue_tap_routed,closure.rst,routed,-4.4,-12.7,7.4,-,0,10469,-
port_nets_kept_routed,closure.rst,routed,-182.9,-32320.5,9.5,-,0,-,-
inputs_kept_routed,closure.rst,routed,-1.9,-6.0,12.1,-,0,10545,-
scan_reorder_routed,closure.rst,routed,-3.2,-18.1,11.7,-,0,10231,-
scan_out_buffers_routed,closure.rst,routed,-5.0,-19.3,-,-,0,10157,-
shift_eco_routed,closure.rst,routed,-4.8,-15.3,12.2,-,0,10364,-
final_signoff,closure.rst,signoff,-3.3,-3.3,12.0,-,0,10364,54.7
designed_leaves_routed,closure.rst,routed,-46.1,-6233.7,-,-,-,-,-
issue_complements_routed,closure.rst,routed,-31.2,-3519.0,-,-,-,-,-
issue_band_routed,closure.rst,routed,-21.1,-59.6,-,-,-,-,-
ao22_mux_routed,closure.rst,routed,-,0,-6.7,-,-,10171.8,-
designed_tree_final,closure.rst,routed,-,0,-,-,-,10173.3,-
release_1.0_signoff,closure.rst,signoff,13.7,0,3.0,94,0,10173.3,54.4
functional_eco_1.1,functional_eco.rst,signoff,13.7,0,2.9,3,0,10261.9,54.6
recovery_attempt_a,power_recovery.rst,signoff,15.3,0,3.0,-,0,10188.9,54.4
power_recovery_1.2,power_recovery.rst,signoff,14.2,0,3.0,39,0,10153.7,54.4
grade_2.0_build_a,speed_grade.rst,routed,-134.9,-15431.7,11.5,-,-,-,-
grade_2.0_build_b,speed_grade.rst,routed,-1.8,-1.8,10.8,-,-,-,-
grade_2.0_build_c,speed_grade.rst,routed,18.1,0,11.6,-,-,-,-
grade_2.0_build_d,speed_grade.rst,routed,20.4,0,9.5,258,0,10841.6,55.5
release_2.0_signoff,speed_grade.rst,signoff,15.3,0,8.0,258,0,10841.6,55.5
release_2.1_first_build,spare_cells.rst,signoff,15.3,0,9.1,-,0,11067.8,55.8
release_2.1_signoff,spare_cells.rst,signoff,15.3,0,8.3,-,0,11067.8,55.8
release_2.2_signoff,metal_eco.rst,signoff,15.3,0,7.7,-,0,11067.8,55.8
release_2.3_base_slack,corrected.rst,signoff,12.9,0,11.4,-,-,-,-
release_2.3_signoff_run1,corrected.rst,signoff,9.6,0,11.6,-,0,11090,-
release_2.3_clean_signoff,corrected.rst,signoff,9.6,0,11.6,-,0,11090,-
release_2.3_clean_signoff_counter_resets,counter_reset.rst,signoff,9.6,0,11.6,-,0,11090,-
release_2.4_first_mend_route,source_turn.rst,global_route,4.6,0,10.1,-,-,11282.1,55.55
release_2.4_first_mend_signoff,source_turn.rst,signoff,-15.1,-883.3,-7.0,-,-,-,-
release_2.4_second_form_route,source_turn.rst,global_route,-8.0,-74.6,10.0,-,-,11294.7,-
release_2.4_route,source_turn.rst,global_route,11.8,0,10.2,-,-,11357.3,55.67
release_2.4_clean_signoff,source_turn.rst,signoff,6.7,0,11.6,-,0,11224,-
