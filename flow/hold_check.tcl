# ============================================================================
# hold_check.tcl : rule and antenna check of a spliced layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_CHECK_DEF)

set stage   $::env(HOLD_STAGE)
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

drt::check_drc -output_file $reports/$stage.check_drc.rpt
set wiring_faults [check_wiring]
puts "$stage: $wiring_faults wiring faults"
set antenna_nets [check_antennas -report_file $reports/$stage.antenna.rpt]
puts "$stage: $antenna_nets nets over their antenna ratio"
