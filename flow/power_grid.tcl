# ============================================================================
# power_grid.tcl : core ring, straps, rails and macro grids
# ============================================================================

source flow/common.tcl

load_stage $::env(PREVIOUS)
read_constraints 2_3_power_grid

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring lies in the gap between core and pads, VSS inside and VDD
# outside, because inside each pad the VSS bus lies nearer the core than the
# VDD bus
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)

add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins \
  -extend_to_core_ring

# The south band has no supply pad of its own, so its straps are as wide as
# the rest and carry its current from the ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset $::env(PDN_TM2_OFFSET) -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4: Metal5 straps cross them and
# meet the TopMetal1 straps above
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTERS) -halo $::env(MACRO_HALO) \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid macros -layer Metal5 -width $::env(PDN_MACRO_WIDTH) \
  -pitch $::env(PDN_MACRO_PITCH) -offset $::env(PDN_MACRO_OFFSET)

add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::reports_dir/2_3_power_grid.failed_vias.rpt

# ----------------------------------------------------------------------------
# Pad connections
# ----------------------------------------------------------------------------

# The kit's supply pads have their core-side buses a little inside the cell
# edge, under an obstruction, which the grid generator does not reach. Each
# core supply pad is joined to its ring here, by a strap from its bus, on the
# top metal that crosses nothing of the other net.
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set core_box [$block getCoreArea]
set top_via  [$tech findVia TopVia2EWNS]
set margin   [ord::microns_to_dbu $::env(PDN_PAD_MARGIN)]

proc transformed_box {inst box} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set rect [$box getBox]
  $transform apply $rect
  return $rect
}

proc rect_list {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Shapes of a net's grid on one layer, rings apart from straps
proc net_shapes {net layer kind} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] != $layer} {
        continue
      }
      set is_ring [expr {[$sbox getWireShapeType] == "RING"}]
      if {($kind == "ring") == $is_ring} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

# Cuts of a via array over the overlap of two shapes. A cut stays a pitch
# away from the vias that the grid generator put there already, where a
# strap of the same net crosses the ring, because cuts of two arrays that
# meet break the cut spacing.
proc add_via_array {swire rect} {
  set pitch [ord::microns_to_dbu 1.96]
  set inset [ord::microns_to_dbu 1.0]
  set keepouts {}
  foreach other [[$swire getNet] getSWires] {
    foreach sbox [$other getWires] {
      if {![$sbox isVia] || $other == $swire} {
        continue
      }
      set keepout [list [expr {[$sbox xMin] - $pitch}] [expr {[$sbox yMin] - $pitch}] \
                        [expr {[$sbox xMax] + $pitch}] [expr {[$sbox yMax] + $pitch}]]
      if {[overlaps $keepout $rect]} {
        lappend keepouts $keepout
      }
    }
  }
  lassign $rect x0 y0 x1 y1
  for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $pitch} {
    for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $pitch} {
      set free 1
      foreach keepout $keepouts {
        if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepout]} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $::top_via $x $y STRIPE
      }
    }
  }
}

# Along-edge pieces of a strap. A shape of the other net near the strap
# cuts it with the wide-wire margin round the shape, and a shape of the same
# net that comes near a piece without touching it cuts it with the layer's
# own spacing, because a narrow gap between two shapes of one net breaks the
# spacing rule as much as one between two nets.
proc cut_pieces {pieces shapes gap horizontal may_touch} {
  foreach shape $shapes {
    lassign $shape bx0 by0 bx1 by1
    set kept {}
    foreach piece $pieces {
      set grown [list [expr {[lindex $piece 0] - $gap}] [expr {[lindex $piece 1] - $gap}] \
                      [expr {[lindex $piece 2] + $gap}] [expr {[lindex $piece 3] + $gap}]]
      if {![overlaps $grown $shape] || ($may_touch && [overlaps $piece $shape])} {
        lappend kept $piece
        continue
      }
      lassign $piece x0 y0 x1 y1
      set start [expr {$horizontal ? $y0 : $x0}]
      set end   [expr {$horizontal ? $y1 : $x1}]
      set low   [expr {($horizontal ? $by0 : $bx0) - $gap}]
      set high  [expr {($horizontal ? $by1 : $bx1) + $gap}]
      foreach {from to} [list $start [expr {min($end, $low)}] [expr {max($start, $high)}] $end] {
        if {$to > $from} {
          lappend kept [expr {$horizontal ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}]
        }
      }
    }
    set pieces $kept
  }
  return $pieces
}

