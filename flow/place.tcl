set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/gplace.odb
read_checked_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR
# scan_en and scan_mode are held by case analysis, so their trees need -case_ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Timing repair would take a port buffer out where the path through it is short of time, as on core_rst_n, and leave
# the pin on logic, so the nets between the ports and their buffers are kept as they are. scan_clk is no clock in
# this mode, and the clock tree stage rebuilds its net.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] eq "scan_clk"} continue
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] == 1} {
    set_dont_touch $net
  }
}
repair_design -case_ports
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
check_macros
check_supplies

# TIMING
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_master] $build_dir/placed.v
