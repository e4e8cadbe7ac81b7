# Top floorplan: outline, lane column, FIFO macros, rows and taps
source $::env(FLOW_DIR)/top/stage.tcl
stage_setup
read_views
read_verilog $::env(TOP_NETLIST)
link_design lzd_top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step + 1e-9)) * $step}]
}

# Outline
# Width is margin, west strip, lane, east strip and margin. Height is the
# south margin, four lanes with three channels, and the north strip, which
# takes the north margin in.
set lane_master_db [$db findMaster $lane_master]
set lane_width [dbu [microns [$lane_master_db getWidth]]]
set lane_height [dbu [microns [$lane_master_db getHeight]]]
set site [dbu $site_width]
set row [dbu $row_height]
set step_x [dbu $lane_step_x]
set step_y [dbu $lane_step_y]

set core_lx [snap_up [dbu $die_margin] $site]
set core_ly [snap_up [dbu $die_margin] $row]
set lane_x [snap_up [expr {$core_lx + [dbu $strip_width]}] $step_x]
set lane_pitch [expr {int(round(double($lane_height + [dbu $lane_channel]) / $step_y)) * $step_y}]
set channel [expr {$lane_pitch - $lane_height}]
if {$channel > [dbu 12.0]} {
  error "floorplan: channels of [microns $channel] um exceed 12 um"
}
set south_y [snap_up $core_ly $step_y]
set column_top [expr {$south_y + ($lane_count - 1) * $lane_pitch + $lane_height}]

set core_ux [expr {$core_lx + [snap_up [expr {$lane_x + $lane_width + [dbu $strip_width] - $core_lx}] $site]}]
set core_uy [expr {$core_ly + [snap_up [expr {$column_top + [dbu $north_strip] - [dbu $die_margin] - $core_ly}] $row]}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_ux] [microns $die_uy]] \
  -core_area [list [microns $core_lx] [microns $core_ly] [microns $core_ux] [microns $core_uy]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: die [microns $die_ux] x [microns $die_uy] um, lanes at x [microns $lane_x],\
  channels [microns $channel] um, north strip [microns [expr {$die_uy - $column_top}]] um"

# Lanes
# u_lane0 is the northernmost.
proc lane_index {inst} {
  if {![regexp {u_lane(\d+)} [$inst getName] -> index]} {
    error "floorplan: no lane number in [$inst getName]"
  }
  return $index
}
set lanes [instances_of $lane_master]
if {[llength $lanes] != $lane_count} {
  error "floorplan: expected $lane_count $lane_master instances, found [llength $lanes]"
}
set lane_y {}
foreach inst $lanes {
  set index [lane_index $inst]
  set y [expr {$south_y + ($lane_count - 1 - $index) * $lane_pitch}]
  dict set lane_y $index $y
  place_macro -macro_name [$inst getName] -location [list [microns $lane_x] [microns $y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# FIFO macros
# Each lane's input FIFO stands beside its west edge and its output FIFO
# beside its east edge, the two halves stacked on the lane's center band with
# half 0 to the south. Input FIFOs face west and output FIFOs face east, so
# their pins and hold buffers sit in the strip's logic, and the lane's data
# crosses over them on M6.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

# Moves a placed macro down by less than one M4 pitch, so that its pins sit
# on M4 tracks.
proc align_pins_to_tracks {inst} {
  global m4_origin m4_pitch
  set box [[$inst findITerm {rdata_out[0]}] getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set error [expr {($center - $m4_origin) % $m4_pitch}]
  if {$error != 0} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $error}]
  }
}

set fifos [instances_of $fifo_macros]
if {[llength $fifos] != 4 * $lane_count} {
  error "floorplan: expected [expr {4 * $lane_count}] FIFO macros, found [llength $fifos]"
}
set fifo_gap_dbu [dbu $fifo_gap]
foreach inst $fifos {
  set name [$inst getName]
  # Names keep the escaped brackets of the netlist.
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_(in|out)_fifo\..*g_half\\?\[(\d+)\\?\]} $name -> index kind half]} {
    error "floorplan: cannot tell lane and half of $name"
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set pair_low [expr {[dict get $lane_y $index] + ($lane_height - 2 * $height - $fifo_gap_dbu) / 2}]
  set y [expr {$pair_low + $half * ($height + $fifo_gap_dbu)}]
  if {$kind eq "in"} {
    set x [snap_down [expr {$lane_x - [dbu $fifo_lane_gap] - $width}] $site]
    set orientation R0
  } else {
    set x [snap_up [expr {$lane_x + $lane_width + [dbu $fifo_lane_gap]}] $site]
    set orientation MY
  }
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation -exact
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
}

# Rows and taps
# Rows stop one halo short of every FIFO macro. Lanes take half a channel of
# halo north and south and a pin-access gap east and west, so the channels
# lose their rows altogether, stay free of cells and need no taps. Row pieces
# narrower than the tap rule's reach go too.
set halo [dbu $macro_row_halo]
foreach inst $fifos {
  $inst setHalo $halo $halo $halo $halo
}
set side [dbu $fifo_lane_gap]
set facing [snap_up [expr {($channel + 1) / 2}] $row]
foreach inst $lanes {
  $inst setHalo $side $facing $side $facing
}
cut_rows -row_min_width $row_min_width

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo \
  -row_min_width $row_min_width

# Global placement spreads cells over the whole core, rows or not, so the
# lane column with its channels and pin-access gaps is blocked outright.
create_blockage -region [list [microns [expr {$lane_x - $side}]] [microns $south_y] \
  [microns [expr {$lane_x + $lane_width + $side}]] [microns $column_top]]

report_design_area
save_stage 1_floorplan
