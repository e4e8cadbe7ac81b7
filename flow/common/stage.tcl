# Shared steps of the layout stages

proc stage_setup {} {
  set_thread_count $::env(NUM_THREADS)
  uplevel #0 [list source $::env(FLOW_DIR)/lane/settings.tcl]
}

# Liberty files of one corner, plain where the kit has unpacked them
proc corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  set files {}
  foreach flavor $::threshold_flavors {
    foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*]] {
      if {[string match *FAKE* $path]} {
        continue
      }
      set plain [regsub {\.gz$} $path {}]
      if {$plain ne $path && [file exists $plain]} {
        continue
      }
      lappend files $path
    }
  }
  lappend files $platform/lib/NLDM/$::history_macro.lib
  return $files
}

proc read_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$::history_macro.lef
  foreach library [corner_libraries $::analysis_corner] {
    read_liberty $library
  }
}

proc read_constraints {} {
  read_sdc $::env(LANE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {name} {
  stage_setup
  read_views
  read_db $::env(LANE_BUILD)/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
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
