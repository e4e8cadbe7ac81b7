# Flat timing of a level with its hardened blocks' netlists and parasitics, at one corner and mode
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)

# Libraries of the corner
# Only the earlier of the kit's two releases of a cell group is read.
set groups {}
foreach flavor {RVT LVT SLVT} {
  foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*]] {
    if {[string match *FAKE* $path]} {
      continue
    }
    set plain [regsub {\.gz$} $path {}]
    if {$plain ne $path && [file exists $plain]} {
      continue
    }
    set group [regsub {_nldm_\d+\.lib.*$} [file tail $path] {}]
    if {$group in $groups} {
      continue
    }
    lappend groups $group
    read_liberty $path
  }
}
foreach macro $::env(FLAT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(FLAT_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Netlists, blocks first
# The hierarchy is kept, since the blocks' parasitics are read under their
# instance paths.
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
link_design -hier $::env(FLAT_TOP)

# Parasitics of the level, then of each block instance
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# The port budgets count from the mean clock arrival of the built tree.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach path $::env(FLAT_DERATES) {
  read_sdc $path
}
set_propagated_clock [all_clocks]

# Constraints as the session holds them, for the check of the macros' derates
write_sdc -no_timestamp $::env(FLAT_WRITTEN_SDC)

report_parasitic_annotation
puts "FLAT instances [llength [get_cells -hierarchical *]]"
puts "FLAT setup [format %.4f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
puts "FLAT hold [format %.4f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded
