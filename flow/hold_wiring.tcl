# ============================================================================
# hold_wiring.tcl : wiring of a held-net route into the loaded layout
# ============================================================================

# Each net of the file loses its wire and gets the one that the file gives,
# statement by statement, as the DEF reader would build it
proc import_wiring {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set handle [open $file]
  set nets 0
  set open_wire 0
  set ended 0
  while {[gets $handle line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      net {
        if {$open_wire} {
          $encoder end
        }
        set name [lindex $words 1]
        set net [$block findNet $name]
        if {$net == "NULL"} {
          error "import_wiring: no net $name"
        }
        if {[$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set open_wire 1
        incr nets
      }
      path {
        $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via != "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $words 1]]
          if {$via == "NULL"} {
            error "import_wiring: no via [lindex $words 1]"
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      end {
        set ended 1
      }
      default {
        error "import_wiring: unparsed line: $line"
      }
    }
  }
  close $handle
  if {$open_wire} {
    $encoder end
  }
  if {!$ended} {
    error "import_wiring: $file is cut short"
  }
  puts "import_wiring: $nets nets wired from $file"
  return $nets
}

# The nets to route go out with the layout to a scratch route, in which
# every other net is held, and come back with the held nets that had to move
proc route_held {names} {
  set dir $::env(HOLD_DIR)
  file mkdir $dir
  write_def $dir/preroute.def
  set handle [open $dir/route.txt w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
  exec {*}$::env(HOLD_ROUTE_CMD) HOLD_DIR=$dir >@ stdout 2>@ stderr
  return [import_wiring $dir/wiring.txt]
}
