# ============================================================================
# path_nets.tcl : one timing path with the load of each net on it
# ============================================================================

foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# The bond pads' nets are in the SPEF but not in the netlist
suppress_msg 1648
suppress_msg 1650
read_spef $::env(SPEF)

# Timed as sign-off times a mode: propagated clocks, on-chip variation,
# recovery and removal checks and clock-gating checks
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance fF -resistance kohm

set report [open $::env(REPORT) w]
puts $report "# path_nets $::env(DELAY) $::env(NETLIST) $::env(SPEF)"

# ----------------------------------------------------------------------------
# Path
# ----------------------------------------------------------------------------

with_output_to_variable path_text {
  report_checks -path_delay $::env(DELAY) -from [get_pins $::env(FROM)] -to [get_pins $::env(TO)] \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4
}
if {![regexp {slack \((MET|VIOLATED)\)} $path_text]} {
  puts "path_nets: cannot run: no $::env(DELAY) path from $::env(FROM) to $::env(TO)"
  exit 2
}
puts $report $path_text

# ----------------------------------------------------------------------------
# Nets of the path
# ----------------------------------------------------------------------------

# A range of rise and fall pin loads is given by its upper end
puts $report [format "%-44s %-52s %5s %9s %9s %9s" net driver loads pin_fF wire_fF total_fF]
set seen {}
foreach line [split $path_text "\n"] {
  if {![regexp {[\^v] (\S+) \(} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin == "" || [get_property $pin direction] != "output"} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {$net_name in $seen} {
    continue
  }
  lappend seen $net_name
  set loads [llength [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]]
  with_output_to_variable net_text { report_net -digits 4 $::net_name }
  if {![regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_text -> pin_cap] ||
      ![regexp {Wire capacitance: ([0-9.]+)} $net_text -> wire_cap] ||
      ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_text -> total_cap]} {
    puts "path_nets: cannot run: no capacitance in the report of net $net_name"
    exit 2
  }
  puts $report [format "%-44s %-52s %5d %9.4f %9.4f %9.4f" $net_name $pin_name $loads $pin_cap $wire_cap $total_cap]
}

# ----------------------------------------------------------------------------
# Worst path of the session
# ----------------------------------------------------------------------------

set worst [lindex [find_timing_paths -path_delay $::env(DELAY) -group_path_count 1 -sort_by_slack] 0]
puts $report [format "worst %s %.4f %s <- %s" $::env(DELAY) [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
puts $report "# end"
close $report
