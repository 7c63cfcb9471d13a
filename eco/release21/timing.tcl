set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

open_layout $eco_dir/final.odb
extract_for_timing $platform_dir/rcx_patterns.rules
check_constrained
report_stage "release 2.1"

# NEW ENDPOINTS
# The flag's data and scan inputs, the next scan input and the reply entries of bit 12, on extracted wires
set status 0
foreach name [list spare_c06_r02_flop/D spare_c06_r02_flop/SI {u_link.u_access.offset[3]$_DFFE_PP_/SI} \
    {u_link.u_reply_fifo.storage[0][12]$_DFFE_PP_/D} {u_link.u_reply_fifo.storage[1][12]$_DFFE_PP_/D}] {
  foreach {scene kind} {ff min shift_ff min ss max} {
    set path [find_timing_paths -to [get_pins $name] -scenes $scene -path_delay $kind]
    set slack [get_property $path slack]
    set check [expr {$kind eq "min" ? "hold" : "setup"}]
    puts [format "eco timing: %-8s %-5s slack %7.2f ps at %s" $scene $check $slack $name]
    if {($kind eq "min" && $slack < $hold_margin) || ($kind eq "max" && $slack < 0)} {
      set status 1
    }
  }
}
report_checks -scenes ss -path_delay max -to [get_pins spare_c06_r02_flop/D] -format full_clock_expanded
report_checks -scenes ff -path_delay min -to [get_pins spare_c06_r02_flop/D] -format full_clock_expanded
if {$status} {
  error "eco timing: a new endpoint misses setup or the hold margin"
}
