# A stage after the tree opens the database with both corners and both modes, constraints as after the tree
proc open_layout {odb} {
  global slow_libs fast_libs macro_libs platform_dir dont_use min_routing_layer max_routing_layer clock_layers
  foreach lib [concat $slow_libs $macro_libs $fast_libs] {
    read_liberty $lib
  }
  read_db $odb
  set_mode func
  define_scene ss -mode func -liberty [concat $slow_libs $macro_libs]
  define_scene ff -mode func -liberty [concat $fast_libs $macro_libs]
  set_mode shift
  define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
  define_scene shift_ff -mode shift -liberty [concat $fast_libs $macro_libs]
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC) func
  read_checked_sdc $::env(SHIFT_SDC) shift
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
}
