# laypnr: hold repair on extracted wires in the shift mode, rerouting what it changes
repair_routed_timing -rounds 2 -skip_design -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer]
