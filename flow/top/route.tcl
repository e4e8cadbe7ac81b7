# Detailed routing on M2 to M7 from a fresh global route of the repaired netlist, then fill
source $::env(FLOW_DIR)/top/stage.tcl
set ::clock_tree_built 1
load_stage 9_global_route 1

global_route -congestion_report_file $::env(TOP_BUILD)/reports/10_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 10_route_global

detailed_route -output_drc $::env(TOP_BUILD)/reports/10_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement

save_stage 10_route

# Extracted timing
# Extraction drops the router's patches, so it comes after the database is
# written. The timer takes the written SPEF back for both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/10_route.spef
read_spef $::env(TOP_BUILD)/10_route.spef
report_stage_timing 10_route
