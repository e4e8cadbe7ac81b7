# Lane power grid: rails, M5 and M6 straps, bank connections, M6 supply pins
source $::env(FLOW_DIR)/common/stage.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The lane is fed over its M6 straps, which become its supply pins, and the
# top adds M7 and the upper mesh. Most of the static drop lies along the M1
# and M2 rails between M5 pairs: with pairs every 10.8 um the densest cell
# cluster dropped 0.9% of the slow-corner supply, close to the lane's 1% share,
# and every 5.4 um it drops about 0.5%.
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.36 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.352 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Banks
# Their supply pins are M4 bars across the whole macro, reached from the M5
# straps that pass over it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $history_macro \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
