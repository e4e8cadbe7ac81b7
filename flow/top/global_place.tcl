# First global placement, before the chains are stitched
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 4_scan_swap

set block [ord::get_db_block]

# Fences
# The ring domain, both crossings, the reset synchronizers and trees, the
# counters and the lanes' scan port flops belong in the middle of the north
# strip, next to the ring, reset and scan pins, so that ring_clk stays there
# and every reset leaf reaches its loads down a strip, never across the lane
# column. A few small groups get fences of their own, each next to where its
# data comes from: every lane's registered input increment and error pins
# south of its input FIFO, its output and stream increments south of its
# output FIFO, the packer's stream registers by the out_ band, and the relays
# at the two ends of the north strip. The long hops to the counters are then
# plain register loads. Each fence holds its registers and the logic that
# feeds only them. The small fences serve global placement alone and go
# again before repair and legalisation, which must be free to place buffers
# on either side of them.
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match SDFH* [$master getName]] && !([$master isSequential] && [regexp $scan_port_stage $name])} {
    continue
  }
  if {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk" || [regexp $north_modules $name]} {
    dict set members $inst north_strip
  } elseif {[regexp {^u_relay_(west|east)_} $name -> side]} {
    dict set members $inst "relay_$side"
  } elseif {[regexp {^u_packer\.(out_stream|lane_stream)} $name]} {
    dict set members $inst streams
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_stats\.(in_|lane_)?} $name -> index kind]} {
    dict set members $inst "counters_${index}_[expr {$kind ne "" ? "in" : "out"}]"
  }
}

# The fence that every load of a cell belongs to, if they share one
proc absorbing_fence {inst} {
  global members
  set fence ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set owner [$load getInst]
      if {![dict exists $members $owner] || ($fence ne "" && [dict get $members $owner] ne $fence)} {
        return ""
      }
      set fence [dict get $members $owner]
    }
  }
  return $fence
}
for {set pass 0} {$pass < 32} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || [$master isBlock] || [$master isSequential]
        || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set fence [absorbing_fence $inst]
    if {$fence ne ""} {
      dict set members $inst $fence
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}

# The north fence starts above the northern lane's halo, so that
# legalisation, which finds no rows in the halo, keeps the strip's registers
# in the strip rather than beside the lane below it.
set core [$block getCoreArea]
set column_top 0
set north_low 0
foreach inst [instances_of $lane_master] {
  set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  set north_low [expr {max($north_low, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
}

proc fence {name box members} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return $group
}
set fenced {}
dict for {inst name} $members {
  dict lappend fenced $name $inst
}
# The relays between the strips take the north strip's two ends, each as
# wide as the strip below it, so that their wires run in rows: down the west
# or east strip, and along the north strip between the two.
set corner [ord::microns_to_dbu $strip_width]
set north_west [expr {[$core xMin] + $corner}]
set north_east [expr {[$core xMax] - $corner}]
set groups [list \
  [fence north_strip [list $north_west $north_low $north_east [$core yMax]] [dict get $fenced north_strip]] \
  [fence relay_west [list [$core xMin] $north_low $north_west [$core yMax]] [dict get $fenced relay_west]] \
  [fence relay_east [list $north_east $north_low [$core xMax] [$core yMax]] [dict get $fenced relay_east]]]
set small [dict remove $fenced north_strip relay_west relay_east]

# Each counter fence is the strip's width beside the FIFO column, less the
# macros' halo, and fence_depth deep, just south of the column.
set depth [ord::microns_to_dbu $fence_depth]
set halo [ord::microns_to_dbu $macro_row_halo]
set columns {}
foreach macro [instances_of $fifo_macros] {
  regexp {g_lane\\?\[(\d+)\\?\]\.u_(in|out)_fifo} [$macro getName] -> index kind
  set box [$macro getBBox]
  set key "counters_${index}_$kind"
  if {![dict exists $columns $key]} {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax]]
  }
  lassign [dict get $columns $key] lx ly ux
  dict set columns $key [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] [expr {max($ux, [$box xMax])}]]
}
dict for {key cells} $small {
  if {$key eq "streams"} {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set lx [expr {[lindex [dict get $columns counters_0_out] 2] + $halo}]
    set box [list $lx [expr {$middle - $depth / 2}] [$core xMax] [expr {$middle + $depth / 2}]]
  } else {
    lassign [dict get $columns $key] lx ly ux
    set top [expr {$ly - $halo}]
    if {[string match *_in $key]} {
      set box [list [$core xMin] [expr {$top - $depth}] [expr {$lx - $halo}] $top]
    } else {
      set box [list [expr {$ux + $halo}] [expr {$top - $depth}] [$core xMax] $top]
    }
  }
  lappend groups [fence $key $box $cells]
}
foreach group $groups {
  puts "global_place: [llength [$group getInsts]] cells fenced in [$group getName]"
}

# The strips are far emptier than the lanes, so the target density, not the
# rows, decides how tightly each lane's logic gathers beside it. Timing
# weights the nets, but the netlist is left alone: the placer's own buffering
# added over 11,000 cells, against the top's limit of 32,000.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density

foreach group $groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# A few cells are left over the lanes, pulled by lane pins on both sides.
# Each goes to the nearer strip at its own height, so the legaliser does not
# carry it across half a lane.
set moved 0
set margin [ord::microns_to_dbu 1.0]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $margin - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $margin}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "global_place: $moved cells moved off the lane column"

report_design_area
save_stage 5_global_place
