# laypnr: repair setup, hold and limits on extracted wires, rerouting what it changes
repair_routed_timing -rounds 3 -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer]
