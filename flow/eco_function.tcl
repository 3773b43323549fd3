# ============================================================================
# eco_function.tcl : functional patch on the frozen routed layout
# ============================================================================

source flow/common.tcl
source $::env(PNR_HOOKS)

read_corner_libraries
read_db $::env(FROZEN_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints 7_1_eco_function

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block        [ord::get_db_block]
set db           [ord::get_db]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                       -top_routing_layer $::env(MAX_ROUTING_LAYER)]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# ============================================================================
# Frozen state
# ============================================================================

# Every start cell with its master and place, to prove afterwards that
# none moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] start cells"

# ============================================================================
# Lookups
# ============================================================================

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [$::block findInst $candidate]
    if {$inst != "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc find_net {name} {
  foreach candidate [list $name [escaped $name]] {
    set net [$::block findNet $candidate]
    if {$net != "NULL"} {
      return $net
    }
  }
  return "NULL"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_diode {iterm} {
  return [string equal [[[$iterm getInst] getMaster] getName] $::env(ANTENNA_DIODE_CELL)]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The pin of a frozen cell that reads a frozen driver, through buffers. A
# pin that reads another driver than the plan says stops the stage, after
# the cell's other inputs are tried for the one that the plan meant.
proc reads_driver {iterm driver driver_pin} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    if {$driver == "port"} {
      if {[llength [$net getBTerms]] || [$net getName] == $driver_pin} {
        return 1
      }
    }
    set source [driver_iterm $net]
    if {$source == "NULL"} {
      return 0
    }
    set inst [$source getInst]
    if {$driver != "port" && $inst == [find_inst $driver] && [[$source getMTerm] getName] == $driver_pin} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc reading_pin {inst pin driver driver_pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm != "NULL" && [reads_driver $iterm $driver $driver_pin]} {
    return $iterm
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [reads_driver $other $driver $driver_pin]} {
      puts "eco: [$inst getName]/$pin reads $driver/$driver_pin at [[$other getMTerm] getName]"
      return $other
    }
  }
  error "eco: no pin of [$inst getName] reads $driver/$driver_pin"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new register joins the branch of its gate, its reset and its scan
# enable at the nearest buffer of each tree that has room under the fanout
# limit
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $cell]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out != "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc is_leaf {net} {
  foreach iterm [loads_of $net] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Leaves only, so that no frozen register sees its clock or reset later
# and the new register is timed as its neighbours on the same branch
proc room_leaves {net} {
  set leaves {}
  foreach candidate [tree_nets $net] {
    if {[llength [loads_of $candidate]] < $::fanout_limit && [is_leaf $candidate]} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

proc nearest_tree_net {net inst} {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate [room_leaves $net] {
    set driver [driver_iterm $candidate]
    if {$driver == "NULL"} {
      continue
    }
    lassign [center [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "eco: no leaf of the tree of [$net getName] has room for [$inst getName]"
  }
  return $best
}

# Legalization that may move only the given cells, with every other placed
# cell locked
proc legalize {movable} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Plan
# ============================================================================

set plan_file [open $::env(ECO_PLAN)]
set plan [split [read $plan_file] "\n"]
close $plan_file

set new_cells     {}
set new_registers {}
set planned       [dict create]
set new_nets      [dict create]
set reconnected   {}
set freed_nets    {}

proc new_name {name} {
  return eco[string trim $name _]
}

proc plan_net {name} {
  if {![dict exists $::new_nets $name]} {
    error "eco: plan uses net $name before a cell drives it"
  }
  return [dict get $::new_nets $name]
}

set tie_count 0
proc source_net {spec} {
  lassign $spec kind name pin net
  switch -- $kind {
    pin {
      set inst [find_inst $name]
      if {$inst != "NULL"} {
        set found [[$inst findITerm $pin] getNet]
      } else {
        set found [find_net $net]
      }
      if {$found == "NULL"} {
        error "eco: no net for $spec in the frozen layout"
      }
      return $found
    }
    port {
      set found [find_net $name]
      if {$found == "NULL"} {
        error "eco: no net for port $name"
      }
      return $found
    }
    constant {
      set cell [expr {$name == "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin  [expr {$name == "1'b1" ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create $::block [$::db findMaster $cell] eco_tie$::tie_count]
      set tie_net [odb::dbNet_create $::block eco_tie${::tie_count}_out]
      [$inst findITerm $pin] connect $tie_net
      lappend ::new_cells $inst
      incr ::tie_count
      return $tie_net
    }
    new {
      return [plan_net $name]
    }
  }
  error "eco: unknown source $spec"
}

# Cells and the nets that they drive
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    register {
      lassign $fields - name cell register
      set inst [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP_CELL)] [escaped $name]]
      dict set planned $name $inst
      lappend new_cells $inst
      lappend new_registers $inst
    }
    cell {
      lassign $fields - name cell
      set master [$db findMaster $cell]
      if {$master == "NULL"} {
        error "eco: no master $cell"
      }
      set inst [odb::dbInst_create $block $master [new_name $name]]
      dict set planned $name $inst
      lappend new_cells $inst
    }
  }
}
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] != "drive"} {
    continue
  }
  lassign $fields - name pin net
  set inst [dict get $planned $name]
  set net_name [expr {[string match *$* $name] ? [escaped $net] : [new_name $net]}]
  if {[find_net $net_name] != "NULL"} {
    error "eco: net $net_name exists in the frozen layout"
  }
  set created [odb::dbNet_create $block $net_name]
  [$inst findITerm $pin] connect $created
  dict set new_nets $net $created
}

