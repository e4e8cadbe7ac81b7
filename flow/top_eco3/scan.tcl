# Scan twins of the patch's plain registers, stitched into the nearest chain
# Runs inside the patch step, after the new cells have their first places.
# Synthesis gives a register that the ECO adds or keeps from an earlier ECO
# as a plain flop. Each one becomes its SDFH twin on the same site and joins
# the chain of the nearest scan flop on its own clock leaf, right behind it.
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan: scan_en drives nothing"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The scan input that a flop's output feeds directly, if exactly one
proc next_scan_input {flop} {
  set net [pin_net $flop QN]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] && ![regexp $scan_port_stage $name]} {
    lappend plain $inst
  }
}

set stitched {}
foreach inst $plain {
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master SDFHx${drive}_ASAP7_75t_$flavor
  if {[$db findMaster $scan_master] eq "NULL"} {
    error "scan: no $scan_master for $name"
  }
  set clock_net [pin_net $inst CLK]
  if {$clock_net eq "NULL"} {
    error "scan: $name has no clock"
  }
  lassign [scan_center $inst] x y

  # Chain neighbour
  # Synchronizer first stages are passed over, as the chains' ends are.
  set before ""
  set best_distance 0
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDFH* [[$other getMaster] getName]]
        || [regexp $sync_first_stage [$other getName]] || [next_scan_input $other] eq "NULL"} {
      continue
    }
    lassign [scan_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$before eq "" || $distance < $best_distance} {
      set before $other
      set best_distance $distance
    }
  }
  if {$before eq ""} {
    error "scan: no scan flop with a direct chain hop on the clock leaf of $name"
  }
  set after_input [next_scan_input $before]
  set after [$after_input getInst]

  # Twin on the same site, legalised with the patch's cells
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach pin {CLK D QN} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL"} {
      dict set nets $pin [$net getName]
    }
  }
  set ::new_cells [lmap cell $::new_cells {expr {$cell eq $inst ? [continue] : $cell}}]
  eco_remove $name
  eco_cell $name $scan_master
  set twin [eco_inst $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  dict for {pin net} $nets {
    eco_connect $name $pin $net
  }

  # Splice: before, twin, after
  set enable_net [pin_net $before SE]
  if {$enable_net eq "NULL"} {
    error "scan: [$before getName] has no scan enable"
  }
  eco_connect $name SE [$enable_net getName]
  eco_connect $name SI [[pin_net $before QN] getName]
  eco_disconnect [$after getName] SI
  eco_connect [$after getName] SI [dict get $nets QN]
  lappend stitched $name
  puts "scan: $name is $scan_master between [$before getName] and [$after getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from the first"
}
puts "scan: [llength $stitched] plain registers stitched"
