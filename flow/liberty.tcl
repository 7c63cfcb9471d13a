set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# Each view is written in a session of its own. With several corners loaded, a fast view takes the slow
# clock-to-output and hides hold at the level above.
set views [concat $corner_libs($corner) $macro_libs]
foreach lib $views {
  read_liberty $lib
}
read_db $handoff_dir/dbe_slice.odb

# A view takes its nominal voltage and temperature from the last library of its scene, so the memories' typical
# views go first there
foreach mode {func shift} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [concat $macro_libs $corner_libs($corner)]
}
extract_for_timing $platform_dir/rcx_patterns.rules

# UNDRIVEN CONSTRAINTS
# The port drivers of the block's own constraints would count into every arc of the view, the clock ports' too,
# and hide hold at the level above
proc without_drivers {sdc copy} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $copy w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $channel
}

set ::clock_tree_built 1
foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
  set undriven $handoff_dir/${mode}_undriven_$corner.sdc
  without_drivers $sdc $undriven
  read_checked_sdc $undriven $mode
  file delete $undriven
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# VIEWS
# Functional mode and shift mode each get a view, since the scan ports are clocked only while the chains shift
write_timing_model -scene func -library_name dbe_slice_func_$corner -cell_name dbe_slice \
  $handoff_dir/dbe_slice_func_$corner.lib
write_timing_model -scene shift -library_name dbe_slice_shift_$corner -cell_name dbe_slice \
  $handoff_dir/dbe_slice_shift_$corner.lib

# NOMINAL CONDITIONS
proc nominal {file} {
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set head [read $channel 20000]
  close $channel
  lmap name {nom_voltage nom_temperature} {
    if {![regexp "\\m$name\\s*:\\s*(-?\[0-9.\]+)" $head -> value]} {
      error "$file gives no $name"
    }
    expr {double($value)}
  }
}

set expected [nominal [lindex $corner_libs($corner) end]]
foreach mode {func shift} {
  set written [nominal $handoff_dir/dbe_slice_${mode}_$corner.lib]
  if {$written ne $expected} {
    error "the $mode view gives [join $written { V, }] C as its nominal conditions,\
      the $corner cells [join $expected { V, }] C"
  }
}

# PORT TIMING OF THE BLOCK
# Setup and hold of each input against its clock's edge at the port, and each output's clock-to-output, from the
# block's own paths under the same constraints. The port delays drop out, so the figures compare with the views.
source $flow_dir/ports.tcl

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc port_figures {port scene} {
  set found {}
  if {[get_property $port direction] eq "input"} {
    foreach side {max min} figure {setup hold} {
      foreach end [find_timing_paths -from $port -scenes $scene -path_delay $side -group_path_count 1] {
        if {![$end is_check]} continue
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set path [expr {[ps [$end data_arrival_time]] - $start}]
        set capture [expr {[ps [$end data_required_time]] - [ps [$end target_clk_time]]}]
        set value [expr {$figure eq "setup" ? $path - $capture : $capture - $path}]
        set gap [expr {[ps [$end target_clk_arrival]] - [ps [$end data_required_time]]}]
        set uncertainty [expr {($figure eq "setup" ? $gap : -$gap) + [ps [$end crpr]] - [ps [$end margin]]}]
        lappend found [list [get_name [$end target_clk]] $figure $value $uncertainty]
      }
    }
  } else {
    foreach side {max min} figure {clock_to_output_max clock_to_output_min} {
      foreach end [find_timing_paths -to $port -scenes $scene -path_delay $side -group_path_count 1] {
        if {![$end is_output_delay]} continue
        set clock [$end source_clk]
        set edge [ps [lindex [$clock waveform] 0]]
        lappend found [list [get_name $clock] $figure [expr {[ps [$end data_arrival_time]] - $edge}] 0.0]
      }
    }
  }
  return $found
}

file mkdir $handoff_dir/reports
set table [open $handoff_dir/reports/liberty_block_$corner.tsv w]
puts $table "group\tmode\tport\tdirection\tclock\tfigure\tps\tuncertainty"
foreach group $port_groups {
  lassign $group name mode clock patterns
  set_mode $mode
  foreach port [get_ports $patterns] {
    set figures [port_figures $port $mode]
    if {![llength $figures]} {
      error "[get_full_name $port] has no timed path in $mode mode"
    }
    foreach figure $figures {
      lassign $figure clock kind value uncertainty
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $mode [get_full_name $port] \
        [get_property $port direction] $clock $kind $value $uncertainty]
    }
  }
}
close $table
