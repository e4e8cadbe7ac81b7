# Shared steps of the layout stages

proc stage_setup {} {
  set_thread_count $::env(NUM_THREADS)
  uplevel #0 [list source $::env(FLOW_DIR)/lane/settings.tcl]
}

# Liberty files of one corner, plain where the kit has unpacked them
# The kit holds a later FF release of the RVT simple cells beside the one
# that the platform names, and only the earlier of two releases is read, as
# in sign-off.
proc corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  set files {}
  set groups {}
  foreach flavor $::threshold_flavors {
    foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*]] {
      if {[string match *FAKE* $path]} {
        continue
      }
      set plain [regsub {\.gz$} $path {}]
      if {$plain ne $path && [file exists $plain]} {
        continue
      }
      set group [regsub {_nldm_\d+\.lib.*$} [file tail $path] {}]
      if {$group in $groups} {
        continue
      }
      lappend groups $group
      lappend files $path
    }
  }
  lappend files $platform/lib/NLDM/$::history_macro.lib
  return $files
}

# Views at the analysis corner, or at each of several named corners
proc read_views {{corners {}}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$::history_macro.lef
  if {[llength $corners] < 2} {
    foreach library [corner_libraries [expr {$corners eq "" ? $::analysis_corner : $corners}]] {
      read_liberty $library
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(LANE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# With every_corner set, the design is timed at all of timing_corners at once.
proc load_stage {name {every_corner 0}} {
  stage_setup
  read_views [expr {$every_corner ? $::timing_corners : {}}]
  read_db $::env(LANE_BUILD)/$name.odb
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_tree_constraints
  } else {
    read_constraints
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Constraints behind the clock tree
# The SDC is read again once the tree stands, so that the port delays count
# from the registers' mean clock arrival. scan_en is then left free, so that
# repair sees the shift paths (scan input hold) beside the functional ones.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  unset_case_analysis [get_ports scan_en]
  # scan_en changes only in shift, whose clock runs at a tenth of the rate.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc save_stage {name} {
  write_db $::env(LANE_BUILD)/$name.odb
  write_def $::env(LANE_BUILD)/$name.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(LANE_BUILD)/$name.v
}

# Timing summary of a stage, worst paths first
proc report_stage_timing {name} {
  set report $::env(LANE_BUILD)/reports/$name
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
  report_tns -digits 1 > $report.summary.rpt
  report_wns -digits 1 >> $report.summary.rpt
  report_worst_slack -max -digits 1 >> $report.summary.rpt
  report_worst_slack -min -digits 1 >> $report.summary.rpt
  report_design_area >> $report.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
}

proc read_text {path} {
  if {![file exists $path]} {
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
