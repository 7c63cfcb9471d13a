set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

open_layout $build_dir/groute.odb

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt
set faults [check_wiring]
puts "check: $faults wiring faults"

# TIMING
# The database is written before extraction, which drops the router's patches
write_db $build_dir/route.odb
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage "detailed route"
