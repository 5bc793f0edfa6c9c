# laypnr: repair rounds on extracted wires, rerouting what they change; no clock moves, since the
# release's tree is kept
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer]
