set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# Each view is written in a session of its own. With several corners loaded, a fast view takes the slow
# clock-to-output and hides hold at the level above.
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The port drivers of the block's own constraints name an SS cell and would count into every arc of the view
set text [read [set channel [open $::env(SDC)]]]
close $channel
set undriven $handoff_dir/func_undriven_$corner.sdc
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $channel
set ::clock_tree_built 1
read_checked_sdc $undriven
set_propagated_clock [all_clocks]
file delete $undriven

extract_for_timing $platform_dir/rcx_patterns.rules
write_timing_model -library_name dbe_slice_$corner -cell_name dbe_slice $handoff_dir/dbe_slice_$corner.lib
