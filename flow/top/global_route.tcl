# Global routing on M2 to M7 on the built tree, then repair on the routed wires
source $::env(FLOW_DIR)/top/stage.tcl
source $::env(FLOW_DIR)/common/hold_endpoints.tcl
set ::clock_tree_built 1
load_stage 8_cts 1

global_route -congestion_report_file $::env(TOP_BUILD)/reports/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair
# Slacks move by some tens of picoseconds from the placement's estimates to
# routed wires, at the FIFO macros' pins most. Moved and new cells are routed
# again incrementally.
set north [north_registers]
hold_cells $north 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
report_hold_endpoints $::env(TOP_BUILD)/reports/9_global_route.hold_endpoints $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/9_global_route.congestion.rpt
hold_cells $north 0
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 9_global_route
save_stage 9_global_route
