# Placement repair and legalisation
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 6_scan_stitch

# FIFO write masks
# Every mask pin of the sixteen FIFO macros hangs on one tie net. Each macro
# gets a tie cell of its own beside its pins, kept out of the tie repair,
# which would otherwise build one tie cell a pin (1,024 cells).
set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set shared_ties {}
foreach macro [instances_of $fifo_macros] {
  set pins [lmap iterm [$macro getITerms] {expr {[string match wmask_in* [[$iterm getMTerm] getName]] ? $iterm : [continue]}}]
  set net [odb::dbNet_create $block "[$macro getName]_wmask"]
  set tie [odb::dbInst_create $block $tie_master "[$macro getName]_wmask_tie"]
  foreach iterm $pins {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set shared_ties [$old getName] $old
    }
    $iterm disconnect
    $iterm connect $net
  }
  [$tie findITerm H] connect $net
  set box [$macro getBBox]
  set pin_box [[lindex $pins end] getBBox]
  set x [expr {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [ord::microns_to_dbu 2.0] : [$box xMax] + [ord::microns_to_dbu 2.0]}]
  $tie setLocation $x [$pin_box yMin]
  $tie setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
}
dict for {name net} $shared_ties {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

detailed_placement

# Setup repair ahead of the clock tree
# Long hops between the strips are registered at both ends but were buffered
# for slew alone; timing repair sizes them for delay. The north strip's
# registers are held meanwhile, since repair and the placement improvement
# would otherwise pull the lanes' port flops down the west strip towards the
# lanes' scan pins.
set north [north_registers]
hold_cells $north 1
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
hold_cells $north 0
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 7_place
save_stage 7_place

# Congestion, from a trial global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_BUILD)/reports/7_place.congestion.rpt
