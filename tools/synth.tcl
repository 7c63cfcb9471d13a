set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty {*}$slow_libs {*}$macro_libs
set_dont_use $synth_dont_use

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top dbe_slice {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Instantiated clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $synth_effort -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/dbe_slice.v
