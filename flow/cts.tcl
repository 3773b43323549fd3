# ============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ============================================================================

source flow/common.tcl

load_corner_stage $::env(PREVIOUS)
read_constraints 4_1_cts

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates at their loads
# ----------------------------------------------------------------------------

# A gate with no more loads than a cluster of the tree drives them itself
# or through a single buffer, so it is placed at the centroid of its loads
# before the tree is built. The deepest gates go first, since the loads of a
# gate include the gates below it. Gates with larger fanouts keep their place
# beside the enable logic, and the tree builder puts their first buffer among
# the loads.
proc gate_depth {gate} {
  global gate_depths
  if {![info exists gate_depths($gate)]} {
    set gate_depths($gate) 1
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/CLK]] \
                  -filter "direction == output"]
    if {$driver != "" && [get_property [get_cells -of_objects $driver] is_clock_gate]} {
      set gate_depths($gate) [expr {[gate_depth [get_full_name [get_cells -of_objects $driver]]] + 1}]
    }
  }
  return $gate_depths($gate)
}

set block [ord::get_db_block]
set gates {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  lappend gates [list [get_full_name $gate] [gate_depth [get_full_name $gate]]]
}

set moved 0
foreach entry [lsort -integer -decreasing -index 1 $gates] {
  set inst [$block findInst [lindex $entry 0]]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$loads == {} || [llength $loads] > $::env(CTS_CLUSTER_SIZE) || [$inst getPlacementStatus] == "FIRM"} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  $inst setLocation [expr {round($x / [llength $loads] - [$box getDX] / 2.0)}] \
                    [expr {round($y / [llength $loads] - [$box getDY] / 2.0)}]
  incr moved
}
puts "clock gates placed at their loads: $moved of [llength $gates]"

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so no cluster holds more
# than 8 sinks. The clock gates of the RTL and of synthesis stay single,
# which keeps the gating levels.
clock_tree_synthesis \
  -buf_list                     $::env(CTS_BUF_CELLS) \
  -root_buf                     $::env(CTS_ROOT_BUF) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none \
  {*}$::env(PNR_CTS_OPTIONS)

# ----------------------------------------------------------------------------
# Constraints on the trees
# ----------------------------------------------------------------------------

# Port budgets count from the clock's mean arrival at the registers, so the
# constraints are read again once the trees stand
set ::clock_tree_built 1
read_constraints 4_1_cts
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Falling-edge port registers
# ----------------------------------------------------------------------------

# Registers that take the falling edge of a port's clock hang on an inverter
# below a leaf of the tree, so they come late by the whole depth of that
# branch. Each such inverter is moved up its branch to the tree net whose
# arrival brings its registers nearest the clock's mean at the registers.
# The branch ends at the output of the test clock mux, which a shallow tree
# may leave as the only net above the leaf.
proc tree_branch {pin} {
  set branch {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net != ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver == ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
      lappend branch [list $net [get_property $driver arrival_max_rise]]
      break
    }
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      break
    }
    lappend branch [list $net [get_property $driver arrival_max_rise]]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $branch
}

# Registers that a timed port reaches or is reached from
proc port_registers {port} {
  if {[get_property $port direction] == "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  return [get_cells -quiet $cells]
}

set block [ord::get_db_block]
set moved {}
foreach port [get_ports $::env(TIMED_PORTS)] {
  foreach cell [port_registers $port] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin == "" || ![clock_inversions $clock_pin]} {
      continue
    }
    set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
                                             -filter "direction == output"]]
    if {![string match sg13g2_inv_* [get_property $inverter ref_name]] ||
        [lsearch -exact $moved [get_full_name $inverter]] >= 0} {
      continue
    }
    lappend moved [get_full_name $inverter]
    foreach clock [get_property $clock_pin clocks] {
      set offset [expr {[register_latency $clock_pin $clock] - [mean_register_latency $clock]}]
      set input [get_pins -of_objects $inverter -filter "direction == input"]
      set target [expr {[get_property $input arrival_max_rise] - $offset}]
      set best ""
      set best_error [expr {abs($offset)}]
      foreach entry [tree_branch $input] {
        lassign $entry net arrival
        if {abs($arrival - $target) < $best_error} {
          set best $net
          set best_error [expr {abs($arrival - $target)}]
        }
      }
      if {$best != ""} {
        foreach candidate [[$block findInst [get_full_name $inverter]] getITerms] {
          if {[$candidate isInputSignal]} {
            set iterm $candidate
          }
        }
        $iterm disconnect
        $iterm connect [$block findNet [get_full_name $best]]
        puts [format "port clock: %s of %s moved to %s, %+.3f ns from the mean before" \
                [get_full_name $inverter] [get_name $clock] [get_full_name $best] $offset]
      }
    }
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay chains at the root
# ----------------------------------------------------------------------------

