set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_checked_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Spare flops take the clock of their nearest flop. The chains are stitched by location within groups of root
# branches, then the placement takes up the new chain wires.
connect_spare_clocks
stitch_scan_chains $scan_groups $scan_chain_count $synchronizer_first_stage $scan_out_gate $scan_out_buffer
global_connect
global_placement -incremental -timing_driven -density $place_density

check_constrained
write_db $build_dir/gplace.odb
write_def $build_dir/gplace.def
