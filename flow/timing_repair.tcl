# Timing repair after the clock trees, at the slow and the fast corner

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/6_scan_reorder.odb
source flow/corner_libraries.tcl

# The port budgets count from the registers' mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook timing_repair

# The scan enable tree reaches every scan flop and clock gate, and scan_mode reaches the clock
# muxes at the east and north edges from its pin in the south, but case analysis holds both in
# this mode, and neither the wire estimate nor repair looks at a constant net. So both are
# estimated and repaired with the case lifted, and with room for the routed wire.
unset_case_analysis [get_ports {scan_enable scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_placement 7_timing_repair

write_db $::env(RESULTS_DIR)/7_timing_repair.odb
write_def $::env(RESULTS_DIR)/7_timing_repair.def
