# Top level settings, by stage

# Views
set analysis_corner SS
set threshold_flavors {RVT LVT SLVT}
set fifo_macros {fakeregfile_128x64 fakeregfile_64x64}
set lane_master lzd_lane
set lane_count 4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Floorplan
# Sites are 0.054 um and rows 0.27 um, so the 4 um margin becomes 15 rows and
# 75 sites. A lane corner on a 0.432 um step in x and a 0.192 um step in y
# keeps the lane's pins on the top's M4, M5 and M6 tracks and its edges on
# whole sites.
set site_width 0.054
set row_height 0.27
set die_margin 4.05
set strip_width 40.0
set lane_channel 10.1
set north_strip 28.0
set lane_step_x 0.432
set lane_step_y 0.192

# FIFO macros stand in a column beside their lane, one channel of pin access
# away from its edge, with their pins facing the strip's logic.
set fifo_lane_gap 4.32
set fifo_gap 2.16
set macro_row_halo 1.08
set lane_row_halo 1.08
set row_min_width 14.0
set tap_distance 25

# Pins
# Bands of 300 um centered on mid-height, about one pin a micron on each of
# M4 and M6; 0.96 um is a whole number of tracks on both.
set pin_band 300.0
set pin_spacing 0.96
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
# 65 scan pins at 0.96 um take 62 um of the north edge.
set scan_pin_span 130.0

# Power grid
# Bump sites lie on a 50 um array over the whole die, with VDD where column
# and row numbers add up to an even number and VSS elsewhere. The deck wants
# 1.0 um between straps wider than 1 um, and 1.2 um leaves some margin.
set m7_pitch 10.8
set upper_strap_width 1.6
set upper_strap_spacing 1.2
set bump_pitch 50.0
set bump_origin {25.0 45.0}
set bump_columns 8
set bump_rows 13
set bump_pad 24.0

# Scan
set core_scan_chains 15
set first_core_chain 16
set ring_scan_chain 31
set sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)}
# The lanes' port flops stay plain: they are the ends of the lane chains.
set scan_port_stage {^g_lane\\?\[\d+\\?\]\.u_scan_stage\.}

# Placement
set place_density 0.55
set fence_depth 8.1
set north_modules {^(u_ring_node|u_cfg_cdc|u_stat_cdc|u_ring_reset|u_core_reset|g_lane\\?\[\d+\\?\]\.(u_counters|u_scan_stage))\.}

# Timing corners
# Setup is repaired at SS, hold at SS and FF, in one session.
set timing_corners {SS FF}

# Clock tree
# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5
# and up at 19 ohm/um or less. Clock slews at TT come out at about two thirds
# of those at SS, so 60 ps at the registers and 45 ps on the rest of the clock
# path at SS keep every clock pin within the typical corner's 60 ps.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
set clock_max_slew 60
set clock_path_slew 45

# Timing repair
# Detailed routing moved the worst setup slack by -19 and -7 ps from the
# global route's in two layouts of one netlist (the FIFO write data behind
# the beat buffers' word select), so setup is repaired with 30 ps in hand.
# Flat timing at FF puts the lanes' registers some 40 ps after the top's
# own, which moves the mean that the outputs' hold counts from. A margin of
# 20 ps left out_data at -6 ps there.
set setup_margin 30
set hold_margin 10
set output_hold_margin 45

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# Fill after routing is plain filler in every flavor, because the placer
# fills each gap with its neighbours' implant and decap cells added after
# routing can break spacing to the wires.
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
