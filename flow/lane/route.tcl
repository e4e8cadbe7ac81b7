# Global and detailed routing, fill and antenna check
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/hold_endpoints.tcl
set clock_tree_built 1
load_stage 7_cts 1

# Global route
# The route must close without overflow: a congested run stops here.
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
global_route -congestion_report_file $reports/8_route.congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
report_hold_endpoints $reports/8_route.hold_endpoints $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_route.congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 8_global_route

# Detailed route
# The router's own check runs again on the finished wires and must find
# nothing.
detailed_route -output_drc $reports/8_route.drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/8_route.drc_check.rpt
set drc_report [read_text $reports/8_route.drc_check.rpt]
set violations [llength [regexp -all -inline -line {violation type} $drc_report]]
puts "route: $violations routing violations"
if {$violations == 0 && [string trim $drc_report] ne ""} {
  error "route: the router's check report could not be read"
}
if {$violations > 0} {
  error "route: $violations routing violations are left"
}

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

set antenna_violations [check_antennas -report_file $reports/8_route.antenna.rpt]
puts "route: $antenna_violations antenna violations"

save_stage 8_route
