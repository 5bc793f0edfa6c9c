# Timing repair in the shift mode, at the slow and the fast corner
# In shift mode scan_clk reaches both trees through their muxes from the south-west corner, so
# paths between the trees and from the scan inputs need hold repair of their own.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/7_timing_repair.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook shift_repair

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_placement 7_shift_repair

write_db $::env(RESULTS_DIR)/7_shift_repair.odb
write_def $::env(RESULTS_DIR)/7_shift_repair.def
