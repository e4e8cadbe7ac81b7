# One mode's constraints of a routed level, resolved for hand-off
# The committed SDC sources sign-off's helper to count port delays from the
# registers' mean clock arrival. Read here on the routed netlist with its
# parasitics and clocks propagated, as sign-off reads it, and written back
# out, it names the reference register itself and needs no helper.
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

set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "write_handoff_sdc: $level $mode from $::env(HANDOFF_SDC_SOURCE)"
