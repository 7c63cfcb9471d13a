set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform_dir/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Only the wires of the nets that the change touched are drawn, over the cells
set channel [open $::env(PICTURE_NETS)]
set touched [split [string trim [read $channel]] \n]
close $channel
foreach net [[ord::get_db_block] getNets] {
  if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
