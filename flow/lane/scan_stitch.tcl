# Scan chains stitched by location after the first global placement
source $::env(FLOW_DIR)/common/stage.tcl
load_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$port getNet]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [list $inst] [center $inst]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "scan_stitch: [llength $flops] scan flops for $scan_chains chains"
}

# Chains
# Each chain takes one slab of the band, by x, with sizes within one flop.
# It leaves the scan pins' side and comes back, snaking across bins of 5 um,
# so both of its ends lie on the side of the slab that faces the scan pins.
set pin_x 0
set pin_count 0
foreach port [$block getBTerms] {
  if {[string match scan_* [$port getName]]} {
    set box [$port getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    incr pin_count
  }
}
set pin_x [expr {$pin_x / $pin_count}]

set bin [ord::microns_to_dbu 5.0]

proc snake {members near_x outward} {
  global bin
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set step [expr {abs($x - $near_x) / $bin}]
    lappend keyed [list $step $y $member]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set order {}
  foreach step [lsort -unique -integer [lmap entry $keyed {lindex $entry 0}]] {
    set column [lmap entry $keyed {expr {[lindex $entry 0] == $step ? [lindex $entry 2] : [continue]}}]
    if {$step % 2} {
      set column [lreverse $column]
    }
    lappend order {*}$column
  }
  return [expr {$outward ? $order : [lreverse $order]}]
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set slab [lrange $flops $first $last]
  set slab_low [lindex $slab 0 1]
  set slab_high [lindex $slab end 1]
  set near_x [expr {abs($slab_low - $pin_x) < abs($slab_high - $pin_x) ? $slab_low : $slab_high}]

  # Flops on one clock net (one clock gate, or the ungated clock) stay
  # together, and groups go out and back in turns by their mean distance
  # from the pins' end. Stitched by location alone, 2,025 links joined two
  # gates' trees, and 1,836 of them were under the hold margin before repair.
  set groups [dict create]
  foreach member $slab {
    dict lappend groups [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
  }
  set ranked {}
  dict for {net group} $groups {
    set sum 0
    foreach member $group {
      incr sum [expr {abs([lindex $member 1] - $near_x)}]
    }
    lappend ranked [list [expr {$sum / [llength $group]}] $group]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set out {}
  set back {}
  for {set rank 0} {$rank < [llength $ranked]} {incr rank} {
    if {$rank % 2 == 0} {
      lappend out [lindex $ranked $rank 1]
    } else {
      set back [linsert $back 0 [lindex $ranked $rank 1]]
    }
  }
  set order {}
  foreach group $out {
    lappend order {*}[snake $group $near_x 1]
  }
  foreach group $back {
    lappend order {*}[snake $group $near_x 0]
  }
  lappend chains [lmap member $order {lindex $member 0}]
}

# No chain ends on a synchronizer's first stage, whose output may still be
# settling when scan_out is sampled: the nearest earlier flop that is not one
# moves to the chain's end.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
    lset chains $chain $order
  }
}

# Wiring
# SDFH drives QN only, so each stage shifts in the complement of its
# neighbour; the shift patterns account for the inversion.
set driver_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port was tied low in the netlist until now.
  set output [port_net "scan_out\[$chain\]"]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {![$pin isSpecial] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $driver_master "scan_out_driver_$chain"]
  lassign [center [lindex $order end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output
  puts "scan_stitch: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
global_connect

save_stage 5_scan_stitch
