# Scan chains of the top's own flops, stitched by location after the first global placement
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
# Only scan flops are taken. The lanes' port flops stay plain and belong to
# the lane chains, which the netlist already joins to their pins.
set flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not core_clk or ring_clk"
  }
  dict lappend flops $clock [concat [list $inst] [center $inst]]
}
puts "scan_stitch: [llength [dict get $flops core_clk]] core_clk flops, [llength [dict get $flops ring_clk]] ring_clk flops"

# Position along the strips
# The top's cells lie in a U around the lane column: up the west strip,
# across the north strip and down the east strip. Each flop gets its
# distance along the U and its offset across it.
set lanes [instances_of $lane_master]
set column_lx [[lindex $lanes 0] getBBox]
set column_ux [$column_lx xMax]
set column_top [$column_lx yMax]
set column_lx [$column_lx xMin]
foreach inst $lanes {
  set box [$inst getBBox]
  set column_top [expr {max($column_top, [$box yMax])}]
}
set north_length [expr {$column_ux - $column_lx}]

proc along {x y} {
  global column_lx column_ux column_top north_length
  if {$y >= $column_top} {
    return [list [expr {$column_top + $x - $column_lx}] $y]
  } elseif {$x < $column_lx} {
    return [list $y $x]
  } else {
    return [list [expr {2 * $column_top + $north_length - $y}] $x]
  }
}

set bin [ord::microns_to_dbu 5.0]

# Orders members outward along the U in bins of 5 um, snaking across it
proc snake {members reverse} {
  global bin
  set keyed {}
  foreach member $members {
    lassign $member inst distance offset
    lappend keyed [list [expr {$distance / $bin}] $offset $member]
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
  return [expr {$reverse ? [lreverse $order] : $order}]
}

# One chain through a set of flops: out along one half of its slab and back
# along the other, so both ends lie at the slab's end nearest the north edge.
proc chain_through {members} {
  global column_top
  set keyed [lmap member $members {
    lassign $member inst x y
    concat [list $inst] [along $x $y] [list $y]
  }]
  set keyed [lsort -integer -index 1 $keyed]
  set low_y [lindex $keyed 0 3]
  set high_y [lindex $keyed end 3]
  set from_high [expr {$high_y > $low_y}]
  set offsets [lsort -integer [lmap member $keyed {lindex $member 2}]]
  set middle [lindex $offsets [expr {[llength $offsets] / 2}]]
  set outer [lmap member $keyed {expr {[lindex $member 2] >= $middle ? $member : [continue]}}]
  set inner [lmap member $keyed {expr {[lindex $member 2] < $middle ? $member : [continue]}}]
  set order [concat [snake $outer $from_high] [snake $inner [expr {!$from_high}]]]
  return [lmap member $order {lindex $member 0}]
}

# Chain ends
# Every chain starts and ends on a flop of the north strip, nearest its own
# scan pins, so the ports' paths stay short in the functional mode too. The
# long hops down the strips are then register to register. The ring_clk
# chain takes its ends from the ring domain alone.
proc pin_center {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set north {}
set rest {}
foreach member [dict get $flops core_clk] {
  if {[lindex $member 2] >= $column_top} {
    lappend north $member
  } else {
    lappend rest $member
  }
}
if {[llength $north] < 2 * $core_scan_chains} {
  error "scan_stitch: [llength $north] core flops in the north strip, [expr {2 * $core_scan_chains}] needed for the chain ends"
}
# Takes the flop of a pool that lies nearest a pin
proc take_nearest {pool_name pin exclude} {
  upvar #0 $pool_name pool
  lassign [pin_center $pin] pin_x pin_y
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $pool]} {incr index} {
    lassign [lindex $pool $index] inst x y
    if {$exclude ne "" && [regexp $exclude [$inst getName]]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set member [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return [lindex $member 0]
}
set heads {}
set tails {}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set port [expr {$first_core_chain + $chain}]
  dict set heads $port [take_nearest north "scan_in\[$port\]" ""]
  dict set tails $port [take_nearest north "scan_out\[$port\]" $sync_first_stage]
}
set ring [dict get $flops ring_clk]
set ring_head [take_nearest ring "scan_in\[$ring_scan_chain\]" ""]
set ring_tail [take_nearest ring "scan_out\[$ring_scan_chain\]" $sync_first_stage]

# Chains
# The other core flops are cut along the U into slabs of equal count, one
# chain each; ring_clk has a single chain.
set core [lsort -integer -index 0 [lmap member [concat $rest $north] {
  lassign $member inst x y
  list [lindex [along $x $y] 0] $member
}]]
set total [llength $core]
set chains {}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set port [expr {$first_core_chain + $chain}]
  set first [expr {$chain * $total / $core_scan_chains}]
  set last [expr {($chain + 1) * $total / $core_scan_chains - 1}]
  set slab [lmap entry [lrange $core $first $last] {lindex $entry 1}]
  dict set chains $port [concat [list [dict get $heads $port]] [chain_through $slab] [list [dict get $tails $port]]]
}
dict set chains $ring_scan_chain [concat [list $ring_head] [chain_through $ring] [list $ring_tail]]

# No chain ends on a synchronizer's first stage, whose output may still be
# settling when scan_out is sampled: such a flop trades places with the
# nearest earlier flop.
dict for {chain order} $chains {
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
    dict set chains $chain $order
  }
}

# Wiring
# SDFH drives QN only, so each stage shifts in the complement of its
# neighbour; the shift patterns account for the inversion.
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set driver_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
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
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach pin [$tie getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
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

save_stage 6_scan_stitch
