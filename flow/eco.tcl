# Timing ECO on the routed database: the last setup and hold misses, on extracted wires

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/9_route.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# The fillers go while cells are sized and moved, and come back after.
remove_fillers
run_hook eco
filler_placement $filler_cells
global_connect
check_placement

write_db $::env(RESULTS_DIR)/10_eco.odb
write_def $::env(RESULTS_DIR)/10_eco.def
