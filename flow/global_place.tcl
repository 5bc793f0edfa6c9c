# Global placement, timing-driven at the slow corner

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/2_scan_swap.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook global_place

global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
report_placement 3_global_place

write_db $::env(RESULTS_DIR)/3_global_place.odb
write_def $::env(RESULTS_DIR)/3_global_place.def
