set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform_dir/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
