set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
source $flow_dir/routing.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

open_layout $build_dir/cts.odb
keep_vias_off_macro_pins $pin_via_keepout

# GLOBAL ROUTE
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route before repair"

# REPAIR
global_route -start_incremental

# The scan_en tree is repaired with its case analysis lifted. A constant pin shows the timer almost no slew, while
# sign-off reads the tree's real slew, which reached 324 ps against the 320 ps limit at the scan enables of the link
# registers in run 75. scan_mode keeps its case, since it selects the clocks.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_limits
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired a few cells at a time. Sizing every cell together took the SLVT count from 6,853 to 16,010 in
# run 64 for 3 ps more slack than this gave in run 65.
repair_timing -setup -setup_margin $groute_setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# TIMING
estimate_parasitics -global_routing
check_constrained
report_stage "global route"

write_db $build_dir/groute.odb
