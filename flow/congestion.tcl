# Congestion estimate of the detailed placement, before any clock tree

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/5_detail_place.odb
source flow/libraries.tcl
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers 0.25

global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt -verbose
