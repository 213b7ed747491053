# release 3.1: the layout tool's own repair on the routed layout (compact/flow/fill.tcl). It repairs
# hold at both corners to ROUTED_HOLD_MARGIN and setup to ECO_SETUP_TARGET (ps) by the moves in
# ECO_MOVES, routes the changed nets again, extracts again and undoes a round that does worse.
set routed_bottom [lindex [split $::env(ROUTING_LAYERS) -] 0]
set routed_top [lindex [split $::env(ROUTING_LAYERS) -] 1]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_TARGET) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args [list -sequence $::env(ECO_MOVES)] \
  -route_args [list -bottom_routing_layer $routed_bottom -top_routing_layer $routed_top \
    -droute_end_iter $::env(ROUTE_ITERATIONS)]
