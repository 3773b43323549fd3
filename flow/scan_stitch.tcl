# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source flow/common.tcl

load_stage $::env(PREVIOUS)
read_constraints 3_2_scan_stitch

set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The pad's core pin carries the net, which is made where nothing reads it yet
proc pad_net {name pin} {
  set iterm [[pad_instance $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_$pin]
    $iterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

set scan_enable [pad_net $::env(SCAN_ENABLE_PAD) p2c]

# ----------------------------------------------------------------------------
# Flops by kind
# ----------------------------------------------------------------------------

# A flop clocked through an odd number of inverters captures on the falling
# edge
proc is_falling_edge {inst} {
  set inversions 0
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

# The first flop of a synchronizer never ends a chain
proc is_first_stage {inst} {
  return [regexp {stage1(\\?\[[0-9]+\\?\])?(\$[^.]*)?$} [$inst getName]]
}

# Spare flops, which a level may place with its spare clusters, are shared
# out apart from the others, so that every chain takes the same number
set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(SCAN_FLOP_CELL)} {
    lassign [$inst getLocation] x y
    if {[string match spare_c* [$inst getName]]} {
      lappend spares [list $inst $x $y]
    } else {
      lappend flops [list $inst $x $y]
    }
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count flops for $chain_count chains"
}
if {[llength $spares] % $chain_count} {
  error "scan stitch: [llength $spares] spare flops do not share out over $chain_count chains"
}
set chain_spares [expr {[llength $spares] / $chain_count}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The core is cut into bands of equal flop count from south to north, one
# chain a band, matching the scan pads from south to north on the east edge.
# Each chain runs west through the lower half of its band and back east
# through the upper half, so that it starts and ends near its pads. The
# spare flops are cut into as many equal groups from south to north, one
# to each band.
set flops  [lsort -integer -index 2 $flops]
set spares [lsort -integer -index 2 $spares]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band  [lrange $flops $first $last]
  if {$chain_spares} {
    set group [lrange $spares [expr {$chain * $chain_spares}] [expr {($chain + 1) * $chain_spares - 1}]]
    set band  [lsort -integer -index 2 [concat $band $group]]
  }
  set half  [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward  [lsort -integer -index 1 [lrange $band $half end]]

  # Falling-edge flops go to the head of the chain
  set head {}
  set tail {}
  foreach entry [concat $outward $inward] {
    set inst [lindex $entry 0]
    if {[is_falling_edge $inst]} {
      lappend head $inst
    } else {
      lappend tail $inst
    }
  }
  set order [concat $head $tail]

  # Move a synchronizer's first stage off the end of the chain
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index]]} {
      break
    }
  }
  if {$index < [llength $order] - 1} {
    set keeper [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keeper
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

foreach entry [concat $flops $spares] {
  [[lindex $entry 0] findITerm SCE] connect $scan_enable
}

set chain_file [open $::results_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [pad_net [lindex $::env(SCAN_IN_PADS) $chain] p2c]
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # The scan output pad leaves its tie cell for the chain's last flop
  set pad_pin [[pad_instance [lindex $::env(SCAN_OUT_PADS) $chain]] findITerm c2p]
  $pad_pin disconnect
  $pad_pin connect $previous
}
close $chain_file

# Clock gates that synthesis inferred have their test enable tied off,
# through the buffers and inverters that placement may have put behind the
# tie cell
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tied {net} {
  while {$net != "NULL" && [$net getBTerms] == ""} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if {[lsearch -exact $::env(TIE_CELLS) $cell] >= 0} {
      return 1
    }
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net == "NULL" || [is_tied $net]} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
  }
}

# Tie cells and the buffers behind them left without a load go
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[lsearch -exact $::env(TIE_CELLS) $cell] < 0 && ![string match sg13g2_buf_* $cell] &&
        ![string match sg13g2_inv_* $cell]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output == "" || $output == "NULL"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      if {[lsearch -exact $::env(TIE_CELLS) $cell] < 0 && ![is_tied $output]} {
        continue
      }
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  incr removed_total $removed
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

set report [open $::reports_dir/3_2_scan_stitch.scan.rpt w]
puts $report "# scan_stitch 3_2_scan_stitch"
puts $report "flops [expr {$flop_count + [llength $spares]}]"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set falling 0
  foreach inst $order {
    incr falling [is_falling_edge $inst]
  }
  puts $report "chain $chain length [llength $order] falling_edge $falling last_first_stage [is_first_stage [lindex $order end]]"
}
if {$chain_spares} {
  puts $report "spare_flops [llength $spares]"
  puts $report "chain_spare_flops $chain_spares"
}
puts $report "gates_on_scan_enable $gates"
puts $report "tie_cells_removed $removed_total"
puts $report "# end"
close $report

global_connect
report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch
