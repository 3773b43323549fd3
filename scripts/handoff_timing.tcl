# ============================================================================
# handoff_timing.tcl : hand-off netlist, parasitics, constraints and Liberty
# ============================================================================

set report [open $::env(TIMING_REPORT) w]
puts $report "# handoff_timing"

# Each read in turn, with the timer's messages kept for the report. A read
# that fails stops the reads that need it.
proc read_view {view command} {
  set ::read_command $command
  with_output_to_variable text {
    set ::read_failed [catch {uplevel #0 $::read_command} ::read_error]
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts $::report "message $view $line"
    }
  }
  if {$::read_failed} {
    puts $::report "read $view fail [string map {"\n" " "} $::read_error]"
    return 0
  }
  puts $::report "read $view ok"
  return 1
}

proc finish {} {
  puts $::report "# end"
  close $::report
  exit 0
}

# ----------------------------------------------------------------------------
# Kit views and netlist
# ----------------------------------------------------------------------------

set kit_libs $::env(KIT_LIBS)
foreach lib $kit_libs {
  if {![read_view kit [list read_liberty $lib]]} {
    finish
  }
}

set design $::env(DESIGN_NAME)
if {![read_view netlist [list read_verilog $::env(HANDOFF_NETLIST)]] ||
    ![read_view netlist [list link_design $design]]} {
  finish
}
puts $report "instances [llength [get_cells *]]"
foreach port [get_ports *] {
  puts $report "port [get_full_name $port] [get_property $port direction]"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A session of several modes reads their constraints, each in a mode of its
# own, and times nothing, because scenes lose the max-delay exceptions on the
# output paths. A session of one mode reads it plainly and times it.
set single_mode [expr {[llength $::env(HANDOFF_MODES)] == 1}]
set spef_name   [expr {$single_mode ? {} : {-name handoff}}]

set spef_read 0
if {$::env(HANDOFF_SPEF) != ""} {
  set spef_read [read_view spef [list read_spef {*}$spef_name $::env(HANDOFF_SPEF)]]
}

set modes {}
foreach mode $::env(HANDOFF_MODES) {
  if {!$single_mode} {
    set_mode $mode
  }
  if {[read_view sdc_$mode [list read_sdc $::env(HANDOFF_SDC_$mode)]]} {
    lappend modes $mode
  }
}

# ----------------------------------------------------------------------------
# Chip Liberty at each corner
# ----------------------------------------------------------------------------

# The chip's own Liberty views are read only in the session of all modes,
# which times nothing, so the chip's cell never enters a timed design.
foreach item $::env(HANDOFF_LIBERTY) {
  lassign [split $item =] corner path
  set known [lmap lib [get_libs *] {get_name $lib}]
  if {![read_view liberty_$corner [list read_liberty $path]]} {
    continue
  }
  foreach lib [get_libs *] {
    if {[get_name $lib] in $known} {
      continue
    }
    foreach cell [get_lib_cells [get_name $lib]/*] {
      puts $report "lib_cell $corner [get_name $lib] [get_name $cell]"
      foreach pin [get_lib_pins [get_name $lib]/[get_name $cell]/*] {
        puts $report "lib_pin $corner [get_name $pin] [get_property $pin direction]"
      }
    }
  }
}

# A driver without parasitics is listed with its load count, since a
# driver without loads has no wire to extract
if {$spef_read} {
  if {$single_mode} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  } else {
    with_output_to_variable text { report_parasitic_annotation -name handoff -report_unannotated }
  }
  foreach line [split $text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin == ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    puts $report "unannotated [get_full_name $pin] [llength $loads]"
  }
}

# ----------------------------------------------------------------------------
# Worst slack of the mode
# ----------------------------------------------------------------------------

foreach mode [expr {$single_mode ? $modes : {}}] {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$paths == ""} {
      puts $report "slack $mode $delay none"
      continue
    }
    set worst [lindex $paths 0]
    puts $report [format "slack %s %s %.4f %s" $mode $delay [get_property $worst slack] \
                    [get_full_name [get_property $worst endpoint]]]
  }
}

finish
