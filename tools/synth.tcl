# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR [LANE_LIB]

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set lane_lib [lindex $argv 2]
if {$level ni {lzd_lane lzd_top}} {
  error "synth.tcl: level must be lzd_lane or lzd_top, not '$level'"
}
file mkdir $out_dir

set kit_lib build/kit/asap7/lib/NLDM
set_thread_count 8

# Slow-corner libraries, LVT and RVT
# SLVT stays out of synthesis and is left to timing repair, which must keep it
# under the leakage share.
foreach vt {L R} {
  set name [dict get {L LVT R RVT} $vt]
  read_liberty $kit_lib/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib
  read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib
  read_liberty $kit_lib/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib
  read_liberty $kit_lib/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}

# Macros last, since their time unit is ns
if {$level eq "lzd_lane"} {
  read_liberty $kit_lib/fakeram_256x64.lib
} else {
  read_liberty $kit_lib/fakeregfile_128x64.lib
  read_liberty $kit_lib/fakeregfile_64x64.lib
  if {$lane_lib ne ""} {
    read_liberty $lane_lib
  }
}

# Cells
# DFFHQx4 has no scan twin, and scan flops, clock gates, latches and flops
# with asynchronous controls come only from the RTL's wrappers or the scan
# step. The remaining exclusions are the platform's own.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
  DHLx* DLLx*
}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Sources, packages first
# The top reads only the lane's top module, which stays a box.
if {$level eq "lzd_lane"} {
  set sources [concat [glob rtl/common/*.sv] [glob rtl/lane/*.sv]]
} else {
  set sources [concat [glob rtl/common/*.sv] [glob -nocomplain rtl/lane/*_pkg.sv] rtl/lane/lzd_lane.sv [glob rtl/top/*.sv]]
  read_rtl -blackbox lzd_lane
}
set packages [lsort [lsearch -all -inline $sources *_pkg.sv]]
set modules [lsort [lsearch -all -inline -not $sources *_pkg.sv]]
read_rtl -top $level [concat $packages $modules]

# Registers
# Every register of the RTL keeps its name and stored value, so that the
# netlist pairs with the RTL in the sign-off equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Gating comes only from lzd_clock_gate, whose test pin carries scan_en. An
# inferred gate would tie that pin low and stop its registers in shift.
set_clock_gating -off

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
set_dont_touch [get_cells -hierarchical *u_icg]

# High effort takes the lane's parser-to-window loop about 120 ps closer to
# the clock than the default, for four times the run time.
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.tsv

# Results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
report_results
