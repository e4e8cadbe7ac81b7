# Top power grid: rails, M5 to M7 straps, lane and FIFO connections, M8 and M9 mesh under the bumps
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 feed the strips' rows and stop at the lanes, which have their own
# grid up to M6. M7 runs the die height at the lanes' M6 pitch and lands on
# their M6 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.36 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.352 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 1.0

# Upper mesh
# M8 and M9 carry nothing but power, so both are filled with straps of the
# two nets in turn, at the widest width and the wide-metal spacing that the
# deck allows. Every bump pad then covers straps of its own net, whatever its
# site, and the lanes draw their current from a mesh a few microns away.
set upper_pitch [expr {2 * ($upper_strap_width + $upper_strap_spacing)}]
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_pitch -offset $upper_strap_spacing -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_pitch -offset $upper_strap_spacing -starts_with POWER

# The deck's via spacing above M6 needs cut pitches wider than pdngen's arrays.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $lane_row_halo $lane_row_halo $lane_row_halo $lane_row_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# FIFO macros
# Their supply pins are M4 bars across the macro. A pair of them draws about
# 11 mW from 8 by 62 um, forty times the lanes' density, and sign-off feeds it
# in at the middle of each bar. Each macro therefore gets its own M5, M6 and
# M7 straps, dense enough to reach the upper mesh within a few microns.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $fifo_macros \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.36 -pitch 2.88 -offset 0.96
add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.522 -pitch 1.62 -offset 0.5
add_pdn_stripe -grid fifos -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifos -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
