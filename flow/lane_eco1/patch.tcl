# Functional patch of the released routed lane
source $::env(FLOW_DIR)/lane_eco1/common.tcl
set clock_tree_built 1
stage_setup
read_views $timing_corners
read_db $::env(ECO_START)
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set build $::eco_build
set reports $build/reports
file mkdir $reports

# Slack of the released lane, on its own extraction
read_spef $::env(ECO_START_SPEF)
report_corner_slack $reports/1_patch.before.rpt

# Dump of the routed netlist
# Fillers go first: they hold no logic and come back after routing.
remove_fillers
set dump [open $reports/1_patch.dump.tsv w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts $dump "M\t[$master getName]\t[expr {[$master isSequential] ? 1 : 0}]\t[expr {[$master isBlock] ? 1 : 0}]"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $dump "T\t[$master getName]\t[$mterm getName]\t[$mterm getIoType]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $dump "I\t[$inst getName]\t[$master getName]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump "P\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $dump "B\t[$port getName]\t[$port getIoType]\t[$net getName]"
}
close $dump

# Edits from the new netlist
exec python3 $::env(FLOW_DIR)/lane_eco1/patch_netlist.py --dump $reports/1_patch.dump.tsv \
  --netlist $::env(ECO_NETLIST) --registers $::env(ECO_REGISTERS) --changed $::env(ECO_CHANGED) \
  --top $eco_design --prefix $eco_prefix --copies $eco_copies --pairing $eco_pairing --patterns $eco_patterns \
  --liberty $::env(PLATFORM_DIR)/lib/NLDM --edits $reports/1_patch.edits.tcl --summary $reports/1_patch.summary.txt >@ stdout 2>@ stderr

set new_cells {}
set new_clocks {}
set removed_cells {}
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "patch: cell $name ($master) could not be made"
  }
  lappend ::new_cells $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "patch: no net $net_name"
  }
  [[eco_inst $name] findITerm $pin] connect $net
  touch $net
}

proc eco_disconnect {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

# A removed cell's nets lose a pin, so their wires are laid again.
proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
  lappend ::removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc eco_clock {name source pin} {
  lappend ::new_clocks [list [eco_inst $name] $source $pin]
}

source $reports/1_patch.edits.tcl

# Nets left without pins
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "patch: [llength $new_cells] cells added, [llength $removed_cells] removed, $empty empty nets removed"

# First places
# Each new cell starts at the mean of the cells that it connects to, taken
# from the inputs on, and legalisation moves it to a free site later.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbour_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [cell_center $other_inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach inst $new_cells {
    set place [neighbour_mean $inst]
    if {$place eq {}} {
      continue
    }
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "patch: [$inst getName] connects to no placed cell"
  }
}

# Clocks of the new registers
# A new register joins a leaf net of its clock, gated or not, that already
# clocks registers of its own module, and of those the one whose driver
# stands nearest. Leaves that clock only macros belong to their own trees,
# which are balanced to the macros' insertion delay, and are passed over.
proc clock_leaf_nets {source} {
  set leaves {}
  set queue [list $source]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {![string match ICG* [$master getName]] && ![$master isBlock]} {
          incr sinks
        }
      } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $new_clocks {
  lassign $entry inst source pin
  if {$source eq "port"} {
    set root [[$block findBTerm $pin] getNet]
  } else {
    set root [[[eco_inst $source] findITerm $pin] getNet]
  }
  lassign [cell_center $inst] x y
  set module [regsub {\.[^.]*$} [$inst getName] {}]
  set leaves [clock_leaf_nets $root]
  set own {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$sink getMaster] isSequential]
          && [regsub {\.[^.]*$} [$sink getName] {}] eq $module} {
        lappend own $leaf
        break
      }
    }
  }
  if {[llength $own] > 0} {
    set leaves $own
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [cell_center [$iterm getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "patch: no clock leaf under $source $pin for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts "patch: [$inst getName] clocked by [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# Edits of the ECO's own on the patched database, given by its make include
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

global_connect

# Lists for the later steps and the frozen table
set handle [open $reports/1_patch.cells.txt w]
foreach inst $new_cells {
  puts $handle "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed_cells {
  puts $handle "removed\t[join $entry \t]"
}
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle "net\t$name"
  }
}
close $handle

estimate_parasitics -placement
report_corner_slack $reports/1_patch.after.rpt

save_stage 1_patch