proc free_pieces {strap layer net other horizontal} {
  set pieces [cut_pieces [list $strap] [net_shapes $other $layer strap] $::margin $horizontal 0]
  set same [concat [net_shapes $net $layer strap] [net_shapes $net $layer ring]]
  set pieces [cut_pieces $pieces $same [$layer getSpacing] $horizontal 1]
  set result {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {($horizontal ? $y1 - $y0 : $x1 - $x0) >= [ord::microns_to_dbu 4.0]} {
      lappend result {*}[fingers $piece $horizontal]
    }
  }
  return $result
}

# A piece wider than PDN_FINGER_WIDTH is split along the pad edge into equal
# fingers PDN_FINGER_SLOT apart. The kit's rules want a slit in top metal
# wider than 30 um (Slt.c), and a pad's bus is 65 to 80 um wide; the slot is
# the TM2.bR space that wide TopMetal2 lines keep over a long parallel run.
proc fingers {piece horizontal} {
  lassign $piece x0 y0 x1 y1
  set start [expr {$horizontal ? $y0 : $x0}]
  set end   [expr {$horizontal ? $y1 : $x1}]
  set most  [ord::microns_to_dbu $::env(PDN_FINGER_WIDTH)]
  set slot  [ord::microns_to_dbu $::env(PDN_FINGER_SLOT)]
  set grid  [ord::microns_to_dbu 0.01]
  set count [expr {int(ceil(double($end - $start + $slot) / ($most + $slot)))}]
  if {$count <= 1} {
    return [list $piece]
  }
  set width [expr {(($end - $start - ($count - 1) * $slot) / $count) / $grid * $grid}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$start + $index * ($width + $slot)}]
    set to   [expr {$index == $count - 1 ? $end : $from + $width}]
    lappend result [expr {$horizontal ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}]
  }
  return $result
}

