# ============================================================================
# spare_cells.tcl : spare-cell clusters on the routed release 1.2 layout
# ============================================================================

source flow/common.tcl
source $::env(PNR_HOOKS)

read_corner_libraries
read_db $::env(START_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints 8_1_spare_cells

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block        [ord::get_db_block]
set db           [ord::get_db]
set units        [$block getDbUnitsPerMicron]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args   [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                       -top_routing_layer $::env(MAX_ROUTING_LAYER)]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set reach        [expr {$::env(SPARE_CLOCK_REACH_UM) * $units}]

# ============================================================================
# Start state
# ============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "spare: [dict size $start_cells] start cells"

# ============================================================================
# Lookups
# ============================================================================

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != $::env(ANTENNA_DIODE_CELL)} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The nets of a tree of buffers and inverter pairs, root first, with the
# number of inversions from the root. Nets that the stage itself added are
# left out, so that no spare cell hangs on another.
proc tree_nets {net} {
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current parity
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {[is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[is_inverter $inst]} {
        set out [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if {$out != "NULL"} {
        lappend nets [list $out [expr {$parity ^ $flip}]]
      }
    }
  }
  return $nets
}

# Leaves only, in the root's polarity, with room for the given pins under
# the fanout limit once the pins already promised to spare cells are
# counted. Clock leaves that feed a gate or a macro are left alone, because
# their delay there is not repaired.
proc room_leaves {net {slots 1} {flops_only 0}} {
  set leaves {}
  foreach entry [tree_nets $net] {
    lassign $entry candidate parity
    if {$parity} {
      continue
    }
    set loads [loads_of $candidate]
    set promised [expr {[dict exists $::promised [$candidate getName]] ? [dict get $::promised [$candidate getName]] : 0}]
    if {[llength $loads] + $promised + $slots > $::fanout_limit} {
      continue
    }
    set leaf 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst] || [is_inverter $inst] || ($flops_only && $master != $::env(SCAN_FLOP_CELL))} {
        set leaf 0
        break
      }
    }
    if {$leaf && [driver_iterm $candidate] != "NULL"} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

proc nearest_leaf {leaves point} {
  set best ""
  foreach leaf $leaves {
    set gap [distance [center [[driver_iterm $leaf] getInst]] $point]
    if {$best == "" || $gap < [lindex $best 1]} {
      set best [list $leaf $gap]
    }
  }
  return $best
}

proc promise {net {slots 1}} {
  dict incr ::promised [$net getName] $slots
}

# The root of a buffer tree that a pin hangs on
proc tree_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Legalization that may move only the given cells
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
# Wrapper gates
# ============================================================================

# Spare clocks hang below the RTL's own clock gate wrappers on the clk tree.
# Gates that synthesis inferred from a register enable open only for their
# own registers, and the test, BIST and memory wrappers clock no logic that
# a fix would extend.
set clock_pad [pad_instance $::env(SPARE_CLOCK_PAD)]

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_iterm $net]
    if {$driver == "NULL"} {
      return "NULL"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } elseif {$master == $::env(CLOCK_GATE_CELL)} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return $source
    }
  }
  return "NULL"
}

set wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) || ![string match *.u_cell $name]} {
    continue
  }
  set skipped 0
  foreach pattern $::env(SPARE_WRAPPER_SKIP) {
    if {[string match $pattern $name]} {
      set skipped 1
    }
  }
  if {!$skipped && [clock_root $inst] == $clock_pad} {
    lappend wrappers $inst
  }
}
set wrappers [lsort -command compare_names $wrappers]
puts "spare: [llength $wrappers] wrapper gates on the clk tree"
if {![llength $wrappers]} {
  error "spare: no wrapper gate found on the clk tree"
}

# ============================================================================
# Plan
# ============================================================================

