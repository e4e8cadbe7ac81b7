# Layout picture from a stage's DEF, without rails, taps and names
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 1600 $::env(PICTURE_PNG)
