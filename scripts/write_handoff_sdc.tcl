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

# Constraints on cells that this level's session does not load, such as the
# lanes' banks at the top, are read here only to prove that they parse, and
# go into the hand-off SDC as written.
if {[info exists ::env(HANDOFF_SDC_EXTRA)]} {
  foreach path $::env(HANDOFF_SDC_EXTRA) {
    read_sdc $path
    set source [open $path]
    set text [read $source]
    close $source
    set output [open $::env(HANDOFF_SDC) a]
    puts $output "###############################################################################"
    puts $output "# From [file tail $path]"
    puts -nonewline $output $text
    close $output
    puts "write_handoff_sdc: $level $mode adds [file tail $path]"
  }
}
