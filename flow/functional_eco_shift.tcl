# Shift-mode hold around the functional ECO: the new registers sit in the chains

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(ECO_DIR)/13_functional_eco_repair.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

run_hook shift_eco
filler_placement $filler_cells
global_connect
check_placement

write_db $::env(ECO_DIR)/14_functional_eco_shift.odb
