# Picture of a top stage from its DEF, without rails, taps and names
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TOP_LANE_LEF)
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 3000 $::env(PICTURE_PNG)
