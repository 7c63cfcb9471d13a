set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $handoff_dir/dbe_slice.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/dbe_slice.lef

# PARASITICS
# The platform has one set of extraction rules, so one file serves every timing corner
extract_to_spef $platform_dir/rcx_patterns.rules $handoff_dir/dbe_slice.spef
