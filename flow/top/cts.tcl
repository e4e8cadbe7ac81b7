# Clock tree: core_clk balanced to the lanes' insertion delay, then repair against the built tree
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 7_place

# The platform prices clock wires at 51 ohm/um; the trunks run on M5 and up.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The lanes' clock pins carry their own insertion delay from the timing view,
# which the tree balances against. The skew bound keeps the builder from
# spending skew on data paths, since port budgets count from the mean arrival.
clock_tree_synthesis -max_skew $clock_skew -sink_clustering_size $clock_cluster_size

# Port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(TOP_BUILD)/reports/8_cts.skew.rpt
report_clock_latency > $::env(TOP_BUILD)/reports/8_cts.latency.rpt
report_stage_timing 8_cts
save_stage 8_cts
