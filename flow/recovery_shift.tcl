# Shift-mode hold after the recovery, with the scan interface of release 1.2

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RECOVERY_DIR)/16_recovery_inputs.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/release_1.2/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# The recovery's margins already hold every endpoint, so a margin just under zero only mends
# one that fails, and the check after it holds every endpoint to the usual margin.
set shift_floor $hold_margin
set hold_margin -0.001
run_hook shift_eco
foreach {check slack} [list hold [worst_slack -min] setup [worst_slack -max]] {
  if {$slack < $shift_floor} {
    error [format "recovery: shift-mode %s slack %.1f ps after repair, under %s ps" $check $slack $shift_floor]
  }
}
filler_placement $filler_cells
global_connect
check_placement

write_db $::env(RECOVERY_DIR)/17_recovery_shift.odb
