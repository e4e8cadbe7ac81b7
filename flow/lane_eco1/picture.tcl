# Close view of the patch's cells and nets, highlighted over the routed level
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# At the top the lanes and FIFO macros stand in for the banks.
if {[info exists ::env(TOP_LANE_LEF)]} {
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(TOP_LANE_LEF)
} else {
  read_lef $platform/lef/fakeram_256x64.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set names {}
set handle [open $::env(PICTURE_CELLS)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "added"} {
    lappend names [lindex $fields 1]
  }
}
close $handle
set x0 {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  gui::highlight_inst $name 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
  set box [$inst getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$x0 eq {} || $x < $x0} { set x0 $x }
    if {![info exists x1] || $x > $x1} { set x1 $x }
    if {![info exists y0] || $y < $y0} { set y0 $y }
    if {![info exists y1] || $y > $y1} { set y1 $y }
  }
}
set margin [ord::microns_to_dbu 8.0]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / double([$block getDbUnitsPerMicron])}}]
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names
                 {Instances/Physical/Fill cell} Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6
                 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -area $area -width 1600 $::env(PICTURE_PNG)
puts "picture: [llength $names] cells highlighted in $area um"
