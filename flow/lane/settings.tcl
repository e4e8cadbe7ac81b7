# Lane partition settings, by stage
# scripts/check_floorplan.py reads these too: keep one plain set per line.

# Views
set history_macro fakeram_256x64
set analysis_corner SS
set threshold_flavors {RVT LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Floorplan
# Macros: 32 x 16.72 x 42 um = 22,472 um2. Cells: about 3,000 um2 at synthesis.
# At 53% the core must hold (22,472 + 3,000) / 0.53 = 48,060 um2, which at
# twice as wide as tall is 310 x 155 um. Rows are 0.27 um and sites 0.054 um,
# so the core is 574 rows of 5742 sites (310.07 x 154.98 um).
set core_rows 574
set core_sites 5742
set core_margin 1.08
set core_utilization_pct 53

# Each pin channel is 4.32 um (80 sites) wide and holds no cells: the 278 pins
# of a pair leave on M4 and turn to M3 and M5 there, and their hold buffers
# sit at the channel's mouth. The 16 banks and 8 channels take 302.08 um of
# the 310.07 um row, and the remaining 7.99 um parts the two groups of eight.
set macro_channel 4.32

# Keep-outs and taps
# Taps every 25 um keep each cell inside the kit's 30 um reach. Row pieces
# narrower than 14 um would get no taps, so they are dropped.
set macro_row_halo 1.08
set row_min_width 14.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set supply_pin_layer M6

# Scan
set scan_chains 4
# Names of a synchronizer's first-stage registers
set sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)}

# Placement
set place_density 0.60

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Timing corners
# Setup is repaired at SS, hold at SS and FF, in one session.
set timing_corners {SS FF}

# Clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um. The skew bound keeps the port registers near the mean arrival
# that the port budgets count from.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 60

# Timing repair
# Hold keeps a margin for the extracted wires and for flat timing at the top,
# which reads a block's hold some 5 ps worse. A margin of 15 ps left 9 ps at
# FF after extraction; 25 ps costs about 1,900 more hold buffers.
set setup_margin 10
set hold_margin 25

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
