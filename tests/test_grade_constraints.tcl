#!/usr/bin/env tclsh
# Usage: tclsh tests/test_grade_constraints.tcl
set root [file normalize [file dirname [info script]]/..]

# EXPECTED BOUNDS
# Each clock's period and each set_max_delay, keyed by what it starts from and ends at, in ps. The crossings and
# the core reset take one core period, the ADC resets one ADC period, and the link and scan bounds their own clocks'.
proc expected {core adc} {
  dict create \
    {clock core_clk} $core {clock adca_clk} $adc {clock adcb_clk} $adc {clock link_clk} 6400 \
    {from {ports core_rst_n}} $core \
    {from {ports {adca_rst_n adcb_rst_n}}} $adc \
    {from {ports link_rst_n}} 6400 \
    {from {clocks {adca_clk adcb_clk link_clk}} to {clocks core_clk}} $core \
    {from {clocks core_clk} to {clocks {adca_clk adcb_clk link_clk}}} $core \
    {from {ports {scan_in[*]}}} 10000
}

# READING
# The constraints are read in an interpreter of their own, in which the SDC commands only record what they are given
proc read_bounds {files} {
  set reader [interp create]
  $reader eval {
    set bounds {}
    proc get_ports {pattern} { list ports $pattern }
    proc get_clocks {pattern} { list clocks $pattern }
    proc all_clocks {} { list clocks * }
    proc all_inputs {args} { list ports inputs }
    proc all_outputs {} { list ports outputs }
    proc get_lib_cells {pattern} { list lib_cells $pattern }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc create_clock {args} {
      global bounds
      array set option [lrange $args 0 end-1]
      if {[dict exists $bounds [list clock $option(-name)]]} { error "clock $option(-name) defined twice" }
      dict set bounds [list clock $option(-name)] $option(-period)
    }
    proc set_max_delay {args} {
      global bounds
      set key {}
      set value ""
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -from - -to { lappend key [string range $word 1 end] [lindex $args [incr index]] }
          -ignore_clock_latency {}
          default { set value $word }
        }
      }
      if {[dict exists $bounds $key]} { error "two bounds for $key" }
      dict set bounds $key $value
    }
    foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
                     set_input_delay set_output_delay set_false_path} {
      proc $command {args} {}
    }
    # The sign-off command's arrival procedures, which at_mean_arrival stands in for
    rename source tcl_source
    proc source {file} { if {![string match /opt/signoff/* $file]} { uplevel #0 [list tcl_source $file] } }
  }
  foreach file $files {
    $reader eval [list source $file]
  }
  set bounds [$reader eval {set bounds}]
  interp delete $reader
  return $bounds
}

# CHECK
proc check_grade {name files core adc} {
  if {[catch {read_bounds $files} bounds]} {
    puts "grade constraints $name: cannot be read ($bounds): FAIL"
    return 0
  }
  set wrong {}
  dict for {key value} [expected $core $adc] {
    if {![dict exists $bounds $key]} {
      lappend wrong "$key: missing"
    } elseif {[dict get $bounds $key] != $value} {
      lappend wrong "$key: [dict get $bounds $key], $value expected"
    }
  }
  dict for {key value} $bounds {
    if {![dict exists [expected $core $adc] $key]} {
      lappend wrong "$key: $value, not a known bound"
    }
  }
  if {[llength $wrong]} {
    puts "grade constraints $name: [join $wrong {; }]: FAIL"
    return 0
  }
  puts "grade constraints $name: [dict size $bounds] periods and bounds as the grade gives: PASS"
  return 1
}

set func $root/constraints/func.sdc
set grade $root/constraints/grade_1100.sdc
set status 0
if {![check_grade standard [list $func] 1000 2000]} { set status 1 }
if {![check_grade 1100 [list $grade $func] 909 1818]} { set status 1 }

# BAD INPUT
# A copy with the crossing bound written as 1,000 ps must fail at the 1.1 GHz grade
set copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] grade_constraints_[pid].sdc]
set channel [open $func]
set text [read $channel]
close $channel
set bad [regsub {set_max_delay -ignore_clock_latency \$core_period -from \[get_clocks core_clk\]} $text \
  {set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk]} text]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
if {$bad != 1} {
  puts "grade constraints: the crossing bound to change was not found: FAIL"
  set status 1
} elseif {[check_grade "1100 with a fixed crossing bound" [list $grade $copy] 909 1818]} {
  puts "grade constraints: the copy with a fixed crossing bound passed: FAIL"
  set status 1
} else {
  puts "grade constraints: the copy with a fixed crossing bound fails, as it must"
}
file delete $copy
exit $status
