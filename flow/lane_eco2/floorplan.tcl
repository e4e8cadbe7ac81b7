# ECO 2 lane floorplan: the lane's own, with release 1.1's pin places
source $::env(FLOW_DIR)/lane/floorplan.tcl

# Pins as released
# place_pins puts the unordered control pins by their connections, which the
# new netlist moves, while the top is routed to the released places. So each
# signal pin goes back to its shape in release 1.1's DEF.
set def [open $::env(LANE_PINS_DEF)]
set in_pins 0
set restored 0
set name ""
while {[gets $def line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) .*\+ SPECIAL} $line]} {
    set name ""
  } elseif {[regexp {^\s*- (\S+) } $line -> pin]} {
    set name $pin
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    lassign $shape layer x1 y1 x2 y2
    set center_x [expr {($x + ($x1 + $x2) / 2.0) / 1000.0}]
    set center_y [expr {($y + ($y1 + $y2) / 2.0) / 1000.0}]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
      -pin_size [list [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
    incr restored
    set name ""
  }
}
close $def

set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$restored != $signal_pins} {
  error "floorplan: $restored of $signal_pins signal pins found in $::env(LANE_PINS_DEF)"
}
puts "floorplan: $restored pins placed as in $::env(LANE_PINS_DEF)"

save_stage 1_floorplan
