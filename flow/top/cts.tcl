# Clock tree: core_clk balanced to the lanes' insertion delay, then repair against the built tree
source $::env(FLOW_DIR)/top/stage.tcl
source $::env(FLOW_DIR)/common/hold_endpoints.tcl
load_stage 7_place 1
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

# Macro clock pins
# Left on the clock net, the FIFO macros and the lanes would share one macro
# tree with the clock gates, and the far lanes would set the latency of every
# register. Their clock pins leave the net while the register tree is built,
# and each kind gets a tree of its own afterwards.
set clock_net [[$block findBTerm core_clk] getNet]
proc take_clock_pins {insts names} {
  global clock_net
  set pins {}
  foreach inst $insts {
    foreach name $names {
      set pin [$inst findITerm $name]
      if {[$pin getNet] ne $clock_net} {
        error "cts: $name of [$inst getName] is not on core_clk"
      }
      $pin disconnect
      lappend pins $pin
    }
  }
  return $pins
}
set in_fifos {}
set out_fifos {}
foreach inst [instances_of $fifo_macros] {
  if {[string match *u_in_fifo* [$inst getName]]} {
    lappend in_fifos $inst
  } else {
    lappend out_fifos $inst
  }
}
set in_fifo_pins [take_clock_pins $in_fifos {wclk rclk}]
set out_fifo_pins [take_clock_pins $out_fifos {wclk rclk}]
set lane_pins [take_clock_pins [instances_of $lane_master] {core_clk}]

# The skew bound keeps the builder from spending skew on data paths, since
# port budgets count from the mean arrival. The slew limit on the whole clock
# path reaches the clock gates' pins too, which the builder's own aim leaves
# out: without it a leaf net carried 20 gates of two output FIFOs over 116 um
# at 106 ps.
set_max_transition $clock_path_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew -max_slew $clock_max_slew
set register_root [[lindex [$clock_net getITerms] 0] getInst]

# Macro trees
# A buffer beside the register tree's root hangs on the port's net and drives
# a balanced tree of its own for each strip's column of FIFO macros, and
# another for the lanes' clock pins at their north-west corners. One tree for
# both FIFO columns came out 65 ps later in the west than in the east once
# its wires were routed.
proc macro_tree {name pins} {
  global db block clock_net register_root clock_root_buffer clock_buffers clock_skew clock_max_slew
  set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${name}_root]
  [$root findITerm A] connect $clock_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $root setLocation {*}[$register_root getLocation]
  $root setPlacementStatus PLACED
  detailed_placement
  clock_tree_synthesis -clk_nets $name -buf_list $clock_buffers \
    -max_skew $clock_skew -max_slew $clock_max_slew
  return $root
}
set in_fifo_root [macro_tree in_fifo_clock $in_fifo_pins]
set out_fifo_root [macro_tree out_fifo_clock $out_fifo_pins]
set lane_root [macro_tree lane_clock $lane_pins]

global_connect
detailed_placement

# Arrivals
# A lane's registers see its clock pin's arrival plus the insertion delay in
# its timing view, taken here as the mean of the view's earliest and latest
# clock tree paths at the sharpest input slew.
proc lane_insertion {corner} {
  set handle [open [lane_library $corner]]
  set text [read $handle]
  close $handle
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),} $kind]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${kind}_clock_tree_path in the lane's $corner view"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

proc mean_arrival {pins corner} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {[llength $arrivals] != [llength $pins]} {
    error "cts: [llength $pins] clock pins, [llength $arrivals] with an arrival at $corner"
  }
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
}

set in_fifo_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*" *u_in_fifo*] -filter "name =~ ?clk"]
set out_fifo_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*" *u_out_fifo*] -filter "name =~ ?clk"]
set lane_clock_pins [get_pins u_lane*/core_clk]
proc report_arrivals {} {
  global in_fifo_clock_pins out_fifo_clock_pins lane_clock_pins
  foreach corner $::timing_corners {
    puts [format "cts: at %s the registers' mean clock arrival is %.1f ps, the input FIFOs' %.1f ps, the output FIFOs' %.1f ps, the lanes' registers' %.1f ps (pins %.1f ps)" \
      $corner [mean_clock_arrival core_clk $corner] [mean_arrival $in_fifo_clock_pins $corner] \
      [mean_arrival $out_fifo_clock_pins $corner] \
      [expr {[mean_arrival $lane_clock_pins $corner] + [lane_insertion $corner]}] [mean_arrival $lane_clock_pins $corner]]
  }
}

# Balance
# The lanes' tree cannot be made faster, so where the lanes' registers come
# later than the top's, the register tree gets clock buffers ahead of its
# root until it is within a quarter of the skew bound of them, taken as the
# mean over the timing corners. Each macro tree that is then early is delayed
# the same way to meet the registers. At the slow corner alone, the lanes
# came out 12 ps late at SS and 27 ps late at FF, since their own trees scale
# differently between the corners.
proc pad_root {root} {
  global db block clock_buffers
  set input [$root findITerm A]
  set feed [$input getNet]
  set name "[$root getName]_delay[llength [$feed getITerms]]_[clock clicks]"
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc registers_mean {corner} {
  return [mean_clock_arrival core_clk $corner]
}
proc lanes_mean {corner} {
  return [expr {[mean_arrival $::lane_clock_pins $corner] + [lane_insertion $corner]}]
}
proc fifos_mean {kind corner} {
  return [mean_arrival [set ::${kind}_fifo_clock_pins] $corner]
}

# Delays the tree behind a root until its arrival meets a later one
proc delay_tree {root arrival target} {
  set head $root
  for {set added 0} {$added < 40} {incr added} {
    estimate_parasitics -placement
    set gap 0.0
    foreach corner $::timing_corners {
      set gap [expr {$gap + ([{*}$target $corner] - [{*}$arrival $corner]) / [llength $::timing_corners]}]
    }
    if {$gap < $::clock_skew / 4.0} {
      break
    }
    set head [pad_root $head]
  }
  puts [format "cts: %d buffers ahead of %s, %.1f ps from its target" $added [$root getName] $gap]
}

read_tree_constraints
delay_tree $register_root registers_mean lanes_mean
delay_tree $lane_root lanes_mean registers_mean
delay_tree $in_fifo_root {fifos_mean in} registers_mean
delay_tree $out_fifo_root {fifos_mean out} registers_mean
detailed_placement

# Timing on the tree's latencies
estimate_parasitics -placement
report_arrivals
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

set north [north_registers]
hold_cells $north 1
repair_timing -setup -setup_margin $setup_margin
report_hold_endpoints $::env(TOP_BUILD)/reports/8_cts.hold_endpoints $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_cells $north 0
check_placement -verbose

estimate_parasitics -placement
report_arrivals
report_clock_skew -include_internal_latency > $::env(TOP_BUILD)/reports/8_cts.skew.rpt
report_clock_latency -include_internal_latency > $::env(TOP_BUILD)/reports/8_cts.latency.rpt
report_stage_timing 8_cts
save_stage 8_cts
