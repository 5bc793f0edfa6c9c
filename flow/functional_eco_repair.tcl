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

# Hold
# Every endpoint of the release already meets hold with the routed repair's margin. A margin just
# under zero keeps the repair from padding those again, and still mends any new endpoint that
# fails; the check after it holds every endpoint to the usual margin.
set eco_hold_margin -0.001
run_hook functional_eco_repair
report_placement 13_functional_eco_repair
if {[worst_slack -min] < $hold_margin} {
  error [format "functional ECO: hold slack %.1f ps after repair, under the %s ps margin" [worst_slack -min] $hold_margin]
}

write_db $::env(ECO_DIR)/13_functional_eco_repair.odb
