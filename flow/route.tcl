set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

open_layout $build_dir/groute.odb

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt
check_routed $build_dir/reports/route_check.rpt

# TIMING
# The database is written before extraction, which drops the router's patches
write_db $build_dir/route.odb
extract_for_timing $platform_dir/rcx_patterns.rules
report_stage "detailed route"
