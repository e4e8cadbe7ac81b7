# Fill, final database, DEF, netlist and GDS, and the extracted timing of the ECO lane
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
load_stage 4_repair 1

set build $::env(LANE_BUILD)
set reports $build/reports
set platform $::env(PLATFORM_DIR)

# Fill and supplies
filler_placement $filler_cells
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
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $build/final.v
write_sdc $build/final.sdc

# GDS
# The banks have no layout in the kit and stay empty boxes in the GDS.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach flavor {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
lappend lefs $platform/lef/$history_macro.lef
exec klayout -zz -r $::env(FLOW_DIR)/common/stream_gds.py \
  -rd design=$build/final.def -rd gds_out=$build/final.gds \
  -rd lyt=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd cell_gds=$cell_gds \
  -rd black_boxes=$history_macro >@ stdout 2>@ stderr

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
