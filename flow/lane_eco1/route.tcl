# Routes of the nets that the patch touched
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
load_stage 2_place 1

set block [ord::get_db_block]
set reports $::eco_build/reports

global_route -start_incremental
set rerouted [destroy_wires [patch_cells net]]
global_route -end_incremental -congestion_report_file $reports/3_route.congestion.rpt
detailed_route -output_drc $reports/3_route.drc.rpt -verbose 1
check_route $reports/3_route.drc_check.rpt
puts "route: $rerouted nets routed again"

save_stage 3_route
