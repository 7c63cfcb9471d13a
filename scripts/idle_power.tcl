set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
# Power is taken at the typical corner, where the memories' only view also lies
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $root/constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Clocks are propagated once a tree stands, that is once buffers or inverters lie between a clock pin and its registers
set tree_cells [get_fanout -from [get_ports core_clk] -only_cells]
if {[llength [lsearch -all -regexp [lmap cell $tree_cells { get_property $cell ref_name }] {^(BUF|INV|CKINV)}]]} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY
# Each dump holds every net of the slice over the run's window, so each net's activity goes to all its pins
foreach run {idle workload} {
  read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$run.vcd
  report_power -format json > $::env(POWER_DIR)/$run.json
  report_power
}
