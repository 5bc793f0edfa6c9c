# Final views of release 2.2: database, DEF, netlist and parasitics of the metal ECO's result

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $thread_count
read_db $::env(METAL_ECO_DIR)/19_metal_eco.odb

set final $::env(METAL_ECO_DIR)/final
file mkdir $final
write_db $final/rx_deaggregator.odb
write_def $final/rx_deaggregator.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $final/rx_deaggregator.v

# The kit has one set of extraction rules, which the slow and the fast corner share.
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/rx_deaggregator.spef
