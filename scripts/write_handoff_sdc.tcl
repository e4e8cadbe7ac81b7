# One mode's constraints of a routed level, resolved for hand-off
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

if {$level eq "lzd_top"} {
  source $::env(FLOW_DIR)/top/stage.tcl
} else {
  source $::env(FLOW_DIR)/common/stage.tcl
}
stage_setup
read_views

read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# The committed SDC counts port delays from the registers' mean clock
# arrival through a Tcl procedure of the sign-off installation. Read as
# sign-off reads it, on the routed netlist with parasitics and propagated
# clocks, and written back out, it names its reference register and needs
# no such procedure.
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "write_handoff_sdc: $level $mode from $::env(HANDOFF_SDC_SOURCE)"
