# ============================================================================
# metal_paths.tcl : timing report of the metal change's new paths
# ============================================================================

# Pins that the patch moves to a new net, which every new path passes
proc patch_endpoints {patch_file} {
  set endpoints {}
  set patch [open $patch_file]
  while {[gets $patch line] >= 0} {
    set fields [split [regsub -all {\s+} [string trim [lindex [split $line #] 0]] " "] " "]
    if {[lindex $fields 0] != "pin"} {
      continue
    }
    foreach assignment [lrange $fields 2 end] {
      lappend endpoints [lindex $fields 1]/[lindex [split $assignment =] 0]
    }
  }
  close $patch
  return $endpoints
}

proc report_paths {stage endpoints} {
  set report [open $::reports_dir/$stage.paths.rpt w]
  puts $report "# new paths $stage: pin slow_setup fast_setup slow_hold fast_hold"
  foreach pin [lsort -unique $endpoints] {
    set line [format "%-64s" $pin]
    foreach {delay corner} {max slow max fast min slow min fast} {
      set worst ""
      foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst == ""} {
        error "new paths: no path through $pin ($delay, $corner)"
      }
      append line [format " %7.3f" $worst]
    }
    puts $report $line
  }
  puts $report "# end"
  close $report
}
