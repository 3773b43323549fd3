# ============================================================================
# place.tcl : global placement of the core cells
# ============================================================================

source flow/common.tcl

load_stage $::env(PREVIOUS)
read_constraints 3_1_global_place

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Level-1 clock gates beside the clock input
# ----------------------------------------------------------------------------

# Gates listed as root gates stand where clk enters the core, so that the
# long wires behind them are still while they are closed. They are placed
# in the row nearest the clock pad before global placement and kept there
# as firm, which the placer, the legaliser and the tree's own gate
# placement leave alone.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set pad      [pad_instance u_pad_$::env(CORE_CLOCK)]
set pad_box  [$pad getBBox]
set pad_y    [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

set nearest_row ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$nearest_row == "" || abs($row_y - $pad_y) < abs([[$nearest_row getBBox] yMin] - $pad_y)} {
    set nearest_row $row
  }
}

set site_width [[$nearest_row getSite] getWidth]
set x [expr {[$core xMin] + $::env(ROOT_GATE_INSET_SITES) * $site_width}]
foreach name $::env(ROOT_CLOCK_GATES) {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "no root clock gate named $name"
  }
  $inst setOrient [$nearest_row getOrient]
  $inst setLocation $x [[$nearest_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts "root clock gate $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$nearest_row getBBox] yMin]]"
  set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The scan pins are still open here, so timing is that of the functional
# paths alone
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

estimate_parasitics -placement

global_connect
report_stage 3_1_global_place
save_stage 3_1_global_place
