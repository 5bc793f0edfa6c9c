# Shift-mode ECO on the routed database: hold from the scan inputs and along the chains
# The functional-mode repairs after the shift repair stage may shorten paths that only the
# shift mode holds, so the routed database is checked and mended in that mode too.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/10_eco.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

remove_fillers
run_hook shift_eco
filler_placement $filler_cells
global_connect
check_placement

write_db $::env(RESULTS_DIR)/11_shift_eco.odb
write_def $::env(RESULTS_DIR)/11_shift_eco.def
