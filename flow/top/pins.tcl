# Top pins: fetch unit west, write-back unit east, ring, clocks, resets and scan north
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 1_floorplan

proc bit_order {ports} {
  return [lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
      return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
  }}} $ports]
}
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [bit_order $names]
}

# Bands
# The dispatcher and the packer sit at mid-height in their strips, so both
# data bands are centered there.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set band_low [expr {$middle - $pin_band / 2}]
set band_high [expr {$middle + $pin_band / 2}]

set_io_pin_constraint -pin_names [port_names in_*] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names out_*] -region right:$band_low-$band_high

# North edge: scan, ring, clocks and resets
# The scan pins sit above the west end of the lane column, next to the
# lanes' own scan pins at their north-west corners, to the lanes' port flops
# and to the ends of the top's own chains. The ring, clock and reset pins
# take the rest of the edge.
set lane_x [ord::dbu_to_microns [lindex [[lindex [instances_of $lane_master] 0] getLocation] 0]]
set scan_high [expr {$lane_x + $scan_pin_span}]
set_io_pin_constraint -pin_names [port_names scan_*] -region top:$lane_x-$scan_high
set_io_pin_constraint -pin_names [concat [port_names ring_*] [port_names core_*]] \
  -region top:$scan_high-[ord::dbu_to_microns [$die xMax]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -corner_avoidance $strip_width

save_stage 2_pins
