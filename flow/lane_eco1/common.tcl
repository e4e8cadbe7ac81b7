# Shared steps of the ECO stages, at the lane or at the top

# Settings of the ECO
# These are ECO 1's at the lane. A later ECO gives its own in a settings
# file (ECO_SETTINGS), which its stages' stamps include.
set eco_level lane
set eco_prefix eco1
set eco_copies root
set eco_pairing signatures
set eco_patterns 512
set eco_place_rounds 3
set eco_repair_rounds 2
# Only ends that the patch pushed under the start's own slack are repaired:
# the released lane kept 18 ps of setup at SS and 22.8 ps of hold at FF on
# its own extraction, so margins below those leave its paths alone.
set eco_setup_margin 10
set eco_hold_margin 20
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}

# Stage procedures and build folder of the level
# The lane's and the top's stage scripts give the same procedures, each
# with its own settings and views.
if {$eco_level eq "top"} {
  source $::env(FLOW_DIR)/top/stage.tcl
  set eco_build $::env(TOP_BUILD)
  set eco_design lzd_top
  # The top's stage script has no file reader of its own.
  proc read_text {path} {
    if {![file exists $path]} {
      return ""
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
  }
} else {
  source $::env(FLOW_DIR)/common/stage.tcl
  set eco_build $::env(LANE_BUILD)
  set eco_design lzd_lane
}

# Worst setup and hold slack at each timing corner
proc report_corner_slack {report} {
  set handle [open $report w]
  foreach corner $::timing_corners {
    puts $handle "$corner setup [format %.1f [worst_slack_at $corner max]] hold [format %.1f [worst_slack_at $corner min]]"
  }
  close $handle
  puts [read_text $report]
}

# One path comes for each group, the worst of them counts.
proc worst_slack_at {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0 : $worst}]
}

# Cells that the patch added and removed, from the patch step's list
proc patch_cells {kind} {
  set names {}
  foreach line [split [read_text $::eco_build/reports/1_patch.cells.txt] \n] {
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

# Fill cells of the level's settings
proc eco_fill_cells {} {
  if {$::eco_level eq "top"} {
    return $::fill_cells
  }
  return $::filler_cells
}

# GDS of a routed DEF, streamed as the level's own final stage streams it
# The banks and FIFO macros have no layout in the kit and stay empty boxes.
# At the top each lane comes in as its own routed GDS.
proc stream_layout {def gds} {
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set cell_gds {}
  foreach flavor {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  set blocks {}
  if {$::eco_level eq "top"} {
    set black_boxes $::fifo_macros
    foreach macro $::fifo_macros {
      lappend lefs $platform/lef/$macro.lef
    }
    lappend lefs $::env(TOP_LANE_LEF)
    set blocks [list -rd blocks=$::env(TOP_LANE_GDS)]
  } else {
    set black_boxes $::history_macro
    lappend lefs $platform/lef/$::history_macro.lef
  }
  exec klayout -zz -r $::env(FLOW_DIR)/common/stream_gds.py \
    -rd design=$def -rd gds_out=$gds \
    -rd lyt=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd cell_gds=$cell_gds \
    -rd black_boxes=$black_boxes {*}$blocks >@ stdout 2>@ stderr
}
