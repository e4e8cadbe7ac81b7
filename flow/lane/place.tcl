# Placement repair and legalisation
source $::env(FLOW_DIR)/common/stage.tcl
load_stage 5_scan_stitch

estimate_parasitics -placement
# Port buffers stay RVT, because SLVT is capped at 32% of the cells.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_place
save_stage 6_place

# Congestion, from a trial global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(LANE_BUILD)/reports/6_place.congestion.rpt