# Inputs of the new cells, then the frozen pins that move to new logic
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    connect {
      set name [lindex $fields 1]
      set pin  [lindex $fields 2]
      set inst [dict get $planned $name]
      [$inst findITerm $pin] connect [source_net [lrange $fields 3 end]]
    }
    rewire {
      lassign $fields - name pin driver driver_pin
      set inst [find_inst $name]
      if {$inst == "NULL"} {
        error "eco: no frozen cell for $line"
      }
      set iterm [reading_pin $inst $pin $driver $driver_pin]
      lappend freed_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [source_net [lrange $fields 5 end]]
      lappend reconnected $iterm
    }
  }
}
puts "eco: [llength $new_cells] cells added, [llength $reconnected] frozen pins reconnected"

# ============================================================================
# Dead logic
# ============================================================================

# Gates whose every load moved to new logic go, with their antenna diodes,
# and so on up the cone. Registers, clock gates, pads and macros stay.
set removed_cells {}
set pending $freed_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver == "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] != "CORE" ||
      [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL)} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed_cells [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] dead cells removed"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the frozen cells on its nets, then of
# its placed neighbours, and legalization then takes free sites with every
# frozen cell locked
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}

set target [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 24} {
        continue
      }
      foreach other $others {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour == $inst} {
          continue
        }
        if {[dict exists $is_new $name]} {
          if {[dict exists $target $name]} {
            lassign [dict get $target $name] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set target [$inst getName] [list $x $y]
    }
  }
}

# A new register stands among the registers of the clock leaf that it
# joins, so that the leaf's wire and the gate's load grow as little as
# possible
set clock_leaf [dict create]
foreach inst $new_registers {
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  lassign [dict get $target $name] x y
  set best ""
  foreach candidate [room_leaves $clock] {
    set xs {}
    set ys {}
    foreach iterm [loads_of $candidate] {
      lassign [center [$iterm getInst]] sx sy
      lappend xs $sx
      lappend ys $sy
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance $cx $cy]
    }
  }
  if {$best == ""} {
    error "eco: no leaf of the clock of $name has room"
  }
  lassign $best leaf distance cx cy
  dict set clock_leaf $name $leaf
  dict set target $name [list $cx $cy]
  puts "eco: $name placed among the registers of [$leaf getName]"
}

remove_fillers
foreach inst $new_cells {
  if {![dict exists $target [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $target [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize $new_cells

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] != [list $x $y $orient]} {
      puts "eco: start cell $name moved"
      incr moved
    }
  }
}
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}

# ============================================================================
# Clock, reset and scan of the new registers
# ============================================================================

