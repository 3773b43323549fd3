# ============================================================================
# place.tcl : global placement of the core cells
# ============================================================================

source flow/common.tcl

load_stage $::env(PREVIOUS)
read_constraints 3_1_global_place

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Sample path fences
# ----------------------------------------------------------------------------

# The sample path runs in every workload, idle included. With SAMPLE_FENCES
# set, its units are fenced at the south core edge beside their pads, which
# runs 024 found to cost power and setup. A fence is a stack of
# stripes with free rows between them, because the units' logic and
# inferred clock gates carry no unit name and are kept out of it, as are
# the tree and repair buffers added later.
proc add_fence {name x0 x1 stripes patterns} {
  set block      [ord::get_db_block]
  set core       [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stripe     [expr {$::env(FENCE_STRIPE_ROWS) * $row_height}]
  set pitch      [expr {($::env(FENCE_STRIPE_ROWS) + $::env(FENCE_CHANNEL_ROWS)) * $row_height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  for {set index 0} {$index < $stripes} {incr index} {
    set y [expr {[$core yMin] + $index * $pitch}]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] $y [ord::microns_to_dbu $x1] [expr {$y + $stripe}]
  }

  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name: no cell matches $patterns"
  }
  puts [format "fence %s: %d cells, x %.2f to %.2f um, y %.2f to %.2f um in %d stripes" $name $members \
          $x0 $x1 [ord::dbu_to_microns [$core yMin]] \
          [ord::dbu_to_microns [expr {[$core yMin] + ($stripes - 1) * $pitch + $stripe}]] $stripes]
}

if {$::env(SAMPLE_FENCES)} {
  add_fence sample_fence {*}$::env(SAMPLE_FENCE) {u_core.u_sample_capture.* u_core.u_sample_fifo.*}
  add_fence code_fence {*}$::env(CODE_FENCE) {u_core.u_quiescent_tracker.* u_core.u_code_port.*}
}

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
