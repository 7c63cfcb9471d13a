set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

open_layout $build_dir/route.odb

# FILLERS
# Plain fillers only: they carry nothing but the rails, so the routed wires keep their spacing
filler_placement $fill_cells
global_connect
check_placement
check_supplies

write_db $build_dir/fill.odb
