# Clock tree, then setup and hold repair on the tree's own latencies
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/hold_endpoints.tcl
load_stage 6_place 1
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en buffer tree
# The port is under case analysis when the placement buffers its ports, so
# it gets its own port buffer here, and repair_design builds the tree behind
# it once the case analysis is lifted.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design

# History bank clock pins
# Left on the clock net, the banks would share a macro tree with the clock
# gates, clocked well ahead of the registers. Their clock pins leave the net
# while the register tree is built.
set clock_net [[$block findBTerm core_clk] getNet]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $history_macro} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] is not clocked by core_clk"
    }
    $pin disconnect
    lappend banks $inst
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Bank tree
# A buffer beside the register tree's root hangs on the port's net, and the
# banks get a balanced tree of their own behind it. Its depth comes out close
# to the register tree's, and the log gives the two mean arrivals.
set root [[lindex [$clock_net getITerms] 0] getInst]
set bank_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] bank_clock_root]
[$bank_root findITerm A] connect $clock_net
set bank_clock [odb::dbNet_create $block bank_clock]
[$bank_root findITerm Y] connect $bank_clock
foreach bank $banks {
  [$bank findITerm clk] connect $bank_clock
}
$bank_root setLocation {*}[$root getLocation]
$bank_root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -clk_nets bank_clock -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

global_connect
detailed_placement

# Timing on the tree's latencies
read_tree_constraints
estimate_parasitics -placement
foreach corner $timing_corners {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $history_macro" *] -filter "name == clk"] {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  puts [format "cts: at %s the registers' mean clock arrival is %.1f ps, the banks' %.1f to %.1f ps" \
    $corner [mean_clock_arrival core_clk $corner] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin
report_hold_endpoints $::env(LANE_BUILD)/reports/7_cts.hold_endpoints $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage_timing 7_cts
save_stage 7_cts
