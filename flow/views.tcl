set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

open_layout $build_dir/final.odb

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $handoff_dir/dbe_slice.lef
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $handoff_dir/dbe_slice.v

# CONSTRAINTS
# Each mode as timed after the tree, with the port budgets tied to their reference registers
foreach mode {func shift} {
  set_mode $mode
  write_sdc $handoff_dir/dbe_slice_$mode.sdc
}

# PARASITICS
extract_to_spef $platform_dir/rcx_patterns.rules $handoff_dir/dbe_slice.spef