# The builder balances the ungated registers at the root against the deepest
# gated branch with chains of single buffers, which toggle in every cycle.
# A chain buffer is removed where every register and gate enable below it
# keeps its setup margin once it is clocked that much earlier. Registers of
# timed ports stay at their clock's mean, so the chains above them stay too.
# Hold repair below pays for the paths out of the registers that move.
proc tree_buffer {inst} {
  return [get_property [get_cells [$inst getName]] is_buffer]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers and clock gates below a net, through tree buffers and gates, or
# none if a macro or any other cell hangs below it
proc registers_below {net} {
  set registers {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set cell [get_cells [$inst getName]]
    if {[tree_buffer $inst] || [get_property $cell is_clock_gate]} {
      set below [registers_below [output_net $inst]]
      if {$below == {}} {
        return {}
      }
      lappend registers {*}$below
    }
    if {[get_property $cell is_clock_gate] ||
        ([get_property $cell is_sequential] && ![get_property $cell is_macro])} {
      lappend registers $cell
    } elseif {![tree_buffer $inst]} {
      return {}
    }
  }
  return $registers
}

proc chain_buffers {net} {
  set chain {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![tree_buffer $inst]} {
      continue
    }
    set loads [net_loads [output_net $inst]]
    if {[llength $loads] == 1 && [tree_buffer [[lindex $loads 0] getInst]]} {
      lappend chain $inst
    }
    lappend chain {*}[chain_buffers [output_net $inst]]
  }
  return $chain
}

set root_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
                [get_nets -of_objects [get_ports $::env(CORE_CLOCK)]]] -filter "direction == output"]]
set kept_registers {}
foreach port [get_ports $::env(TIMED_PORTS)] {
  foreach cell [port_registers $port] {
    lappend kept_registers [get_full_name $cell]
  }
}

set removed 0
foreach inst [chain_buffers [$block findNet [get_full_name $root_net]]] {
  set registers [registers_below [output_net $inst]]
  set kept 0
  foreach cell $registers {
    if {[lsearch -exact $kept_registers [get_full_name $cell]] >= 0} {
      set kept 1
    }
  }
  if {$registers == {} || $kept} {
    continue
  }
  set input [get_pins [$inst getName]/A]
  set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] -
                   [get_property $input arrival_max_rise]}]
  set slack [lmap pin [get_pins -of_objects $registers -filter "direction == input"] {
    get_property $pin slack_max
  }]
  if {[tcl::mathfunc::min {*}$slack] - $delay < $::env(SETUP_SLACK_MARGIN)} {
    continue
  }
  set load [lindex [net_loads [output_net $inst]] 0]
  set upstream [$block findNet [get_full_name [get_nets -of_objects $input]]]
  set chain_net [output_net $inst]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $chain_net
  $load connect $upstream
  estimate_parasitics -placement
  incr removed
}
puts "root chain buffers removed: $removed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Sign-off's slow RC corner reads about a tenth more wire capacitance than
# these estimates, and slow edges on long wires turn that into far more
# delay. Loads and slews are therefore repaired to a margin, again after the
# new buffers of setup repair.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

global_connect
report_clock_skew
report_placement 4_1_cts
report_stage 4_1_cts
save_stage 4_1_cts
