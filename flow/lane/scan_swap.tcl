# Scan flops: every register becomes its SDFH twin, scan enable on scan_en
source $::env(FLOW_DIR)/common/stage.tcl
load_stage 2_grid

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives nothing"
}

proc swap_flop {inst scan_name} {
  global db block
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $::scan_enable
  return [list $scan_flop $nets]
}

# DFFHQN and SDFH both store D and drive QN, so the swap keeps every net.
# DFFHQx4 has Q and no twin: its SDFHx4 drives Q through an inverter.
set swapped 0
set inverted 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    swap_flop $inst SDFHx${drive}_ASAP7_75t_$flavor
    incr swapped
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master -> flavor]} {
    lassign [swap_flop $inst SDFHx4_ASAP7_75t_$flavor] scan_flop nets
    set output [odb::dbNet_create $block "[$scan_flop getName]_qn"]
    [$scan_flop findITerm QN] connect $output
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] \
      "[$scan_flop getName]_q_inverter"]
    [$inverter findITerm A] connect $output
    if {[dict exists $nets Q]} {
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr swapped
    incr inverted
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
              && ![string match SDFH* $master] && ![string match ICG* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan_swap: $swapped flops swapped, $inverted through an inverter"
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}

save_stage 3_scan_swap
