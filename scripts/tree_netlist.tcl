# ============================================================================
# tree_netlist.tcl : netlist of the layout after the clock tree
# ============================================================================

source flow/common.tcl

load_stage 4_2_shift_hold

# Pad fillers, corners and bond pads carry no logic
write_verilog -remove_cells [list $::env(IO_CORNER_CELL) {*}$::env(IO_FILLER_CELLS) \
                               $::env(IO_BONDPAD_NAME)] $::results_dir/4_cts.v