# A new register that legalization put far from its leaf's driver gets a
# clock buffer beside that driver, so that the leaf keeps its slew; a gate
# that drives its registers directly is too weak for the long wire
set clock_buffers {}
set scan_enable [[[pad_instance $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]
foreach inst $new_registers {
  set clock_pin [$inst findITerm CLK]
  set leaf [dict get $clock_leaf [$inst getName]]
  $clock_pin disconnect
  set driver [[driver_iterm $leaf] getInst]
  lassign [center $driver] dx dy
  lassign [center $inst] x y
  set reach [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$reach > $::env(ECO_CLOCK_REACH_UM)} {
    set number [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] eco_clock$number]
    set branch [odb::dbNet_create $block eco_clock${number}_out]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $branch
    $clock_pin connect $branch
    $buffer setOrient R0
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    lappend new_cells $buffer
    puts "eco: [$inst getName]/CLK on [$branch getName], a buffer of [$leaf getName] [format %.0f $reach] um away"
  } else {
    $clock_pin connect $leaf
    puts "eco: [$inst getName]/CLK on [$leaf getName]"
  }
  set iterm [$inst findITerm RESET_B]
  set net [$iterm getNet]
  $iterm disconnect
  set branch [nearest_tree_net $net $inst]
  $iterm connect $branch
  puts "eco: [$inst getName]/RESET_B on [$branch getName]"
  set branch [nearest_tree_net $scan_enable $inst]
  [$inst findITerm SCE] connect $branch
  puts "eco: [$inst getName]/SCE on [$branch getName]"
}

if {[llength $clock_buffers]} {
  legalize $clock_buffers
}

# Each new register goes into one of the shortest chains, between the pair
# of rising-edge neighbours nearest to it
proc is_falling_edge {inst} {
  set inversions 0
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_iterm $net]
    if {$driver == "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

set chain_file [open $::env(FROZEN_RESULTS)/scan_chains.txt]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line - chain position name]} {
    dict lappend chains $chain $name
  }
}
close $chain_file

set chain_pins {}
foreach inst [lsort -command compare_names $new_registers] {
  set shortest [tcl::mathfunc::min {*}[lmap {chain names} $chains {llength $names}]]
  lassign [center $inst] x y
  set best ""
  foreach {chain names} $chains {
    if {[llength $names] != $shortest} {
      continue
    }
    for {set index 0} {$index < [llength $names]} {incr index} {
      set before [find_inst [lindex $names $index]]
      if {[is_falling_edge $before]} {
        continue
      }
      lassign [center $before] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$index + 1 < [llength $names]} {
        lassign [center [find_inst [lindex $names [expr {$index + 1}]]]] ax ay
        incr distance [expr {abs($ax - $x) + abs($ay - $y)}]
      } else {
        set distance [expr {2 * $distance}]
      }
      if {$best == "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
    }
  }
  if {$best == ""} {
    error "eco: no place in a chain for [$inst getName]"
  }
  lassign $best chain index
  set names [dict get $chains $chain]
  set before [find_inst [lindex $names $index]]
  if {$index + 1 < [llength $names]} {
    set next_pin [[find_inst [lindex $names [expr {$index + 1}]]] findITerm SCD]
  } else {
    set next_pin [[pad_instance [lindex $::env(SCAN_OUT_PADS) $chain]] findITerm c2p]
  }
  set link [$next_pin getNet]
  lappend chain_pins $next_pin [$inst findITerm SCD]
  $next_pin disconnect
  [$inst findITerm SCD] connect $link
  $next_pin connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert $names [expr {$index + 1}] [$inst getName]]
  puts "eco: [$inst getName] in chain $chain after [lindex $names $index]"
}

set chain_file [open $::results_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
foreach {chain names} $chains {
  set position 0
  foreach name $names {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file

global_connect

# ============================================================================
# Timing of the new paths
# ============================================================================

# Ends that the patch touches: the new registers' data pins and every
# frozen pin that now reads new logic
set eco_ends {}
foreach inst $new_registers {
  lappend eco_ends [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
}
foreach iterm $reconnected {
  lappend eco_ends [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc report_eco_paths {stage} {
  set report [open $::reports_dir/$stage.paths.rpt w]
  puts $report "# eco paths $stage"
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts $report [format "%-5s %-6s design  %8.3f at %s" $corner $kind [get_property $worst slack] \
                      [get_full_name [get_property $worst endpoint]]]
    }
  }
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set worst ""
      foreach end $::eco_ends {
        set paths [find_timing_paths -to $end -path_delay $delay -corner $corner]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst == "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $end]]
          }
        }
      }
      puts $report [format "%-5s %-6s worst %8.3f at %s" $corner $kind {*}$worst]
    }
  }
  foreach end $::eco_ends {
    foreach corner {slow fast} {
      foreach delay {max min} {
        tee -variable text -quiet [list report_checks -to $end -path_delay $delay -corner $corner \
                                     -fields {slew cap fanout} -digits 3]
        puts $report $text
      }
    }
  }
  puts $report "# end"
  close $report
}

