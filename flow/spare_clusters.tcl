# ============================================================================
# spare_clusters.tcl : spare-cell clusters added at global placement
# ============================================================================

source flow/common.tcl

load_stage $::env(PREVIOUS)
read_constraints 3_1_spare_clusters

set block        [ord::get_db_block]
set db           [ord::get_db]
set units        [$block getDbUnitsPerMicron]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set clock_reach  [expr {$::env(SPARE_CLOCK_REACH_UM) * $units}]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The cells still overlap here, so the planner sets each cluster by the
# keep-outs alone and leaves the sites to detailed placement
set plan_file $::results_dir/3_1_spare_plan.txt
exec python3 scripts/spare_clusters.py --def $::results_dir/$::env(PREVIOUS).def \
  --lef $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(MACRO_LEFS) \
  --reach-um $::env(SPARE_REACH_UM) --aim-um $::env(SPARE_AIM_UM) --window-um $::env(SPARE_WINDOW_UM) \
  --spare-flops [expr {$::env(SPARE_CHAIN_QUOTA) * $::env(SCAN_CHAINS)}] \
  --keep-clear $::env(SPARE_KEEP_CLEAR) --clear-um $::env(SPARE_CLEAR_UM) \
  --plan $plan_file --report $::reports_dir/3_1_spare_plan.rpt >@ stdout 2>@ stderr

set clusters [dict create]
set file [open $plan_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\S+) (\S+) (\d+) (\d+) (\S+)$} $line - cluster name master x y orient]} {
    dict lappend clusters $cluster [list $name $master $x $y $orient]
  } elseif {[string trim $line] != "" && ![string match #* $line]} {
    error "spare: unparsed plan line: $line"
  }
}
close $file

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set spare_cells {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  foreach cell [dict get $clusters $cluster] {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
}
puts "spare: [llength $spare_cells] cells in [dict size $clusters] clusters"

# Every logic input and flop D goes low, spread over four tie cells so that
# none drives more than the fanout limit. The spare gate's GATE goes high,
# so that its flops stay clocked and their scan links timed.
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
}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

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
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [string match spare_c* [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cluster_center {cluster} {
  set x 0
  set y 0
  set cells [dict get $::clusters $cluster]
  foreach cell $cells {
    lassign [center [$::block findInst [lindex $cell 0]]] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# ----------------------------------------------------------------------------
# Wrapper gates
# ----------------------------------------------------------------------------

# Spare clocks hang below the RTL's own clock gate wrappers on the clk tree,
# never below a gate that synthesis inferred from a register enable, which
# opens only for its own registers. The test, BIST and memory wrappers clock
# no logic that a fix would extend.
set clock_pad [pad_instance u_pad_$::env(CORE_CLOCK)]

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_iterm $net]
    if {$driver == "NULL"} {
      return "NULL"
    }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } elseif {[[$source getMaster] getName] == $::env(CLOCK_GATE_CELL) && [string match *.u_cell [$source getName]]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return $source
    }
  }
  return "NULL"
}

# Each wrapper with the places of the registers and gates on its gated
# clock, which are the sinks that its tree will reach
set wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) || ![string match *.u_cell $name] || [is_spare $inst]} {
    continue
  }
  set skipped 0
  foreach pattern [split $::env(SPARE_WRAPPER_SKIP) ,] {
    if {[string match $pattern $name]} {
      set skipped 1
    }
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$skipped || $gated == "NULL" || [clock_root $inst] != $clock_pad} {
    continue
  }
  set places {}
  foreach iterm [loads_of $gated] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in [list $::env(SCAN_FLOP_CELL) $::env(CLOCK_GATE_CELL)] && ![is_spare $load]} {
      lappend places [center $load]
    }
  }
  if {[llength $places]} {
    lappend wrappers [list $inst $places]
  }
}
set wrappers [lsort -index 0 -command compare_names $wrappers]
puts "spare: [llength $wrappers] wrapper gates on the clk tree"
if {![llength $wrappers]} {
  error "spare: no wrapper gate found on the clk tree"
}

