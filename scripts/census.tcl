# ============================================================================
# census.tcl : failing endpoints of a layout by unit and cause
# ============================================================================

set corner [string toupper $::env(CORNER)]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SC_LIB_$corner)
read_liberty $::env(IO_LIB_$corner)
foreach lib $::env(MACRO_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(CENSUS_ODB)
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CENSUS_SDC) {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc unit_of {name} {
  if {[regexp {^u_core[./](u_[a-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_pad_[a-z_0-9]+)} $name]} {
    return pads
  }
  if {[regexp {^(spare_c[0-9]+)} $name]} {
    return spares
  }
  return top
}

proc is_port {pin} {
  expr {[get_ports -quiet [get_full_name $pin]] != ""}
}

proc master_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# Cell and wire delay of a data path, and its number of cell stages
proc path_delays {path} {
  set wire 0.0
  set cell 0.0
  set stages 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous != ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] == "input" && ![is_port $pin]} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr stages
      }
    }
    set previous [list $pin $arrival]
  }
  list $cell $wire $stages
}

# The first cause that applies, in this order. Skew is the cause of a miss
# that passes with ideal clocks.
set wire_share 0.25
proc cause_of {path slack ideal_slack} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return io
  }
  if {[string match RM_IHPSG13_* [master_of $start]] || [string match RM_IHPSG13_* [master_of $end]]} {
    return macro
  }
  if {[string match sg13g2_slgcp_* [master_of $end]]} {
    return clock_gate
  }
  if {$slack < 0.0 && $ideal_slack >= 0.0} {
    return skew
  }
  lassign [path_delays $path] cell wire stages
  if {$wire >= $::wire_share * ($cell + $wire)} {
    return wire
  }
  return depth
}

# ----------------------------------------------------------------------------
# Propagated and ideal clocks
# ----------------------------------------------------------------------------

proc worst_ends {slack_max} {
  find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max
}

# The listed endpoints reach up to this slack, so that the list holds the
# worst ones whether or not they fail
set list_slack 1.0

set report [open $::env(CENSUS_REPORT) w]
puts $report "# census $::env(MODE) $::env(CORNER)"
puts $report [format "setup %+.3f" [sta::worst_slack -max]]
puts $report [format "hold  %+.3f" [sta::worst_slack -min]]

set ends {}
foreach path [worst_ends $list_slack] {
  set name [get_full_name [get_property $path endpoint]]
  dict set ends $name [list $path [get_property $path slack]]
}

# The same endpoints with every clock ideal, which shows the part of each
# miss that the clock arrivals make
unset_propagated_clock [all_clocks]
set ideal {}
foreach path [worst_ends [expr {$list_slack + 2.0}]] {
  dict set ideal [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set_propagated_clock [all_clocks]
sta::find_timing

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# An endpoint missing from the ideal list has more slack there than any
# listed one, so that its miss comes from the clock arrivals
set rows {}
set counts {}
set failing 0
dict for {name entry} $ends {
  lassign $entry path slack
  set ideal_slack [expr {[dict exists $ideal $name] ? [dict get $ideal $name] : $list_slack + 2.0}]
  set cause [cause_of $path $slack $ideal_slack]
  set start [get_full_name [get_property $path startpoint]]
  lassign [path_delays $path] cell wire stages
  lappend rows [list $slack $ideal_slack $cause [unit_of $start] [unit_of $name] $stages $cell $wire $start $name]
  if {$slack < 0.0} {
    incr failing
    dict incr counts "[unit_of $name] $cause"
  }
}
set rows [lsort -real -index 0 $rows]

puts $report "failing $failing"
foreach key [lsort [dict keys $counts]] {
  puts $report [format "count %-28s %-10s %5d" {*}$key [dict get $counts $key]]
}

set rank 0
foreach row [lrange $rows 0 [expr {$::env(CENSUS_PATHS) - 1}]] {
  lassign $row slack ideal_slack cause from to stages cell wire start end
  incr rank
  puts $report [format "path %2d %+.3f ideal %+.3f %-10s %2d stages cell %.3f wire %.3f  %s -> %s  %s <- %s" \
                  $rank $slack $ideal_slack $cause $stages $cell $wire $from $to $end $start]
}
puts $report "# end"
close $report