proc connect_supply_pad {pad} {
  set block [ord::get_db_block]
  set master [$pad getMaster]
  set pad_rect [rect_list [$pad getBBox]]
  lassign $pad_rect px0 py0 px1 py1
  lassign [rect_list $::core_box] cx0 cy0 cx1 cy1

  # Edge of the pad, and the direction towards the core
  if {$px1 <= $cx0} {
    set edge west
  } elseif {$px0 >= $cx1} {
    set edge east
  } elseif {$py0 >= $cy1} {
    set edge north
  } else {
    set edge south
  }
  set horizontal [expr {$edge == "west" || $edge == "east"}]
  set ring_layer [$::tech findLayer [expr {$horizontal ? "TopMetal1" : "TopMetal2"}]]

  # The supplied net is the one whose pin reaches the bond edge
  set depth [$master getHeight]
  set supplied ""
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [lsearch {VDD VSS} [$net getName]] < 0} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          set supplied $iterm
        }
      }
    }
  }
  if {$supplied == ""} {
    return 0
  }
  set net [$supplied getNet]
  set other [$block findNet [expr {[$net getName] == "VDD" ? "VSS" : "VDD"}]]

  # Bus shapes on the core half of the pad, and what else the pad holds
  set sources {}
  foreach mpin [[$supplied getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] * 2 >= $depth && [string match TopMetal* [[$box getTechLayer] getName]]} {
        lappend sources [list [$box getTechLayer] [rect_list [transformed_box $pad $box]]]
      }
    }
  }
  set foreign {}
  foreach iterm [$pad getITerms] {
    if {$iterm == $supplied} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend foreign [list [$box getTechLayer] [rect_list [transformed_box $pad $box]]]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [list [$box getTechLayer] [rect_list [transformed_box $pad $box]]]
  }

  # The target is this net's ring on the pad's side
  set target ""
  foreach ring [net_shapes $net $ring_layer ring] {
    lassign $ring rx0 ry0 rx1 ry1
    set along_ok [expr {$horizontal ? ($ry0 < $py1 && $ry1 > $py0) : ($rx0 < $px1 && $rx1 > $px0)}]
    set side_ok [switch $edge {
      west  {expr {$rx1 <= $cx0}}
      east  {expr {$rx0 >= $cx1}}
      north {expr {$ry0 >= $cy1}}
      south {expr {$ry1 <= $cy0}}
    }]
    if {$along_ok && $side_ok && ([expr {$horizontal ? $rx1 - $rx0 : $ry1 - $ry0}] < [ord::microns_to_dbu 50])} {
      set target $ring
    }
  }
  if {$target == ""} {
    error "pad [$pad getName]: no [$net getName] ring on the $edge side"
  }

  foreach strap_name {TopMetal2 TopMetal1} {
    set strap_layer [$::tech findLayer $strap_name]
    foreach source $sources {
      lassign $source source_layer source_rect
      lassign $source_rect sx0 sy0 sx1 sy1
      lassign $target tx0 ty0 tx1 ty1
      switch $edge {
        west  {set strap [list $sx0 $sy0 $tx1 $sy1]}
        east  {set strap [list $tx0 $sy0 $sx1 $sy1]}
        north {set strap [list $sx0 $ty0 $sx1 $sy1]}
        south {set strap [list $sx0 $sy0 $sx1 $ty1]}
      }

      # The strap must cross nothing of another net on its own layer
      set blocked 0
      foreach shape $foreign {
        if {[lindex $shape 0] == $strap_layer && [overlaps $strap [lindex $shape 1]]} {
          set blocked 1
        }
      }
      foreach ring [net_shapes $other $strap_layer ring] {
        if {[overlaps $strap $ring]} {
          set blocked 1
        }
      }
      # A via down to the bus needs the strap layer free above it
      if {$source_layer != $strap_layer} {
        foreach shape $obstructions {
          if {[lindex $shape 0] == $strap_layer && [overlaps $source_rect [lindex $shape 1]]} {
            set blocked 1
          }
        }
      }
      if {$blocked} {
        continue
      }

      set pieces [free_pieces $strap $strap_layer $net $other $horizontal]
      if {$pieces == {}} {
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        odb::dbSBox_create $swire $strap_layer $x0 $y0 $x1 $y1 STRIPE
        if {$source_layer != $strap_layer} {
          add_via_array $swire [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] \
                                     [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
        }
        if {$strap_layer != $ring_layer} {
          add_via_array $swire [list [expr {max($x0, $tx0)}] [expr {max($y0, $ty0)}] \
                                     [expr {min($x1, $tx1)}] [expr {min($y1, $ty1)}]]
        }
      }
      # The feed point of the drop analysis is the middle of the first strap
      # where it lies over the pad's bus
      lassign [lindex $pieces 0] x0 y0 x1 y1
      set feed_x [expr {(max($x0, $sx0) + min($x1, $sx1)) / 2}]
      set feed_y [expr {(max($y0, $sy0) + min($y1, $sy1)) / 2}]
      lappend ::feed_points [list [$pad getName] [$net getName] $strap_name \
                               [ord::dbu_to_microns $feed_x] [ord::dbu_to_microns $feed_y]]
      puts "pad connection: [$pad getName] [$net getName] $edge on $strap_name, [llength $pieces] straps"
      return 1
    }
  }
  error "pad [$pad getName]: no way to its [$net getName] ring"
}

set connected 0
set feed_points {}
foreach inst [$block getInsts] {
  if {[is_supply_pad $inst]} {
    incr connected [connect_supply_pad $inst]
  }
}
if {$connected == 0} {
  error "pad connections: no core supply pad"
}
puts "pad connections: $connected core supply pads"

set report [open $::reports_dir/2_3_power_grid.feeds.rpt w]
puts $report "# feeds 2_3_power_grid"
foreach feed $::feed_points {
  puts $report [format "feed %s %s %s %.2f %.2f" {*}$feed]
}
puts $report "# end"
close $report

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

report_power_grid 2_3_power_grid
report_stage 2_3_power_grid
save_stage 2_3_power_grid
