# Abstract and timing view of the routed lane at one corner
# One session a corner: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
source $::env(FLOW_DIR)/common/stage.tcl
stage_setup
set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

read_views $corner
read_db $::env(LANE_BUILD)/final.odb

# The SDC leaves out the ports' driving cell when this is set, since
# write_timing_model would add its delay to every arc. scan_en stays free,
# so the view carries the shift arcs as well as the functional ones.
set ::env(LZD_TIMING_VIEW) 1
set clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
# The hand-off views are written on the hand-off SPEF, the layout's own on
# its own extraction.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $::env(LANE_BUILD)/final.spef
}

write_timing_model -library_name lzd_lane_$corner -cell_name lzd_lane $views/lzd_lane_$corner.lib
# Supply pins in pieces
# Sign-off's drop analysis at the top feeds a block's current in at the
# center of each supply pin shape, so a single shape for each 310 um strap
# would draw a whole row of the lane from one point. Pieces of one M5 pitch
# describe the same metal and put the current where the M5 straps take it.
proc split_supply_pins {piece} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $piece]
  foreach net_name {VDD VSS} {
    set port [$block findBTerm $net_name]
    foreach pin [$port getBPins] {
      set shapes {}
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        for {set x $x0} {$x < $x1} {incr x $step} {
          set piece_pin [odb::dbBPin_create $port]
          odb::dbBox_create $piece_pin $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
          $piece_pin setPlacementStatus FIRM
        }
      }
    }
  }
}

if {$corner eq $analysis_corner} {
  split_supply_pins 5.4
  write_abstract_lef -bloat_occupied_layers $views/lzd_lane.lef
}
