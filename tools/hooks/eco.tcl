# laypnr: repair rounds on extracted wires that keep any gain, then reroute what they change
repair_routed_timing -rounds 4 -all_gains -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer]
