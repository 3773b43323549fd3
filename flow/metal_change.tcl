# ============================================================================
# metal_change.tcl : spare cells rewired on the routed release 1.3 layout
# ============================================================================

source flow/common.tcl
source $::env(PNR_HOOKS)
source flow/metal_paths.tcl

read_corner_libraries
read_db $::env(START_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints 8_3_metal_change

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block        [ord::get_db_block]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                       -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# ============================================================================
# Start state
# ============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "metal: [dict size $start_cells] start cells"

# ============================================================================
# Patch
# ============================================================================

# Each line names an instance and the nets of its pins. Every net that loses
# or gains a pin is routed again.
set touched   [dict create]
set new_nets  [dict create]
set endpoints {}
set patch     [open $::env(METAL_PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
  incr line_number
  set line [string trim [lindex [split $line #] 0]]
  if {$line == ""} {
    continue
  }
  set fields [split [regsub -all {\s+} $line " "] " "]
  lassign $fields kind name
  if {$kind ni {spare pin} || [llength $fields] < 3} {
    error "metal: line $line_number of the patch not read: $line"
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "metal: no instance $name (line $line_number)"
  }
  foreach assignment [lrange $fields 2 end] {
    if {![regexp {^([^=]+)=(.+)$} $assignment -> pin net_name]} {
      error "metal: line $line_number of the patch not read: $assignment"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "metal: no pin $name/$pin (line $line_number)"
    }
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      if {![string match metal_* $net_name]} {
        error "metal: no net $net_name (line $line_number)"
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      dict set new_nets $net_name $net
    }
    set old [$iterm getNet]
    if {$old != "NULL"} {
      if {[$old getName] == $net_name} {
        continue
      }
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
    if {$kind == "pin"} {
      lappend endpoints $name/$pin
    }
  }
}
close $patch
puts "metal: [dict size $new_nets] new nets, [dict size $touched] nets to route, [llength $endpoints] pins moved"

# Nets that lost every pin but their driver keep no wiring
foreach {name net} $touched {
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    puts "metal: net $name has [llength [$net getITerms]] pins left"
  }
}

# ============================================================================
# Routing
# ============================================================================

global_route -start_incremental
foreach {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_file [open $::reports_dir/8_3_metal_change.nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $route_file $name
}
close $route_file
global_route -end_incremental

global_connect
detailed_route -output_drc $::reports_dir/8_3_metal_change.drc.rpt {*}$route_args -verbose 1

# Diodes would be new cells, so an antenna break can only be routed again
set antenna_nets [check_antennas -report_file $::reports_dir/8_3_metal_change.antenna.rpt]
puts "metal: $antenna_nets nets over their antenna ratio"

# ============================================================================
# Timing of the changed paths
# ============================================================================

extract_parasitics -for_timing {*}$extract_args
report_paths 8_3_metal_func $endpoints
report_timing_setup 8_3_metal_func

set_mode shift
read_constraints 8_3_metal_shift $::env(SHIFT_SDC_FILES)
extract_parasitics -for_timing {*}$extract_args
report_paths 8_3_metal_shift $endpoints

# ============================================================================
# Figures and results
# ============================================================================

set added 0
set changed 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    incr changed
    puts "metal: start cell $name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] != $entry} {
    incr changed
    puts "metal: start cell $name moved or resized"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
    puts "metal: cell [$inst getName] added"
  }
}

set report [open $::reports_dir/8_3_metal_change.rpt w]
puts $report "# metal change"
puts $report "new_nets         [dict size $new_nets]"
puts $report "pins_moved       [llength $endpoints]"
puts $report "nets_routed      [dict size $touched]"
puts $report "antenna_nets     $antenna_nets"
puts $report "cells_added      $added"
puts $report "cells_changed    $changed"
puts $report "# end"
close $report

drt::check_drc -output_file $::reports_dir/8_3_metal_change.check_drc.rpt
check_routed_wiring
report_stage 8_3_metal_change
save_stage 8_3_metal_change

if {$added || $changed} {
  error "metal: $added cells added and $changed start cells changed"
}
