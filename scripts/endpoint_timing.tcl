set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/ports.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner in its own session, both modes, as the hand-off times them
set views [concat $corner_libs($corner) $macro_libs]
foreach lib $views {
  read_liberty $lib
}
read_db $::env(ENDPOINT_DB)
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $views
}
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
dict for {mode sdc} [dict create func $::env(SDC) shift $::env(SHIFT_SDC)] {
  read_checked_sdc $sdc $mode
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# WORST PATHS AND THE NAMED ENDPOINTS
foreach mode {func shift} {
  set scene ${mode}_$corner
  foreach {kind check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $kind] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts [format "endpoint timing: %-2s %-5s %-5s %9.2f ps worst, at %s" $corner $mode $check \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
foreach name $::env(ENDPOINTS) {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    error "endpoint timing: no pin $name"
  }
  foreach mode {func shift} {
    set scene ${mode}_$corner
    foreach {kind check} {max setup min hold} {
      set path [lindex [find_timing_paths -to $pins -scenes $scene -path_delay $kind] 0]
      if {$path eq ""} {
        error "endpoint timing: no $check path to $name in $scene"
      }
      puts [format "endpoint timing: %-2s %-5s %-5s %9.2f ps at %s" $corner $mode $check [get_property $path slack] $name]
    }
  }
}
