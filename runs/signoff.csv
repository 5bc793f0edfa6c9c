name,figure,value
rx_deaggregator,bench_beat_rate_pct,96.75
rx_deaggregator,bench_busy_source_read_rate,0.48
rx_deaggregator,bench_cycles,5534
rx_deaggregator,bench_four_starts_input_pct,76.76
rx_deaggregator,bench_four_starts_lane_pct,83.69
rx_deaggregator,bench_frames_overflow,0
rx_deaggregator,bench_mixed_input_pct,100
rx_deaggregator,bench_mixed_lane_pct,85.75
rx_deaggregator,bench_one_beat_input_pct,88.5
rx_deaggregator,bench_one_beat_lane_pct,74.25
rx_deaggregator,bench_one_unit_input_pct,52.73
rx_deaggregator,bench_one_unit_lane_pct,94.14
rx_deaggregator,bench_paired_classes_input_pct,100
rx_deaggregator,bench_paired_classes_lane_pct,96.88
rx_deaggregator,bench_posted_stream_input_pct,100
rx_deaggregator,bench_posted_stream_lane_pct,96.78
rx_deaggregator,bench_single_source_beat_rate_pct,96.88
rx_deaggregator,bench_single_source_input_pct,100
rx_deaggregator,bench_three_beat_input_pct,100
rx_deaggregator,bench_three_beat_lane_pct,83.4
rx_deaggregator,bench_workload_begin_ns,484
rx_deaggregator,bench_workload_end_ns,2532
rx_deaggregator,bench_workload_input_pct,100
rx_deaggregator,cell_area_um2,10173.3
rx_deaggregator,core_area_um2,64049.4
rx_deaggregator,die_area_um2,68584.3
rx_deaggregator,excepted_endpoints,11132
rx_deaggregator,exceptions,25
rx_deaggregator,hold_slack_ns,0.00302
rx_deaggregator,max_delays_ns,1
rx_deaggregator,period_ns,1
rx_deaggregator,power_mw,229.242
rx_deaggregator,setup_slack_ns,0.013737
rx_deaggregator,synth_cells,45507
rx_deaggregator,timed_endpoints,64154
rx_deaggregator,wire_length_um,956354
rx_deaggregator_1100mhz,bench_beat_rate_pct,96.75
rx_deaggregator_1100mhz,bench_busy_source_read_rate,0.48
rx_deaggregator_1100mhz,bench_cycles,5536
rx_deaggregator_1100mhz,bench_four_starts_input_pct,77.15
rx_deaggregator_1100mhz,bench_four_starts_lane_pct,83.89
rx_deaggregator_1100mhz,bench_four_starts_open_input_pct,87.7
rx_deaggregator_1100mhz,bench_four_starts_open_lane_pct,84.86
rx_deaggregator_1100mhz,bench_frames_overflow,0
rx_deaggregator_1100mhz,bench_mixed_input_pct,100
rx_deaggregator_1100mhz,bench_mixed_lane_pct,85.75
rx_deaggregator_1100mhz,bench_one_beat_input_pct,86.5
rx_deaggregator_1100mhz,bench_one_beat_lane_pct,72.25
rx_deaggregator_1100mhz,bench_one_unit_input_pct,52.73
rx_deaggregator_1100mhz,bench_one_unit_lane_pct,93.75
rx_deaggregator_1100mhz,bench_paired_classes_input_pct,100
rx_deaggregator_1100mhz,bench_paired_classes_lane_pct,96.88
rx_deaggregator_1100mhz,bench_posted_stream_input_pct,100
rx_deaggregator_1100mhz,bench_posted_stream_lane_pct,96.78
rx_deaggregator_1100mhz,bench_quiet_holders_busy_read_rate,0.035
rx_deaggregator_1100mhz,bench_single_source_beat_rate_pct,96.88
rx_deaggregator_1100mhz,bench_single_source_input_pct,100
rx_deaggregator_1100mhz,bench_three_beat_input_pct,100
rx_deaggregator_1100mhz,bench_three_beat_lane_pct,83.4
rx_deaggregator_1100mhz,bench_workload_begin_ns,442.3
rx_deaggregator_1100mhz,bench_workload_end_ns,2305.9
rx_deaggregator_1100mhz,bench_workload_input_pct,100
rx_deaggregator_1100mhz,cell_area_um2,10841.6
rx_deaggregator_1100mhz,core_area_um2,64049.4
rx_deaggregator_1100mhz,die_area_um2,68584.3
rx_deaggregator_1100mhz,excepted_endpoints,11176
rx_deaggregator_1100mhz,exceptions,25
rx_deaggregator_1100mhz,hold_slack_ns,0.007982
rx_deaggregator_1100mhz,max_delays_ns,0.909
rx_deaggregator_1100mhz,period_ns,0.909
rx_deaggregator_1100mhz,power_mw,256.211
rx_deaggregator_1100mhz,setup_slack_ns,0.015261
rx_deaggregator_1100mhz,synth_cells,46609
rx_deaggregator_1100mhz,timed_endpoints,64522
rx_deaggregator_1100mhz,wire_length_um,960306
rx_deaggregator_corrected,bench_beat_rate_pct,96.75
rx_deaggregator_corrected,bench_busy_source_read_rate,0.48
rx_deaggregator_corrected,bench_cycles,5536
rx_deaggregator_corrected,bench_four_starts_input_pct,77.15
rx_deaggregator_corrected,bench_four_starts_lane_pct,83.89
rx_deaggregator_corrected,bench_four_starts_open_input_pct,87.7
rx_deaggregator_corrected,bench_four_starts_open_lane_pct,84.86
rx_deaggregator_corrected,bench_frames_overflow,0
rx_deaggregator_corrected,bench_longest_wait_cycles,1079
rx_deaggregator_corrected,bench_mixed_input_pct,100
rx_deaggregator_corrected,bench_mixed_lane_pct,85.75
rx_deaggregator_corrected,bench_one_beat_input_pct,86.5
rx_deaggregator_corrected,bench_one_beat_lane_pct,72.25
rx_deaggregator_corrected,bench_one_unit_input_pct,52.73
rx_deaggregator_corrected,bench_one_unit_lane_pct,93.75
rx_deaggregator_corrected,bench_paired_classes_input_pct,100
rx_deaggregator_corrected,bench_paired_classes_lane_pct,96.88
rx_deaggregator_corrected,bench_posted_stream_input_pct,100
rx_deaggregator_corrected,bench_posted_stream_lane_pct,96.73
rx_deaggregator_corrected,bench_quiet_holders_busy_read_rate,0.033
rx_deaggregator_corrected,bench_single_source_beat_rate_pct,96.88
rx_deaggregator_corrected,bench_single_source_input_pct,100
rx_deaggregator_corrected,bench_three_beat_input_pct,100
rx_deaggregator_corrected,bench_three_beat_lane_pct,83.4
rx_deaggregator_corrected,bench_workload_begin_ns,442.3
rx_deaggregator_corrected,bench_workload_end_ns,2305.9
rx_deaggregator_corrected,bench_workload_input_pct,100
rx_deaggregator_corrected,cell_area_um2,11090
rx_deaggregator_corrected,core_area_um2,64049.4
rx_deaggregator_corrected,die_area_um2,68584.3
rx_deaggregator_corrected,excepted_endpoints,11216
rx_deaggregator_corrected,exceptions,25
rx_deaggregator_corrected,hold_slack_ns,0.01159
rx_deaggregator_corrected,max_delays_ns,0.909
rx_deaggregator_corrected,period_ns,0.909
rx_deaggregator_corrected,power_mw,255.631
rx_deaggregator_corrected,setup_slack_ns,0.009624
rx_deaggregator_corrected,synth_cells,46747
rx_deaggregator_corrected,timed_endpoints,64388
rx_deaggregator_corrected,wire_length_um,959953
rx_deaggregator_eco,bench_beat_rate_pct,96.75
rx_deaggregator_eco,bench_busy_source_read_rate,0.48
rx_deaggregator_eco,bench_cycles,5534
rx_deaggregator_eco,bench_four_starts_input_pct,76.76
rx_deaggregator_eco,bench_four_starts_lane_pct,83.69
rx_deaggregator_eco,bench_four_starts_open_input_pct,87.7
rx_deaggregator_eco,bench_four_starts_open_lane_pct,84.86
rx_deaggregator_eco,bench_frames_overflow,0
rx_deaggregator_eco,bench_mixed_input_pct,100
rx_deaggregator_eco,bench_mixed_lane_pct,85.75
rx_deaggregator_eco,bench_one_beat_input_pct,88.5
rx_deaggregator_eco,bench_one_beat_lane_pct,74.25
rx_deaggregator_eco,bench_one_unit_input_pct,52.73
rx_deaggregator_eco,bench_one_unit_lane_pct,94.14
rx_deaggregator_eco,bench_paired_classes_input_pct,100
rx_deaggregator_eco,bench_paired_classes_lane_pct,96.88
rx_deaggregator_eco,bench_posted_stream_input_pct,100
rx_deaggregator_eco,bench_posted_stream_lane_pct,96.78
rx_deaggregator_eco,bench_quiet_holders_busy_read_rate,0.033
rx_deaggregator_eco,bench_single_source_beat_rate_pct,96.88
rx_deaggregator_eco,bench_single_source_input_pct,100
rx_deaggregator_eco,bench_three_beat_input_pct,100
rx_deaggregator_eco,bench_three_beat_lane_pct,83.4
rx_deaggregator_eco,bench_workload_begin_ns,484
rx_deaggregator_eco,bench_workload_end_ns,2532
rx_deaggregator_eco,bench_workload_input_pct,100
rx_deaggregator_eco,cell_area_um2,10261.9
rx_deaggregator_eco,core_area_um2,64049.4
rx_deaggregator_eco,die_area_um2,68584.3
rx_deaggregator_eco,excepted_endpoints,11188
rx_deaggregator_eco,exceptions,25
rx_deaggregator_eco,hold_slack_ns,0.002884
rx_deaggregator_eco,max_delays_ns,1
rx_deaggregator_eco,period_ns,1
rx_deaggregator_eco,power_mw,229.306
rx_deaggregator_eco,setup_slack_ns,0.013737
rx_deaggregator_eco,synth_cells,46833
rx_deaggregator_eco,timed_endpoints,64266
rx_deaggregator_eco,wire_length_um,964826
rx_deaggregator_metal_eco,bench_beat_rate_pct,96.75
rx_deaggregator_metal_eco,bench_busy_source_read_rate,0.48
rx_deaggregator_metal_eco,bench_cycles,5536
rx_deaggregator_metal_eco,bench_four_starts_input_pct,77.15
rx_deaggregator_metal_eco,bench_four_starts_lane_pct,83.89
rx_deaggregator_metal_eco,bench_four_starts_open_input_pct,87.7
rx_deaggregator_metal_eco,bench_four_starts_open_lane_pct,84.86
rx_deaggregator_metal_eco,bench_frames_overflow,0
rx_deaggregator_metal_eco,bench_mixed_input_pct,100
rx_deaggregator_metal_eco,bench_mixed_lane_pct,85.75
rx_deaggregator_metal_eco,bench_one_beat_input_pct,86.5
rx_deaggregator_metal_eco,bench_one_beat_lane_pct,72.25
rx_deaggregator_metal_eco,bench_one_unit_input_pct,52.73
rx_deaggregator_metal_eco,bench_one_unit_lane_pct,93.75
rx_deaggregator_metal_eco,bench_paired_classes_input_pct,100
rx_deaggregator_metal_eco,bench_paired_classes_lane_pct,96.88
rx_deaggregator_metal_eco,bench_posted_stream_input_pct,100
rx_deaggregator_metal_eco,bench_posted_stream_lane_pct,96.78
rx_deaggregator_metal_eco,bench_quiet_holders_busy_read_rate,0.035
rx_deaggregator_metal_eco,bench_single_source_beat_rate_pct,96.88
rx_deaggregator_metal_eco,bench_single_source_input_pct,100
rx_deaggregator_metal_eco,bench_three_beat_input_pct,100
rx_deaggregator_metal_eco,bench_three_beat_lane_pct,83.4
rx_deaggregator_metal_eco,bench_workload_begin_ns,442.3
rx_deaggregator_metal_eco,bench_workload_end_ns,2305.9
rx_deaggregator_metal_eco,bench_workload_input_pct,100
rx_deaggregator_metal_eco,cell_area_um2,11067.8
rx_deaggregator_metal_eco,core_area_um2,64049.4
rx_deaggregator_metal_eco,die_area_um2,68584.3
rx_deaggregator_metal_eco,excepted_endpoints,11178
rx_deaggregator_metal_eco,exceptions,25
rx_deaggregator_metal_eco,hold_slack_ns,0.007743
rx_deaggregator_metal_eco,max_delays_ns,0.909
rx_deaggregator_metal_eco,period_ns,0.909
rx_deaggregator_metal_eco,power_mw,256.22
rx_deaggregator_metal_eco,setup_slack_ns,0.015261
rx_deaggregator_metal_eco,synth_cells,46551
rx_deaggregator_metal_eco,timed_endpoints,64526
rx_deaggregator_metal_eco,wire_length_um,961831
rx_deaggregator_recovery,bench_beat_rate_pct,96.75
rx_deaggregator_recovery,bench_busy_source_read_rate,0.48
rx_deaggregator_recovery,bench_cycles,5534
rx_deaggregator_recovery,bench_four_starts_input_pct,76.76
rx_deaggregator_recovery,bench_four_starts_lane_pct,83.69
rx_deaggregator_recovery,bench_four_starts_open_input_pct,87.7
rx_deaggregator_recovery,bench_four_starts_open_lane_pct,84.86
rx_deaggregator_recovery,bench_frames_overflow,0
rx_deaggregator_recovery,bench_mixed_input_pct,100
rx_deaggregator_recovery,bench_mixed_lane_pct,85.75
rx_deaggregator_recovery,bench_one_beat_input_pct,88.5
rx_deaggregator_recovery,bench_one_beat_lane_pct,74.25
rx_deaggregator_recovery,bench_one_unit_input_pct,52.73
rx_deaggregator_recovery,bench_one_unit_lane_pct,94.14
rx_deaggregator_recovery,bench_paired_classes_input_pct,100
rx_deaggregator_recovery,bench_paired_classes_lane_pct,96.88
rx_deaggregator_recovery,bench_posted_stream_input_pct,100
rx_deaggregator_recovery,bench_posted_stream_lane_pct,96.78
rx_deaggregator_recovery,bench_quiet_holders_busy_read_rate,0.033
rx_deaggregator_recovery,bench_single_source_beat_rate_pct,96.88
rx_deaggregator_recovery,bench_single_source_input_pct,100
rx_deaggregator_recovery,bench_three_beat_input_pct,100
rx_deaggregator_recovery,bench_three_beat_lane_pct,83.4
rx_deaggregator_recovery,bench_workload_begin_ns,484
rx_deaggregator_recovery,bench_workload_end_ns,2532
rx_deaggregator_recovery,bench_workload_input_pct,100
rx_deaggregator_recovery,cell_area_um2,10153.7
rx_deaggregator_recovery,core_area_um2,64049.4
rx_deaggregator_recovery,die_area_um2,68584.3
rx_deaggregator_recovery,excepted_endpoints,11188
rx_deaggregator_recovery,exceptions,25
rx_deaggregator_recovery,hold_slack_ns,0.003005
rx_deaggregator_recovery,max_delays_ns,1
rx_deaggregator_recovery,period_ns,1
rx_deaggregator_recovery,power_mw,228.442
rx_deaggregator_recovery,setup_slack_ns,0.014248
rx_deaggregator_recovery,synth_cells,46833
rx_deaggregator_recovery,timed_endpoints,64298
rx_deaggregator_recovery,wire_length_um,966736
rx_deaggregator_spares,bench_beat_rate_pct,96.75
rx_deaggregator_spares,bench_busy_source_read_rate,0.48
rx_deaggregator_spares,bench_cycles,5536
rx_deaggregator_spares,bench_four_starts_input_pct,77.15
rx_deaggregator_spares,bench_four_starts_lane_pct,83.89
rx_deaggregator_spares,bench_four_starts_open_input_pct,87.7
rx_deaggregator_spares,bench_four_starts_open_lane_pct,84.86
rx_deaggregator_spares,bench_frames_overflow,0
rx_deaggregator_spares,bench_mixed_input_pct,100
rx_deaggregator_spares,bench_mixed_lane_pct,85.75
rx_deaggregator_spares,bench_one_beat_input_pct,86.5
rx_deaggregator_spares,bench_one_beat_lane_pct,72.25
rx_deaggregator_spares,bench_one_unit_input_pct,52.73
rx_deaggregator_spares,bench_one_unit_lane_pct,93.75
rx_deaggregator_spares,bench_paired_classes_input_pct,100
rx_deaggregator_spares,bench_paired_classes_lane_pct,96.88
rx_deaggregator_spares,bench_posted_stream_input_pct,100
rx_deaggregator_spares,bench_posted_stream_lane_pct,96.78
rx_deaggregator_spares,bench_quiet_holders_busy_read_rate,0.035
rx_deaggregator_spares,bench_single_source_beat_rate_pct,96.88
rx_deaggregator_spares,bench_single_source_input_pct,100
rx_deaggregator_spares,bench_three_beat_input_pct,100
rx_deaggregator_spares,bench_three_beat_lane_pct,83.4
rx_deaggregator_spares,bench_workload_begin_ns,442.3
rx_deaggregator_spares,bench_workload_end_ns,2305.9
rx_deaggregator_spares,bench_workload_input_pct,100
rx_deaggregator_spares,cell_area_um2,11067.8
rx_deaggregator_spares,core_area_um2,64049.4
rx_deaggregator_spares,die_area_um2,68584.3
rx_deaggregator_spares,excepted_endpoints,11176
rx_deaggregator_spares,exceptions,25
rx_deaggregator_spares,hold_slack_ns,0.008325
rx_deaggregator_spares,max_delays_ns,0.909
rx_deaggregator_spares,period_ns,0.909
rx_deaggregator_spares,power_mw,256.218
rx_deaggregator_spares,setup_slack_ns,0.015261
rx_deaggregator_spares,synth_cells,46609
rx_deaggregator_spares,timed_endpoints,64522
rx_deaggregator_spares,wire_length_um,961671
