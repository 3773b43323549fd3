# ============================================================================
# metal_final.tcl : held-net route of the metal change, timed and saved
# ============================================================================

source flow/common.tcl
source $::env(PNR_HOOKS)
source flow/metal_paths.tcl

# The held route's result comes as a DEF, in which every net that the
# change did not route keeps its release 1.3 wiring
read_corner_libraries
read_def $::env(METAL_ROUTED_DEF)
set ::clock_tree_built 1
read_constraints 8_4_metal_final

set block        [ord::get_db_block]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Checks
# ============================================================================

global_connect
drt::check_drc -output_file $::reports_dir/8_4_metal_final.check_drc.rpt
set wiring_faults [check_wiring]
set antenna_nets [check_antennas -report_file $::reports_dir/8_4_metal_final.antenna.rpt]
puts "metal: $wiring_faults wiring faults, $antenna_nets nets over their antenna ratio"

# ============================================================================
# Timing of the new paths
# ============================================================================

set endpoints [patch_endpoints $::env(METAL_PATCH)]
extract_parasitics -for_timing {*}$extract_args
report_paths 8_4_metal_func $endpoints
report_timing_setup 8_4_metal_func

set_mode shift
read_constraints 8_4_metal_shift $::env(SHIFT_SDC_FILES)
extract_parasitics -for_timing {*}$extract_args
report_paths 8_4_metal_shift $endpoints

# ============================================================================
# Results
# ============================================================================

report_stage 8_4_metal_final
save_stage 8_4_metal_final
save_stage 6_final

write_verilog -remove_cells [list $::env(IO_CORNER_CELL) {*}$::env(IO_FILLER_CELLS) \
                               $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] \
  $::results_dir/8_metal.v

if {$wiring_faults || $antenna_nets} {
  error "metal: $wiring_faults wiring faults and $antenna_nets antenna breaks in the held route"
}