proc nearest_sink {places point} {
  set best ""
  foreach place $places {
    set gap [distance $place $point]
    if {$best == "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

proc tree_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The nets of a tree of buffers and inverters, root first, with the number
# of inversions from the root
proc tree_nets {net} {
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current parity
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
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

# The reset root that most registers below a wrapper share, through the
# buffers and gates under it
proc reset_root {wrapper} {
  set counts [dict create]
  set nets [list [[$wrapper findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_spare $inst]} {
        continue
      }
      if {$master == $::env(SCAN_FLOP_CELL)} {
        dict incr counts [tree_root [[$inst findITerm RESET_B] getNet]]
      } elseif {[is_buffer $inst] || $master == $::env(CLOCK_GATE_CELL)} {
        set out [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "GCLK"}]] getNet]
        if {$out != "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  set best ""
  dict for {root count} $counts {
    if {$best == "" || $count > [dict get $counts $best]} {
      set best $root
    }
  }
  return $best
}

# The leaf in the root's polarity nearest a point whose loads leave room
# for the given pins under the fanout limit
proc reset_leaf {root point slots} {
  set best ""
  foreach entry [tree_nets $root] {
    lassign $entry net parity
    set driver [driver_iterm $net]
    if {$parity || $driver == "NULL"} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] + $slots > $::fanout_limit} {
      continue
    }
    set leaf 1
    foreach iterm $loads {
      if {[is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set gap [distance [center [$driver getInst]] $point]
    if {$best == "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------

# The scan enable net as scan stitch makes it, where nothing reads it yet
set scan_pin [[pad_instance $::env(SCAN_ENABLE_PAD)] findITerm p2c]
set scan_enable [$scan_pin getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PAD)_p2c]
  $scan_pin connect $scan_enable
}

set report [open $::reports_dir/3_1_spare_clusters.spare.rpt w]
puts $report "# spare clusters 3_1_spare_clusters"
puts $report "# cluster flops wrapper_gate sink_um reset_leaf leaf_um"

foreach cluster [lsort -integer [dict keys $clusters]] {
  set prefix [format spare_c%02d $cluster]
  set point  [cluster_center $cluster]

  # A unit's or the core's own gate first, and a per-bus gate (a generate
  # instance, open in one bus's windows alone) where it alone has a sink
  # within reach. Beyond the reach the nearer one is taken, so that no
  # tree is drawn far out for one spare gate.
  set best [dict create]
  foreach entry $wrappers {
    lassign $entry wrapper places
    set kind [expr {[string match {*\[*} [$wrapper getName]] ? "bus" : "unit"}]
    set gap [nearest_sink $places $point]
    if {![dict exists $best $kind] || $gap < [lindex [dict get $best $kind] 1]} {
      dict set best $kind [list $wrapper $gap]
    }
  }
  set unit [expr {[dict exists $best unit] ? [lindex [dict get $best unit] 1] : "inf"}]
  set bus  [expr {[dict exists $best bus] ? [lindex [dict get $best bus] 1] : "inf"}]
  if {$unit <= $clock_reach || ($bus > $clock_reach && $unit <= $bus)} {
    lassign [dict get $best unit] wrapper gap
  } else {
    lassign [dict get $best bus] wrapper gap
  }

  set gate [$block findInst ${prefix}_gate]
  [$gate findITerm CLK] connect [[$wrapper findITerm GCLK] getNet]
  [$gate findITerm SCE] connect $scan_enable
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  [$gate findITerm GCLK] connect $gated

  set flops {}
  foreach suffix {flop_0 flop_1} {
    if {[$block findInst ${prefix}_$suffix] != "NULL"} {
      lappend flops [$block findInst ${prefix}_$suffix]
    }
  }

  # Reset from the tree that resets the wrapper's registers, so that the
  # spare flops are in their reset domain
  set root [reset_root $wrapper]
  if {$root == ""} {
    error "spare: no register below [$wrapper getName] to take a reset from"
  }
  set found [reset_leaf $root $point [llength $flops]]
  if {$found == ""} {
    error "spare: no leaf of reset net [$root getName] has room for $prefix"
  }
  lassign $found leaf leaf_gap
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect $leaf
    [$flop findITerm SCE] connect $scan_enable
  }
  puts $report [format "%s %d %s %.1f %s %.1f" $prefix [llength $flops] [$wrapper getName] \
                  [expr {$gap / double($units)}] [$leaf getName] [expr {$leaf_gap / double($units)}]]
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Each cluster is held to its window, because detailed placement otherwise
# pulls the flops towards their chain and reset neighbours and away from
# the spare gate. Other cells may still be placed in the window.
set half [expr {$::env(SPARE_WINDOW_UM) * $units / 2}]
foreach cluster [lsort -integer [dict keys $clusters]] {
  set prefix [format spare_c%02d $cluster]
  lassign [cluster_center $cluster] x y
  set region [odb::dbRegion_create $block ${prefix}_window]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  set group [odb::dbGroup_create $region $prefix]
  foreach cell [dict get $clusters $cluster] {
    $group addInst [$block findInst [lindex $cell 0]]
  }
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

# The gates and ties are kept from repair, whose steps may size, remove or
# rebuild cells put in by hand. The flops and spare gates stay free, because
# the tree builder and repair must connect their clock, reset and scan pins.
foreach inst $spare_cells {
  set master [[$inst getMaster] getName]
  if {$master != $::env(SCAN_FLOP_CELL) && $master != $::env(CLOCK_GATE_CELL)} {
    $inst setDoNotTouch 1
  }
}

set masters [dict create]
foreach inst $spare_cells {
  dict incr masters [[$inst getMaster] getName]
}
puts $report "clusters [dict size $clusters]"
puts $report "spare_cells [llength $spare_cells]"
foreach master [lsort [dict keys $masters]] {
  puts $report "master $master [dict get $masters $master]"
}
puts $report "# end"
close $report

estimate_parasitics -placement
global_connect
report_stage 3_1_spare_clusters
save_stage 3_1_spare_clusters
