# ============================================================================
# route_repair.tcl : repair on extracted wires after detailed routing
# ============================================================================

# laypnr extracts the routed wires, repairs slew, setup and hold on them,
# routes the changed nets again and undoes a round that ends worse
repair_routed_timing \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
