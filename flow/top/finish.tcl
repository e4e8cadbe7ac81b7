# Final database, DEF, netlist and GDS of the routed top, and its extracted timing
source $::env(FLOW_DIR)/top/stage.tcl
set ::clock_tree_built 1
load_stage 10_route 1

set build $::env(TOP_BUILD)
set reports $build/reports
set platform $::env(PLATFORM_DIR)

# Last checks on the wires
detailed_route -check_only -output_drc $reports/final.drc.rpt
set handle [open $reports/final.drc.rpt]
set drc_report [read $handle]
close $handle
if {[string trim $drc_report] ne ""} {
  error "finish: the routed top has routing violations, see $reports/final.drc.rpt"
}
check_placement -verbose

# Database, DEF and netlist
# The netlist leaves out taps and fillers, which have no logic.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $build/final.v
write_sdc $build/final.sdc

# GDS
# The FIFO macros have no layout in the kit and stay empty boxes; each lane
# comes in as its own routed GDS.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach flavor {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set fifo_macros {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $fifo_macros {
  lappend lefs $platform/lef/$macro.lef
}
lappend lefs $::env(TOP_LANE_LEF)
exec klayout -zz -r $::env(FLOW_DIR)/common/stream_gds.py \
  -rd design=$build/final.def -rd gds_out=$build/final.gds \
  -rd lyt=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd cell_gds=$cell_gds \
  -rd black_boxes=$fifo_macros -rd blocks=$::env(TOP_LANE_GDS) >@ stdout 2>@ stderr

# Extracted timing
# Extraction drops the router's patches, so it comes after every write.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing final
