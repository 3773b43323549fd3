# ============================================================================
# global_route.tcl : global routing, antenna diodes and timing at routes
# ============================================================================

source flow/common.tcl

load_corner_stage $::env(PREVIOUS)
set ::clock_tree_built 1
read_constraints 5_1_global_route

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

# TopMetal1 and TopMetal2 carry the grid alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -guide_file $::results_dir/5_1_global_route.guide \
  -congestion_report_file $::reports_dir/5_1_global_route.congestion.rpt \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair on routes
# ----------------------------------------------------------------------------

# Small misses that the routes show are mended here, and the touched nets
# are routed again. Sign-off reads wire capacitance about 12% above this
# estimate, so loads keep the tree's margins below their limits.
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
global_connect
check_antennas -report_file $::reports_dir/5_1_global_route.antenna.rpt

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

report_clock_skew
report_placement 5_1_global_route
report_stage 5_1_global_route
save_stage 5_1_global_route
