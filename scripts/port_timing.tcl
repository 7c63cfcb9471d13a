set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(PORT_MODE)

# CORNERS
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(PORT_DB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# The port budgets count from the mean clock arrival only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# MEAN ARRIVAL
foreach clock [all_clocks] {
  foreach corner $corners {
    puts [format "arrival %s %s %s %.1f" $mode $corner [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]]
  }
}

# PORT SLACK
proc worst_slack {corner delay direction ports} {
  utl::redirectStringBegin
  report_checks -corner $corner -path_delay $delay $direction $ports -group_path_count 1 -format end -digits 1
  set text [utl::redirectStringEnd]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+.*\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

if {$mode eq "func"} {
  set groups {
    adca_in  -from {adca_data[*] adca_valid}
    adcb_in  -from {adcb_data[*] adcb_valid}
    link_in  -from {link_rx_tdata[*] link_rx_tvalid link_rx_tlast link_tx_tready}
    link_out -to   {link_rx_tready link_tx_tdata[*] link_tx_tvalid link_tx_tlast}
    strobe   -from {frame_strobe}
  }
} else {
  set groups {
    scan_in  -from {scan_in[*]}
    scan_out -to   {scan_out[*]}
  }
}
foreach {name direction ports} $groups {
  foreach corner $corners {
    puts [format "port %s %s %s setup %s hold %s" $mode $corner $name \
      [worst_slack $corner max $direction [get_ports $ports]] [worst_slack $corner min $direction [get_ports $ports]]]
  }
}
