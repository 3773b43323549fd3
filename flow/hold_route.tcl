# ============================================================================
# hold_route.tcl : an ECO's nets routed around held wiring
# ============================================================================

# Every other net reaches this session as special wiring, which the router
# keeps as it is. The layout comes from a DEF, because the router stops on
# special nets read from its own database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

set stage   $::env(HOLD_STAGE)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Layers, tracks and capacity
# ----------------------------------------------------------------------------

# The DEF carries the floorplan's tracks, and any missing layer gets them
set block [ord::get_db_block]
foreach layer $::env(TRACK_LAYERS) {
  if {[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] == "NULL"} {
    make_tracks $layer -x_pitch $::env(TRACK_PITCH_X) -y_pitch $::env(TRACK_PITCH_Y) \
      -x_offset 0 -y_offset 0
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr open_nets
  }
}
puts "$stage: $open_nets nets to route"

# Pins of the nets to route, for finding the held wires that shut a pin in
set pin_file [open $reports/$stage.pins.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $pin_file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $pin_file

global_route -congestion_report_file $reports/$stage.congestion.rpt \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose

detailed_route -output_drc $reports/$stage.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $reports/$stage.antenna.rpt]
puts "$stage: $antenna_nets nets over their antenna ratio"
write_def $::env(HOLD_ROUTED_DEF)
