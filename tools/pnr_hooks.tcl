# ============================================================================
# pnr_hooks.tcl : place-and-route commands outside OpenROAD's set
# ============================================================================

# Setup and hold repair on a routed design, with extraction and
# incremental routing between rounds
proc repair_after_route {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args $extract_args \
    -route_args   $route_args \
    {*}$::env(PNR_REPAIR_OPTIONS)
}

# Opens, shorts and dangling wires of the routed nets
proc check_routed_wiring {} {
  check_wiring
}
