# Setup, hold and limits after the recovery, on extracted wires, with the cells of release 1.1
# locked

source flow/settings.tcl
source flow/route_settings.tcl
source flow/recovery_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RECOVERY_DIR)/15_recovery.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Hold
# The plan left every endpoint with the recovery's hold margin, so a margin just under zero only
# mends an endpoint that the extraction of the rerouted nets shows failing.
set eco_hold_margin -0.001
run_hook functional_eco_repair
report_placement 16_recovery_repair
# Every endpoint keeps 10 ps of setup and hold by the flow's own extraction, the floor that the
# recovery may not go under.
if {[worst_slack -min] < $hold_margin} {
  error [format "recovery: hold slack %.1f ps after repair, under the %s ps margin" [worst_slack -min] $hold_margin]
}
if {[worst_slack -max] < $hold_margin} {
  error [format "recovery: setup slack %.1f ps after repair, under %s ps" [worst_slack -max] $hold_margin]
}

write_db $::env(RECOVERY_DIR)/16_recovery_repair.odb
