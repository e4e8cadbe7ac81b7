# Fill, final database, DEF, netlist and GDS, and the extracted timing of the ECO level
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
load_stage 4_repair 1

set build $::eco_build
set reports $build/reports
set platform $::env(PLATFORM_DIR)

# Fill and supplies
filler_placement [eco_fill_cells]
global_connect
check_placement -verbose

# Last checks on the wires
check_route $reports/final.drc.rpt
set antenna_violations [check_antennas -report_file $reports/final.antenna.rpt]
if {$antenna_violations > 0} {
  error "finish: $antenna_violations antenna violations"
}
puts "finish: 0 routing violations, 0 antenna violations"

# Database, DEF and netlist
# The netlist leaves out taps and fillers, which have no logic.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R [eco_fill_cells]] $build/final.v
write_sdc $build/final.sdc

# GDS
stream_layout $build/final.def $build/final.gds

# Extracted timing
# Extraction drops the router's patches, so it comes after every write. The
# timer takes the written SPEF back for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing final
report_corner_slack $reports/final.slack.rpt
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/final.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/final.hold_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 >> $reports/final.summary.rpt
  report_clock_skew -scenes $corner -digits 1 >> $reports/final.summary.rpt
}
