# Nets at the lanes' pins that the new lane leaves short of hold
# The ECO 3 lane drives its output pins up to 25 ps sooner than release
# 1.2's at FF, and a lane output into an output FIFO's write data then
# misses the macro's hold time. Such nets join the patch's nets, so that
# the repair step may buffer them like the patch's own.
set lane_nets {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $eco_port_hold_margin \
                -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "lzd_lane"} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
      error "lane_ports: no net at [get_full_name $pin]"
    }
    touch $net
    lappend lane_nets [$net getName]
  }
}
puts "lane_ports: [llength [lsort -unique $lane_nets]] nets at lane pins under $eco_port_hold_margin ps of hold at FF"
