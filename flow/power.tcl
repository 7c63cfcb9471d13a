set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
set activity_dir $::env(ACTIVITY_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $handoff_dir/reports

# ONE CORNER
# The memories have only a typical view, which serves at every corner
set views [concat $corner_libs($corner) $macro_libs]
foreach lib $views {
  read_liberty $lib
}
read_db $handoff_dir/dbe_slice.odb
set_mode func
define_scene func_$corner -mode func -liberty $views
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) func
set_propagated_clock [all_clocks]

# ACTIVITY
# Each dump holds every net of the slice over its run's window, from one simulation of the final netlist
set channel [open $activity_dir/scope.txt]
set scope [string trim [read $channel]]
close $channel
foreach run {workload idle} {
  read_vcd -nets -scope $scope $activity_dir/$run.vcd
  report_power -scene func_$corner -format json -digits 4 > $handoff_dir/reports/power_${run}_$corner.json
}
