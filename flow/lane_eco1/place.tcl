# Legal places for the patch's cells, every other cell locked
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
load_stage 1_patch 1

set block [ord::get_db_block]
set reports $::eco_build/reports

set movable [dict create]
foreach name [patch_cells added] {
  dict set movable $name 1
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

puts "place: [dict size $movable] cells placed, [llength $locked] locked"

estimate_parasitics -placement
report_corner_slack $reports/2_place.rpt

save_stage 2_place
