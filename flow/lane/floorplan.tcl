# Lane floorplan: outline, history banks, rows and taps, pins
source $::env(FLOW_DIR)/common/stage.tcl
stage_setup
read_views
read_verilog $::env(LANE_NETLIST)
link_design lzd_lane
read_constraints

# Outline
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# History banks
# Bank k holds byte addresses with a[7:3] = k. The north row takes banks 0 to 15
# from west to east and the south row 16 to 31 from east to west, so a read of
# banks b, b+1 and b+2 never spans more than two neighbouring groups of eight.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $history_macro} {
    lappend banks $inst
  }
}
if {[llength $banks] != 32} {
  error "floorplan: expected 32 $history_macro instances, found [llength $banks]"
}

# Instance names carry the bank number as their array indices.
proc bank_key {inst} {
  set key {}
  foreach index [regexp -all -inline {\d+} [$inst getName]] {
    append key [format %06d $index]
  }
  return $key
}
set banks [lsort -command {apply {{a b} {string compare [bank_key $a] [bank_key $b]}}} $banks]

set macro_master [[lindex $banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# A pair's pins face each other across one channel. What the 16 banks and the
# 8 channels leave of the row width separates the two groups of eight.
set pair_width [expr {2 * $macro_width + $macro_channel}]
set group_gap [expr {$core_width - 8 * $pair_width}]
if {$group_gap < 0} {
  error "floorplan: the banks need [expr {8 * $pair_width}] um of row"
}

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

# Moves a placed bank by less than one M4 pitch, toward the core's middle, so
# that its pins sit on M4 tracks.
proc align_pins_to_tracks {inst direction} {
  global m4_origin m4_pitch
  set box [[$inst findITerm {rd_out[0]}] getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set error [expr {($center - $m4_origin) % $m4_pitch}]
  if {$error == 0} {
    return
  }
  set shift [expr {$direction > 0 ? $m4_pitch - $error : -$error}]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
}

set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly
for {set bank 0} {$bank < 32} {incr bank} {
  set inst [lindex $banks $bank]
  if {$bank < 16} {
    set slot $bank
    set y $north_y
    set orientations {MY R0}
    set direction -1
  } else {
    set slot [expr {31 - $bank}]
    set y $south_y
    set orientations {R180 MX}
    set direction 1
  }
  set pair [expr {$slot / 2}]
  set side [expr {$slot % 2}]
  set x [expr {$core_lx + $pair * $pair_width + $side * ($macro_width + $macro_channel)}]
  if {$pair >= 4} {
    set x [expr {$x + $group_gap}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $orientations $side] -exact
  align_pins_to_tracks $inst $direction
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop one halo short of every bank, and pieces narrower than the tap
# rule's reach are dropped, so the pin channels and the group gaps hold no
# cells and every remaining row gets taps.
set halo [ord::microns_to_dbu $macro_row_halo]
foreach inst $banks {
  $inst setHalo $halo $halo $halo $halo
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo \
  -row_min_width $row_min_width

# Pins
# Data enters at the parser's end and leaves at the output assembler's end, in
# the band between the bank rows. Clock, reset and scan sit above the westmost
# pin channel, where the top's trunk and scan wires come down the west strip,
# and reach the band on M5 and M6 over the first pair of banks.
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

set band_low [expr {$south_y + $macro_height + 2 * $macro_row_halo}]
set band_high [expr {$north_y - 2 * $macro_row_halo}]
set control_low [expr {$band_high - 10.0}]
set west_channel [expr {$core_lx + $macro_width + $macro_channel / 2}]

set_io_pin_constraint -pin_names [port_names in_*] \
  -region left:$band_low-[expr {$control_low - 1.0}]
set_io_pin_constraint -pin_names [port_names in_*] -group -order
set_io_pin_constraint -pin_names [concat [port_names cfg_*] [port_names stat_*]] \
  -region left:$control_low-$band_high
set_io_pin_constraint -pin_names [port_names out_*] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names out_*] -group -order
set north_pins [concat [port_names core_*] [port_names scan_*]]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$west_channel - 8.0}]-[expr {$west_channel + 8.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
save_stage 1_floorplan
