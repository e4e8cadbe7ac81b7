# Repair of what the patch broke, on the extracted wires
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
load_stage 3_route 1

set block [ord::get_db_block]
set build $::env(LANE_BUILD)
set reports $build/reports

# Margins
# Only ends that the patch pushed under the released lane's own slack are
# repaired: the released lane kept 18 ps of setup at SS and 22.8 ps of hold
# at FF on this extraction, so margins below those leave its paths alone.
set eco_setup_margin 10
set eco_hold_margin 20

# The clock tree stays as released.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] || [string match ICG* $master]} {
    set_dont_touch $inst
  }
}

proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LANE_BUILD)/$name.spef
  read_spef $::env(LANE_BUILD)/$name.spef
  report_corner_slack $::env(LANE_BUILD)/reports/$name.slack.rpt
  set ::electrical_report $::env(LANE_BUILD)/reports/$name.electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::electrical_report
}

proc needs_repair {} {
  foreach corner $::timing_corners {
    if {[worst_slack_at $corner max] < $::eco_setup_margin && $corner eq $::analysis_corner} {
      return 1
    }
    if {[worst_slack_at $corner min] < $::eco_hold_margin} {
      return 1
    }
  }
  return [regexp {VIOLATED} [read_text $::electrical_report]]
}

# Netlist before a repair round: each cell's master and each net's pins
proc netlist_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

extracted_timing 4_repair.before
set added {}
set removed {}
set resized {}
set rerouted 0

for {set round 1} {$round <= 2 && [needs_repair]} {incr round} {
  lassign [netlist_snapshot] cells_before nets_before
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

  # New and resized cells are placed, every other cell stays locked.
  set movable [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend added $name
      dict set movable $name 1
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
      dict set movable $name 1
    }
  }
  dict for {name master} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved are routed again.
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $movable [[$iterm getInst] getName]]} {
        set moved 1
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
      dict set changed $name 1
    }
  }
  incr rerouted [destroy_wires [dict keys $changed]]
  global_route -end_incremental -congestion_report_file $reports/4_repair.congestion.rpt
  detailed_route -output_drc $reports/4_repair.drc.rpt -verbose 1
  check_route $reports/4_repair.drc_check.rpt
  puts "repair: round $round, [dict size $movable] cells placed, [dict size $changed] nets routed again"
  extracted_timing 4_repair.round$round
}

# Repair cells take the patch's prefix, so that the frozen check can name
# them apart from the released lane's own repair cells.
set handle [open $reports/4_repair.cells.txt w]
foreach name [lsort -unique $added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    if {![string match eco1_* $name]} {
      $inst rename eco1_repair_$name
    }
    puts $handle "added\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
foreach name [lsort -unique $resized] {
  if {[$block findInst $name] ne "NULL"} {
    puts $handle "resized\t$name\t[[[$block findInst $name] getMaster] getName]"
  }
}
foreach name [lsort -unique $removed] {
  puts $handle "removed\t$name"
}
close $handle
puts "repair: [llength [lsort -unique $added]] cells added, [llength [lsort -unique $resized]] resized, [llength [lsort -unique $removed]] removed, $rerouted nets routed again"

save_stage 4_repair