set plan_file [open $::env(SPARE_PLAN)]
set clusters [dict create]
foreach line [split [read $plan_file] "\n"] {
  if {[regexp {^(\d+) (\S+) (\S+) (\d+) (\d+) (\S+)( \d+)?$} $line - cluster name master x y orient chain]} {
    dict lappend clusters $cluster [list $name $master $x $y $orient [string trim $chain]]
  } elseif {[string trim $line] != "" && ![string match #* $line]} {
    error "spare: unparsed plan line: $line"
  }
}
close $plan_file
puts "spare: [dict size $clusters] clusters in the plan"

# ============================================================================
# Clock leaves
# ============================================================================

# Chosen before any cell is added, so that the branches can be timed as they
# were. Each leaf takes one spare clock pin at most, which slows its own
# registers' clock by a few picoseconds.
set promised    [dict create]
set gate_leaf   [dict create]
set leaf_nets   {}
set scan_enable [[[pad_instance $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]

foreach cluster [lsort -integer [dict keys $clusters]] {
  foreach cell [dict get $clusters $cluster] {
    lassign $cell name master x y
    if {[string match *_gate $name]} {
      set point [list $x $y]
    }
  }
  # A unit's or the core's own gate first, a per-bus gate (a generate
  # instance, open in one bus's windows alone) only where it is the one
  # within reach
  set best [dict create]
  foreach wrapper $wrappers {
    set kind [expr {[string match {*\[*} [$wrapper getName]] ? "bus" : "unit"}]
    set found [nearest_leaf [room_leaves [[$wrapper findITerm GCLK] getNet] 1 1] $point]
    if {$found != "" && (![dict exists $best $kind] || [lindex $found 1] < [lindex [dict get $best $kind] 1])} {
      dict set best $kind [list {*}$found $wrapper]
    }
  }
  if {[dict exists $best unit] && ([lindex [dict get $best unit] 1] <= $reach || ![dict exists $best bus] ||
                                   [lindex [dict get $best bus] 1] > $reach)} {
    set best [dict get $best unit]
  } elseif {[dict exists $best bus]} {
    set best [dict get $best bus]
  } else {
    error "spare: no wrapper leaf has room for cluster $cluster"
  }
  lassign $best leaf gap wrapper
  promise $leaf $::fanout_limit
  dict set gate_leaf $cluster [list $leaf $wrapper $gap]
  if {[lsearch -exact $leaf_nets $leaf] < 0} {
    lappend leaf_nets $leaf
  }
  puts "spare: cluster $cluster clock from [$leaf getName] under [$wrapper getName],\
        [format %.0f [expr {$gap / double($units)}]] um"
}

proc report_leaves {stage} {
  set report [open $::reports_dir/$stage.leaves.rpt w]
  puts $report "# spare clock leaves $stage, worst of the corners: leaf sinks max_slew_ns min_arrival_ns max_arrival_ns"
  foreach leaf $::leaf_nets {
    set slews {}
    set arrivals {}
    foreach iterm [loads_of $leaf] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend slews [get_property $pin slew_max_rise]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts $report [format "%-60s %2d %7.3f %7.3f %7.3f" [$leaf getName] [llength $slews] \
                    [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$arrivals] \
                    [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $report "# end"
  close $report
}

extract_parasitics -for_timing {*}$extract_args
report_leaves 8_1_spare_start

# ============================================================================
# Cells
# ============================================================================

remove_fillers
set spare_cells {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  foreach cell [dict get $clusters $cluster] {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend spare_cells $inst
  }
}
puts "spare: [llength $spare_cells] spare cells placed"

# Every logic input goes low, spread over four tie cells so that none drives
# more than the fanout limit. The spare gate's GATE goes high: a gate held
# closed by constants leaves its flops without a clock in the functional
# mode, which sign-off counts as unclocked registers, while an open one lets
# them take the branch's edges and hold D low.
foreach cluster [lsort -integer [dict keys $clusters]] {
  set prefix [format spare_c%02d $cluster]
  set ties {}
  for {set index 0} {$index < 4} {incr index} {
    set net [odb::dbNet_create $block ${prefix}_lo_$index]
    [[$block findInst ${prefix}_tielo_$index] findITerm L_LO] connect $net
    lappend ties $net
  }
  set high [odb::dbNet_create $block ${prefix}_hi]
  [[$block findInst ${prefix}_tiehi] findITerm L_HI] connect $high
  [[$block findInst ${prefix}_gate] findITerm GATE] connect $high
  set tied 0
  foreach cell [dict get $clusters $cluster] {
    set inst [$block findInst [lindex $cell 0]]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] != "NULL"} {
        continue
      }
      if {$master == $::env(CLOCK_GATE_CELL) || ($master == $::env(SCAN_FLOP_CELL) && $pin != "D")} {
        continue
      }
      $iterm connect [lindex $ties [expr {$tied % 4}]]
      incr tied
    }
  }
  puts "spare: $prefix has $tied tied inputs"
}

# ============================================================================
# Clock, reset and scan enable
# ============================================================================

# A leaf whose driver stands farther than the reach gets a buffer beside
# that driver for the long wire to the spare cells, so that the leaf's own
# registers see no longer wire
set clock_buffers {}
proc spare_branch {root insts pin name} {
  set point [center [lindex $insts 0]]
  set found [nearest_leaf [room_leaves $root [llength $insts]] $point]
  if {$found != "" && [lindex $found 1] <= $::reach} {
    foreach inst $insts {
      [$inst findITerm $pin] connect [lindex $found 0]
    }
    promise [lindex $found 0] [llength $insts]
    return
  }
  set found [nearest_leaf [room_leaves $root] $point]
  if {$found == ""} {
    error "spare: no leaf of [$root getName] has room for $name"
  }
  set leaf [lindex $found 0]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(SPARE_NET_BUFFER)] ${name}_buf]
  set branch [odb::dbNet_create $::block $name]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $branch
  foreach inst $insts {
    [$inst findITerm $pin] connect $branch
  }
  promise $leaf
  lassign [center [[driver_iterm $leaf] getInst]] dx dy
  $buffer setOrient R0
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend ::clock_buffers $buffer
}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set prefix [format spare_c%02d $cluster]
  set gate [$block findInst ${prefix}_gate]
  lassign [dict get $gate_leaf $cluster] leaf wrapper gap
  if {$gap > $reach} {
    set driver [[driver_iterm $leaf] getInst]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SPARE_CLOCK_BUFFER)] ${prefix}_clkbuf]
    set branch [odb::dbNet_create $block ${prefix}_clk]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $branch
    [$gate findITerm CLK] connect $branch
    lassign [center $driver] dx dy
    $buffer setOrient R0
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
  } else {
    [$gate findITerm CLK] connect $leaf
  }
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated

  # The flops share the gate's clock, and a buffer beside the gate drives
  # them where the window put one beyond the reach
  set flops {}
  foreach suffix {flop_0 flop_1} {
    if {[$block findInst ${prefix}_$suffix] != "NULL"} {
      lappend flops [$block findInst ${prefix}_$suffix]
    }
  }
  set far 0
  foreach flop $flops {
    if {[distance [center $flop] [center $gate]] > $reach} {
      set far 1
    }
  }
  if {$far} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SPARE_CLOCK_BUFFER)] ${prefix}_gclkbuf]
    set branch [odb::dbNet_create $block ${prefix}_gclk_buf]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $branch
    lassign [center $gate] gx gy
    $buffer setOrient R0
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    set gated $branch
  }
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated
  }

  # Reset from the tree that resets the registers below the same wrapper,
  # through the gates under it
  set reset_root ""
  set nets [list [[$wrapper findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets] && $reset_root == ""} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {$master == $::env(SCAN_FLOP_CELL)} {
        set reset_root [tree_root [[$inst findITerm RESET_B] getNet]]
        break
      } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] != "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$master == $::env(CLOCK_GATE_CELL) && [[$inst findITerm GCLK] getNet] != "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  if {$reset_root == ""} {
    error "spare: no register below [$wrapper getName] to take a reset from"
  }
  spare_branch $reset_root $flops RESET_B ${prefix}_reset
  spare_branch $scan_enable [list $gate {*}$flops] SCE ${prefix}_scan_en
  puts "spare: $prefix clock [$leaf getName], reset [$reset_root getName]"
}

