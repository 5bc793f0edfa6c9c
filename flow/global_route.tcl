# Global routing on M2 to M7, with repair on the routed estimates

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/7_shift_repair.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Layer capacity
# A quarter of each layer is held back for the detailed router's pin access and vias.
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
run_hook global_route

global_route -congestion_iterations 50 -congestion_report_file $::env(RESULTS_DIR)/reports/8_global_route.congestion.rpt

# Repair on the global routes, rerouting what it changes
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/8_global_route.congestion_after_repair.rpt
check_placement

estimate_parasitics -global_routing
report_placement 8_global_route

write_db $::env(RESULTS_DIR)/8_global_route.odb
