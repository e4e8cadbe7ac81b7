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

# The lane's timing view of one corner, beside the slow one that the flow is
# given. It is optional until the lane has been placed: without it the lane
# is a box with no arcs.
proc lane_library {corner} {
  if {![info exists ::env(TOP_LANE_LIB)] || $::env(TOP_LANE_LIB) eq ""} {
    return ""
  }
  set path [regsub "_${::analysis_corner}\\.lib\$" $::env(TOP_LANE_LIB) "_${corner}.lib"]
  if {![file exists $path]} {
    error "stage: no lane view $path for corner $corner"
  }
  return $path
}

# Views at the analysis corner, or at each of several named corners
proc read_views {{corners {}}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::fifo_macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(TOP_LANE_LEF)
  if {[llength $corners] < 2} {
    set corner [expr {$corners eq "" ? $::analysis_corner : $corners}]
    foreach library [concat [corner_libraries $corner] [lane_library $corner]] {
      read_liberty $library
    }
    return
  }
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    foreach library [concat [corner_libraries $corner] [lane_library $corner]] {
      read_liberty -corner $corner $library
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# With every_corner set, the design is timed at all of timing_corners at once.
proc load_stage {name {every_corner 0}} {
  stage_setup
  read_views [expr {$every_corner ? $::timing_corners : {}}]
  read_db $::env(TOP_BUILD)/$name.odb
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
# repair sees the shift paths beside the functional ones.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  unset_case_analysis [get_ports scan_en]
  # scan_en changes only in shift, whose clocks run at a tenth of the rate.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # The crossing bound would otherwise hold scan_en to the ring_clk flops to
  # one core period, since a bound outranks a multicycle path.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
  # Flat timing counts the ports from the mean arrival of every register, the
  # lanes' included, which comes later than the top's own at FF. The core_clk
  # outputs keep that much more hold here.
  set core_outputs [lmap port [get_ports -filter "direction == output" *] {
    expr {[regexp {^(ring_|scan_out\[31\])} [get_full_name $port]] ? [continue] : $port}
  }]
  set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$::output_hold_margin}] $core_outputs
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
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

# Registers that belong in the north strip: the ring domain, the lanes' scan
# port flops and the units that north_modules names
proc north_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $::scan_port_stage $name] || [regexp $::north_modules $name]
        || [clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
      lappend found $inst
    }
  }
  return $found
}

# Holds cells in place, or frees them again
proc hold_cells {cells held} {
  foreach inst $cells {
    $inst setPlacementStatus [expr {$held ? "LOCKED" : "PLACED"}]
  }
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
  if {[info exists ::loaded_corners]} {
    set handle [open $report.summary.rpt a]
    foreach corner $::loaded_corners {
      with_output_to_variable text {
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
      }
      puts $handle "hold at $corner"
      puts $handle $text
    }
    close $handle
  }
  report_design_area >> $report.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
}
