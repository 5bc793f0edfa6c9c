name,figure,value
rx_deaggregator,bench_beat_rate_pct,96.75
rx_deaggregator,bench_cycles,5575
rx_deaggregator,bench_four_starts_input_pct,87.7
rx_deaggregator,bench_four_starts_lane_pct,84.86
rx_deaggregator,bench_frames_overflow,0
rx_deaggregator,bench_mixed_input_pct,100
rx_deaggregator,bench_mixed_lane_pct,85.75
rx_deaggregator,bench_one_beat_input_pct,90
rx_deaggregator,bench_one_beat_lane_pct,73.75
rx_deaggregator,bench_paired_classes_input_pct,100
rx_deaggregator,bench_paired_classes_lane_pct,96.88
rx_deaggregator,bench_single_source_beat_rate_pct,96.88
rx_deaggregator,bench_single_source_input_pct,100
rx_deaggregator,bench_three_beat_input_pct,100
rx_deaggregator,bench_three_beat_lane_pct,83.4
rx_deaggregator,bench_workload_begin_ns,525
rx_deaggregator,bench_workload_end_ns,2573
rx_deaggregator,bench_workload_input_pct,100
rx_deaggregator,cell_area_um2,10364.4
rx_deaggregator,core_area_um2,64049.4
rx_deaggregator,die_area_um2,68584.3
rx_deaggregator,excepted_endpoints,10650
rx_deaggregator,exceptions,25
rx_deaggregator,hold_slack_ns,0.01203
rx_deaggregator,max_delays_ns,1
rx_deaggregator,period_ns,1
rx_deaggregator,power_mw,223.469
rx_deaggregator,setup_slack_ns,-0.003266
rx_deaggregator,synth_cells,46928
rx_deaggregator,timed_endpoints,62070
rx_deaggregator,wire_length_um,888930
