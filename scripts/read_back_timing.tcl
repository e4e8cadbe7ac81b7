# Fresh timing session on hand-off views, as chip integration would start one
foreach lef $::env(READ_BACK_LEFS) {
  read_lef $lef
}
foreach library $::env(READ_BACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READ_BACK_NETLIST)
link_design $::env(READ_BACK_TOP)
puts "read_back: linked $::env(READ_BACK_TOP), [llength [get_cells *]] top cells, [llength [get_ports *]] ports"
if {[info exists ::env(READ_BACK_CELL)]} {
  puts "read_back: timing cells named $::env(READ_BACK_CELL): [llength [get_lib_cells -quiet */$::env(READ_BACK_CELL)]]"
}

# Parasitics
if {[info exists ::env(READ_BACK_SPEF)] && $::env(READ_BACK_SPEF) ne ""} {
  read_spef $::env(READ_BACK_SPEF)
  report_parasitic_annotation -report_unannotated
}

# Constraints, or plain clocks on a level placed as one instance
if {[info exists ::env(READ_BACK_SDC)] && $::env(READ_BACK_SDC) ne ""} {
  read_sdc $::env(READ_BACK_SDC)
} else {
  foreach {clock period} $::env(READ_BACK_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {![dict exists $::env(READ_BACK_CLOCKS) [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set_input_delay 0 -clock [lindex $::env(READ_BACK_CLOCKS) 0] $data_inputs
  set_output_delay 0 -clock [lindex $::env(READ_BACK_CLOCKS) 0] [all_outputs]
  # scan_en changes only in shift, ten core cycles to a shift cycle, as the
  # layout times it. Into the ring domain, which runs at the shift rate
  # already, the layout bounds it by one ring period instead.
  set_multicycle_path -setup 10 -from [get_ports -quiet scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 9 -from [get_ports -quiet scan_en] -to [get_clocks core_clk]
  if {[llength [get_clocks -quiet ring_clk]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports -quiet scan_en] -to [get_clocks ring_clk]
  }
  if {[info exists ::env(READ_BACK_PORT_CLOCKS)]} {
    foreach {pattern clock} $::env(READ_BACK_PORT_CLOCKS) {
      set_input_delay 0 -clock $clock [get_ports -quiet $pattern -filter "direction == input"]
      set_output_delay 0 -clock $clock [get_ports -quiet $pattern -filter "direction == output"]
    }
  }
}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts "read_back: clocks [lsort $clock_names]"

puts "read_back: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "read_back: check_setup end"

report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1
puts "read_back: setup"
report_worst_slack -max -digits 2
puts "read_back: hold"
report_worst_slack -min -digits 2
puts "read_back: endpoints [llength [all_registers -edge_triggered -data_pins]] register data pins"
