# ECO round on the routed lane
source $::env(FLOW_DIR)/common/stage.tcl
set clock_tree_built 1
load_stage 8_route 1

# Edits
# Each edit is a plain command (insert_buffer with -buffer_name and
# -net_name, replace_cell, repair_timing) that reads the names of the routed
# database. With none listed, the routed database passes on unchanged.
set edits {
}
set changed_nets {
}

if {[string trim $edits] ne ""} {
  set reports $::env(LANE_BUILD)/reports
  file mkdir $reports
  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits
  detailed_placement
  # Nets whose pins moved lose their wires and are routed afresh.
  foreach name $changed_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/9_eco.congestion.rpt
  detailed_route -output_drc $reports/9_eco.drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

save_stage 9_eco
