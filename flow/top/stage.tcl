# Shared steps of the top level stages

proc stage_setup {} {
  set_thread_count $::env(NUM_THREADS)
  uplevel #0 [list source $::env(FLOW_DIR)/top/settings.tcl]
}

# Liberty files of one corner, plain where the kit has unpacked them
proc corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  set files {}
  set families {}
  foreach flavor $::threshold_flavors {
    foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*]] {
      set family [regsub {_\d+\.lib(\.gz)?$} [file tail $path] {}]
      if {[string match *FAKE* $path] || $family in $families} {
        continue
      }
      set plain [regsub {\.gz$} $path {}]
      if {$plain ne $path && [file exists $plain]} {
        set path $plain
      }
      lappend families $family
      lappend files $path
    }
  }
  foreach macro $::fifo_macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# The lane's timing view is optional until the lane has been placed: without
# it the lane is a box with no arcs.
proc read_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::fifo_macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(TOP_LANE_LEF)
  foreach library [corner_libraries $::analysis_corner] {
    read_liberty $library
  }
  if {[info exists ::env(TOP_LANE_LIB)] && $::env(TOP_LANE_LIB) ne ""} {
    read_liberty $::env(TOP_LANE_LIB)
  }
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {name} {
  stage_setup
  read_views
  read_db $::env(TOP_BUILD)/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  write_def $::env(TOP_BUILD)/$name.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(TOP_BUILD)/$name.v
}

# Lanes and FIFO macros of the block, by master
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# Clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Timing summary of a stage, worst paths first
proc report_stage_timing {name} {
  set report $::env(TOP_BUILD)/reports/$name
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
