# Repair of what the patch broke, on the extracted wires
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
load_stage 3_route 1

set block [ord::get_db_block]
set build $::eco_build
set reports $build/reports
file delete {*}[glob -nocomplain $reports/4_repair.*]

# Repair stays on the patch
# Every start cell and every net that the patch left alone is held, so that
# repair sizes and buffers only the patch's own cells and nets. The clock
# tree and the released paths keep what they had, and repair's padding
# of ends that meet hold narrowly stays off them. Start cells are also
# locked for the whole step, since repair legalizes its new buffers by
# itself and moved 14 start cells of the top by a site or two.
set patch_nets [dict create]
foreach name [patch_cells net] {
  dict set patch_nets $name 1
}
set patch_insts [dict create]
foreach name [patch_cells added] {
  dict set patch_insts $name 1
}
set held {}
set start_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $patch_insts [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::eco_build/$name.spef
  read_spef $::eco_build/$name.spef
  report_corner_slack $::eco_build/reports/$name.slack.rpt
  set ::electrical_report $::eco_build/reports/$name.electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::electrical_report
}

proc setup_short {} {
  return [expr {[worst_slack_at $::analysis_corner max] < $::eco_setup_margin}]
}

proc hold_short {} {
  foreach corner $::timing_corners {
    if {[worst_slack_at $corner min] < $::eco_hold_margin} {
      return 1
    }
  }
  return 0
}

proc electrical_short {} {
  return [regexp {VIOLATED} [read_text $::electrical_report]]
}

proc needs_repair {} {
  return [expr {[setup_short] || [hold_short] || [electrical_short]}]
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

for {set round 1} {$round <= $eco_repair_rounds && [needs_repair]} {incr round} {
  lassign [netlist_snapshot] cells_before nets_before
  global_route -start_incremental
  if {[electrical_short]} {
    repair_design
  }
  if {[setup_short]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
  }
  if {[hold_short]} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  }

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

foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $start_locked {
  $inst setPlacementStatus PLACED
}

# Repair cells take the patch's prefix, so that the frozen check can name
# them apart from the released lane's own repair cells.
set handle [open $reports/4_repair.cells.txt w]
foreach name [lsort -unique $added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    if {![string match ${eco_prefix}_* $name]} {
      $inst rename ${eco_prefix}_repair_$name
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
