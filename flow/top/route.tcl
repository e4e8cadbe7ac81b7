# Global and detailed routing on M2 to M7, then fill
source $::env(FLOW_DIR)/top/stage.tcl
set ::clock_tree_built 1
load_stage 8_cts
set_propagated_clock [all_clocks]

global_route -congestion_report_file $::env(TOP_BUILD)/reports/9_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 9_global_route

detailed_route -output_drc $::env(TOP_BUILD)/reports/9_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement

save_stage 9_route
