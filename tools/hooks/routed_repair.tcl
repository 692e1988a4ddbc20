# ============================================================================
# routed_repair.tcl : rounds of repair, routing and extraction
# ============================================================================

# The layout tool's own loop repairs on extracted wires, routes the changes
# and extracts again, and takes back a round that made timing worse.
repair_routed_timing \
  -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin  $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args  [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
  -route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
