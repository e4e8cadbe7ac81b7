# First global placement, before the chains are stitched
source $::env(FLOW_DIR)/common/stage.tcl
load_stage 3_scan_swap

# The cell band is far emptier than the lane's 53%, so the target density,
# not the core, sets how tightly the logic gathers between the bank channels.
global_placement -timing_driven -routability_driven -density $place_density

report_design_area
save_stage 4_global_place