estimate_parasitics -placement
report_eco_paths 7_1_eco_placed

# ============================================================================
# Repair and routing
# ============================================================================

# Repair reaches only the nets of the patch. Frozen cells keep their
# masters and places, so hold and slew are mended by added cells.
proc patch_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach iterm $::reconnected {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}

proc hold_frozen {state} {
  set open [patch_nets]
  foreach net [$::block getNets] {
    if {![dict exists $open [$net getName]]} {
      $net setDoNotTouch $state
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $state
      if {$state} {
        $inst setPlacementStatus LOCKED
      } elseif {[$inst getPlacementStatus] == "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
}

global_route -start_incremental
hold_frozen 1
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Repair cannot put a cell before a frozen pin, so the scan links into and
# out of each new register get a delay cell where hold is short, in the
# functional and then in the shift mode
proc pad_scan_links {mode} {
  set padded 0
  foreach iterm $::chain_pins {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set worst ""
    foreach corner {slow fast} {
      foreach path [find_timing_paths -to [get_pins $name] -path_delay min -corner $corner] {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst != "" && $worst < $::env(HOLD_SLACK_MARGIN)} {
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
        -buffer_name eco_scan_hold -net_name eco_scan_hold_out
      $inst setDoNotTouch [dict exists $::start_cells [$inst getName]]
      puts "eco: $mode hold at $name was [format %.3f $worst] ns, padded"
      incr padded
    }
  }
  return $padded
}

estimate_parasitics -placement
pad_scan_links func
detailed_placement
hold_frozen 0

# Every net whose pins changed is routed again
set touched [patch_nets]
foreach {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::reports_dir/7_1_eco_function.drc.rpt {*}$route_args -verbose 1

set antenna_nets [check_antennas -report_file $::reports_dir/7_1_eco_function.antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::reports_dir/7_1_eco_function.drc.rpt {*}$route_args -verbose 1
  set antenna_nets [check_antennas -report_file $::reports_dir/7_1_eco_function.antenna.rpt]
}

extract_parasitics -for_timing {*}$extract_args
report_eco_paths 7_1_eco_routed

# ============================================================================
# Shift mode
# ============================================================================

# Its constraints replace the functional ones, so the reports above are the
# last of the functional mode in this session
set_mode shift
read_constraints 7_1_eco_shift $::env(SHIFT_SDC_FILES)
extract_parasitics -for_timing {*}$extract_args
remove_fillers
global_route -start_incremental
hold_frozen 1
set padded [pad_scan_links shift]
detailed_placement
hold_frozen 0
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
if {$padded} {
  detailed_route -output_drc $::reports_dir/7_1_eco_function.drc.rpt {*}$route_args -verbose 1
}
extract_parasitics -for_timing {*}$extract_args
report_eco_paths 7_1_eco_shift

# ============================================================================
# Figures and results
# ============================================================================

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$master != $start_master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] != [list $x $y $orient]} {
    incr moved
    puts "eco: start cell $name moved"
  }
}

set report [open $::reports_dir/7_1_eco_function.rpt w]
puts $report "# eco function"
puts $report "cells_added      $added"
puts $report "cells_removed    [llength $removed_cells]"
puts $report "cells_resized    $resized"
puts $report "cells_moved      $moved"
puts $report "nets_routed      [dict size $touched]"
foreach name $removed_cells {
  puts $report "removed          $name"
}
puts $report "# end"
close $report

drt::check_drc -output_file $::reports_dir/7_1_eco_function.check_drc.rpt
check_routed_wiring
global_connect
report_placement 7_1_eco_function
report_power_grid 7_1_eco_function
report_stage 7_1_eco_function
save_stage 7_1_eco_function
save_stage 6_final

write_verilog -remove_cells [list $::env(IO_CORNER_CELL) {*}$::env(IO_FILLER_CELLS) \
                               $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] \
  $::results_dir/7_eco.v

if {$moved || $resized} {
  error "eco: $moved start cells moved and $resized resized"
}