if {[llength $clock_buffers]} {
  legalize $clock_buffers
}
puts "spare: [llength $clock_buffers] clock buffers"

# ============================================================================
# Scan chains
# ============================================================================

# Each spare flop joins the chain that the plan gives it, between the pair
# of neighbours nearest to it that both take clk through buffers and gates
# alone, so that no link crosses a clock or an edge
set chain_file [open $::env(START_RESULTS)/scan_chains.txt]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line - chain position name]} {
    dict lappend chains $chain $name
  }
}
close $chain_file

set spare_flops {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  foreach cell [dict get $clusters $cluster] {
    lassign $cell name master x y orient chain
    if {$master == $::env(SCAN_FLOP_CELL)} {
      lappend spare_flops [list [$block findInst $name] $chain]
    }
  }
}
foreach chain [dict keys $chains] {
  set count [llength [lsearch -all -index 1 $spare_flops $chain]]
  if {$count != $::env(SPARE_CHAIN_QUOTA)} {
    error "spare: chain $chain takes $count spare flops, not $::env(SPARE_CHAIN_QUOTA)"
  }
}

set chain_pins {}
foreach entry $spare_flops {
  lassign $entry inst chain
  set names [dict get $chains $chain]
  set point [center $inst]
  set best ""
  for {set position 0} {$position < [llength $names]} {incr position} {
    set before [$block findInst [lindex $names $position]]
    if {[clock_root $before] != $clock_pad} {
      continue
    }
    set gap [distance [center $before] $point]
    if {$position + 1 < [llength $names]} {
      set after [$block findInst [lindex $names [expr {$position + 1}]]]
      if {[clock_root $after] != $clock_pad} {
        continue
      }
      incr gap [distance [center $after] $point]
    } else {
      set gap [expr {2 * $gap}]
    }
    if {$best == "" || $gap < [lindex $best 1]} {
      set best [list $position $gap]
    }
  }
  if {$best == ""} {
    error "spare: no place in chain $chain for [$inst getName]"
  }
  set position [lindex $best 0]
  if {$position + 1 < [llength $names]} {
    set next_pin [[$block findInst [lindex $names [expr {$position + 1}]]] findITerm SCD]
  } else {
    set next_pin [[pad_instance [lindex $::env(SCAN_OUT_PADS) $chain]] findITerm c2p]
  }
  set link [$next_pin getNet]
  $next_pin disconnect
  [$inst findITerm SCD] connect $link
  set out [odb::dbNet_create $block [$inst getName]_q]
  [$inst findITerm Q] connect $out
  $next_pin connect $out
  lappend chain_pins $next_pin [$inst findITerm SCD]
  dict set chains $chain [linsert $names [expr {$position + 1}] [$inst getName]]
  puts "spare: [$inst getName] in chain $chain after [lindex $names $position]"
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
# Repair
# ============================================================================

# Nets of the added cells and the frozen nets that gained a pin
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
  foreach iterm $::chain_pins {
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
    if {[dict exists $::start_cells [$inst getName]] || [lsearch -exact $::spare_cells $inst] >= 0} {
      $inst setDoNotTouch $state
      if {$state} {
        $inst setPlacementStatus LOCKED
      } elseif {[$inst getPlacementStatus] == "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# Repair cannot put a cell before a locked pin, so each scan link into and
# out of a spare flop gets a delay cell where hold is short. The margin is
# wider than the flow's, because sign-off's parasitics read up to 40 ps less
# hold on these links than the stage's own.
proc worst_slack {pin delay corners} {
  set worst ""
  foreach corner $corners {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] {
      set slack [get_property $path slack]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_pads 0
proc pad_scan_links {mode} {
  set padded 0
  foreach iterm $::chain_pins {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set worst [worst_slack $name min {slow fast}]
    if {$worst != "" && $worst < $::env(SPARE_HOLD_MARGIN)} {
      $inst setDoNotTouch 0
      insert_buffer -buffer_cell $::env(SPARE_HOLD_CELL) -load_pins [get_pins $name] \
        -buffer_name spare_hold$::hold_pads -net_name spare_hold$::hold_pads
      $inst setDoNotTouch 1
      puts "spare: $mode hold at $name was [format %.3f $worst] ns, padded"
      incr padded
      incr ::hold_pads
    }
  }
  return $padded
}

# A link short by more than one delay cell takes more in later rounds
proc pad_until_met {mode} {
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set padded [pad_scan_links $mode]
    incr total $padded
    if {!$padded} {
      break
    }
  }
  return $total
}

estimate_parasitics -placement
global_route -start_incremental
hold_frozen 1
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
pad_until_met func
detailed_placement
hold_frozen 0

# ============================================================================
# Routing
# ============================================================================

set touched [patch_nets]
foreach {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare: [dict size $touched] nets to route"
set route_file [open $::reports_dir/8_1_spare_cells.nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $route_file $name
}
close $route_file
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::reports_dir/8_1_spare_cells.drc.rpt {*}$route_args -verbose 1

set antenna_nets [check_antennas -report_file $::reports_dir/8_1_spare_cells.antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::reports_dir/8_1_spare_cells.drc.rpt {*}$route_args -verbose 1
  set antenna_nets [check_antennas -report_file $::reports_dir/8_1_spare_cells.antenna.rpt]
}

# ============================================================================
# Timing of the new links
# ============================================================================

proc report_links {stage} {
  set report [open $::reports_dir/$stage.links.rpt w]
  puts $report "# spare scan links $stage: pin slow_setup fast_setup slow_hold fast_hold"
  foreach iterm $::chain_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set line [format "%-60s" $name]
    foreach {delay corner} {max slow max fast min slow min fast} {
      set worst [worst_slack $name $delay $corner]
      if {$worst == ""} {
        append line "       -"
      } else {
        append line [format " %7.3f" $worst]
      }
    }
    puts $report $line
  }
  puts $report "# end"
  close $report
}

# Delay cells again where the routed links are short of the hold margin,
# routed with the rest of the layout held
proc pad_routed_links {mode} {
  remove_fillers
  global_route -start_incremental
  hold_frozen 1
  set padded [pad_until_met $mode]
  detailed_placement
  hold_frozen 0
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {$padded} {
    detailed_route -output_drc $::reports_dir/8_1_spare_cells.drc.rpt {*}$::route_args -verbose 1
  }
}

extract_parasitics -for_timing {*}$extract_args
pad_routed_links func

extract_parasitics -for_timing {*}$extract_args
report_links 8_1_spare_func
report_leaves 8_1_spare_func

# ============================================================================
# Shift mode
# ============================================================================

# Its constraints replace the functional ones for the rest of the session
set_mode shift
read_constraints 8_1_spare_shift $::env(SHIFT_SDC_FILES)
extract_parasitics -for_timing {*}$extract_args
pad_routed_links shift
extract_parasitics -for_timing {*}$extract_args
report_links 8_1_spare_shift

# ============================================================================
# Figures and results
# ============================================================================

set added 0
set resized 0
set moved 0
set removed 0
dict for {name entry} $start_cells {
  if {[lsearch -exact $::env(FILL_CELLS) [lindex $entry 0]] < 0 && [$block findInst $name] == "NULL"} {
    incr removed
    puts "spare: start cell $name removed"
  }
}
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
    puts "spare: start cell $name moved"
  }
}

set report [open $::reports_dir/8_1_spare_cells.rpt w]
puts $report "# spare cells"
puts $report "clusters         [dict size $clusters]"
puts $report "spare_cells      [llength $spare_cells]"
puts $report "clock_buffers    [llength $clock_buffers]"
puts $report "hold_cells       $hold_pads"
puts $report "cells_added      $added"
puts $report "cells_removed    $removed"
puts $report "cells_resized    $resized"
puts $report "cells_moved      $moved"
puts $report "nets_routed      [dict size $touched]"
puts $report "# end"
close $report

drt::check_drc -output_file $::reports_dir/8_1_spare_cells.check_drc.rpt
check_routed_wiring
global_connect
report_placement 8_1_spare_cells
report_power_grid 8_1_spare_cells
report_stage 8_1_spare_cells
save_stage 8_1_spare_cells
save_stage 6_final

write_verilog -remove_cells [list $::env(IO_CORNER_CELL) {*}$::env(IO_FILLER_CELLS) \
                               $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] \
  $::results_dir/8_spare.v

if {$moved || $resized || $removed} {
  error "spare: $moved start cells moved, $resized resized and $removed removed"
}
