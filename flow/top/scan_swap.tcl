# Scan flops: the top's own registers become their SDFH twins, scan enable on scan_en
source $::env(FLOW_DIR)/top/stage.tcl
load_stage 3_grid

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives nothing"
}

# DFFHQN and SDFH both store D and drive QN, so every net stays as it was.
# SDFH has two more pins, so the flop is built anew under its own name.
proc swap_flop {inst scan_master} {
  global block scan_enable
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# The lanes' port flops in the north strip stay plain. They shift in every
# mode, whatever scan_en holds, as the first and last stages of the lane
# chains.
set swapped 0
set kept 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && [regexp $scan_port_stage [$inst getName]]} {
    incr kept
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }
    swap_flop $inst $scan_master
    incr swapped
  } elseif {[$master isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
puts "scan_swap: $swapped flops swapped, $kept lane port flops kept plain"
if {$kept != 8 * $lane_count} {
  error "scan_swap: [expr {8 * $lane_count}] lane port flops expected, $kept found"
}
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}

save_stage 4_scan_swap
