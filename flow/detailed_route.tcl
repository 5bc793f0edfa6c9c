# Detailed routing, fillers and the final database

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/8_global_route.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook detailed_route

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $::env(RESULTS_DIR)/reports/9_route.drc.rpt -verbose 1
run_hook after_detailed_route

# Fillers
filler_placement $filler_cells
global_connect
check_placement

write_db $::env(RESULTS_DIR)/9_route.odb
write_def $::env(RESULTS_DIR)/9_route.def
