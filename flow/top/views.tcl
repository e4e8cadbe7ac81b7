# Abstract and timing view of the routed top at one corner
# One session a corner: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses above the top.
source $::env(FLOW_DIR)/top/stage.tcl
stage_setup
set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views

# The lanes come in through their own view of this corner.
read_views $corner
read_db $::env(TOP_BUILD)/final.odb

# The SDC leaves out the ports' driving cell when this is set, since
# write_timing_model would add its delay to every arc. scan_en stays free,
# so the view carries the shift arcs as well as the functional ones.
set ::env(LZD_TIMING_VIEW) 1
set clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# The hand-off views are written on the hand-off SPEF, the layout's own on
# its own extraction.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $::env(TOP_BUILD)/final.spef
}

write_timing_model -library_name lzd_top_$corner -cell_name lzd_top $views/lzd_top_$corner.lib
if {$corner eq $analysis_corner} {
  write_abstract_lef -bloat_occupied_layers $views/lzd_top.lef
}
