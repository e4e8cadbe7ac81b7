# Shared steps of the ECO stages

# Worst setup and hold slack at each timing corner
proc report_corner_slack {report} {
  set handle [open $report w]
  foreach corner $::timing_corners {
    puts $handle "$corner setup [format %.1f [worst_slack_at $corner max]] hold [format %.1f [worst_slack_at $corner min]]"
  }
  close $handle
  puts [read_text $report]
}

proc worst_slack_at {corner kind} {
  set path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1]
  if {$path eq ""} {
    return 0
  }
  return [get_property [lindex $path 0] slack]
}

# Cells that the patch added and removed, from the patch step's list
proc patch_cells {kind} {
  set names {}
  foreach line [split [read_text $::env(LANE_BUILD)/reports/1_patch.cells.txt] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $kind} {
      lappend names [lindex $fields 1]
    }
  }
  return $names
}

# Wires of the named nets go, so that the router lays them again.
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# The router's own check on the finished wires must find nothing.
proc check_route {report} {
  detailed_route -check_only -output_drc $report
  set drc_report [read_text $report]
  set violations [llength [regexp -all -inline -line {violation type} $drc_report]]
  puts "route: $violations routing violations"
  if {$violations > 0} {
    error "route: $violations routing violations are left, see $report"
  }
  set faults [check_wiring]
  if {$faults > 0} {
    error "route: $faults wiring faults (opens, dead ends)"
  }
}
