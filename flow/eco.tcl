set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

open_layout $build_dir/fill.odb
extract_for_timing $platform_dir/rcx_patterns.rules
report_stage "before the ECO"

# ECO
# The last setup and hold misses are repaired on extracted wires, with the fillers out of the way, and the
# touched nets routed again
remove_fillers
repair_routed $hold_margin
filler_placement $fill_cells
global_connect

# CHECKS
check_placement
check_macros
check_supplies
check_routed $build_dir/reports/final_drc.rpt

# The strips that kept vias off the macro pins served the router alone
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# The database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

# TIMING
extract_for_timing $platform_dir/rcx_patterns.rules
check_constrained
report_stage "final"
