# Setup, hold and limits around the functional ECO, on extracted wires, with the cells of the
# release locked

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(ECO_DIR)/12_functional_eco.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

run_hook functional_eco_repair
report_placement 13_functional_eco_repair

write_db $::env(ECO_DIR)/13_functional_eco_repair.odb
