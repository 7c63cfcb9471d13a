set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/ports.tcl
set handoff_dir $::env(HANDOFF_DIR)
set reports_dir $handoff_dir/reports
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $reports_dir

# ONE CORNER, BOTH MODES
# Each mode is timed twice, under the project's constraints and under the standalone file written from them.
# Every scene stands before the extraction, which annotates only the scenes that exist. The constraints are read
# after it, so that the port budgets take their reference registers from the routed clock arrivals.
set views [concat $corner_libs($corner) $macro_libs]
foreach lib $views {
  read_liberty $lib
}
read_db $handoff_dir/dbe_slice.odb
foreach mode {func shift func_numbers shift_numbers} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $views
}
extract_for_timing $platform_dir/rcx_patterns.rules

set ::clock_tree_built 1
set sources [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
dict for {mode sdc} $sources {
  read_checked_sdc $sdc $mode
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# STANDALONE CONSTRAINTS
# A port budget that counts from a clock's mean arrival is timed from the reference register that sign-off picks,
# the one nearest the mean. The written file gives that register's early and late clock arrival as numbers, so
# that it needs neither the arrival procedures nor a clock tree to find the register. Inputs take the late
# arrival for -max and the early for -min, outputs the other way round, as the reference register's own check
# would. Outputs then lose only the reconvergence credit between the launching register and the reference.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  list $early $late
}

proc write_standalone {sdc mode corner target} {
  set channel [open $sdc]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set written {}
  set references {}
  set used {}

  # The grade's periods are read ahead of the constraints, so the written file sets them itself
  if {[lsearch -regexp $lines {\$core_period}] >= 0} {
    set_mode $mode
    lappend written "# PERIODS OF THE GRADE" \
      [format "set core_period %g" [get_property [get_clocks core_clk] period]] \
      [format "set adc_period %g" [get_property [get_clocks adca_clk] period]] ""
  }
  foreach line $lines {
    if {[regexp {^\s*source\s+\S+/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      set_mode $mode
      set words [at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "$sdc: $clock has no reference register, so the tree is missing"
      }
      set pin [lindex $words $at+1]
      lassign [clock_arrival $pin $clock ${mode}_$corner] early late
      set mean [mean_clock_arrival $clock]
      dict set references $name [list $clock $early $late]
      lappend used [list $clock [get_full_name $pin] $mean $early $late]
      lappend written [format "%s# Budgets below count from %s," $indent [get_full_name $pin]]
      lappend written [format "%s# the %s register nearest the mean arrival (%.2f ps at %s)," $indent $clock $mean \
        $corner]
      lappend written [format "%s# which the clock reaches %.2f ps early and %.2f ps late" $indent $early $late]
      continue
    }
    if {[regexp {\{\*\}\$(\w+)} $line -> name] && [dict exists $references $name]} {
      lassign [dict get $references $name] clock early late
      if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} \
            $line -> indent command side budget rest]} {
        error "$sdc: no rule to write this budget as a number: $line"
      }
      if {$command eq "set_input_delay"} {
        set delay [expr {$budget + ($side eq "-max" ? $late : $early)}]
      } else {
        set delay [expr {$budget - ($side eq "-max" ? $early : $late)}]
      }
      lappend written [format "%s%s -clock %s %s %.2f %s" $indent $command $clock $side $delay $rest]
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
      error "$sdc: a clock arrival is left that the standalone file cannot give: $line"
    }
    lappend written $line
  }
  lappend written "" "# PROPAGATED CLOCKS" "# The port budgets above assume the routed clock tree" \
    "set_propagated_clock \[all_clocks\]"
  set channel [open $target w]
  puts $channel [join $written \n]
  close $channel
  return $used
}

set standalone {}
dict for {mode sdc} $sources {
  set file $handoff_dir/dbe_slice_${mode}_$corner.sdc
  dict set standalone $mode [list $file [write_standalone $sdc $mode $corner $file]]
}

dict for {mode entry} $standalone {
  read_checked_sdc [lindex $entry 0] ${mode}_numbers
}

# SUMMARY BY PATH GROUP
proc group_slack {scene side} {
  set summary {}
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    dict set summary [$end path_group_name] [list [get_property $end slack] 0.0 0]
  }
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    lassign [dict get $summary [$end path_group_name]] worst total count
    dict set summary [$end path_group_name] [list $worst [expr {$total + $slack}] [incr count]]
  }
  return $summary
}

# UNCONSTRAINED ENDPOINTS
# Chain heads are counted apart: the functional constraints only bound scan_in, and shift mode times them
proc unconstrained {mode} {
  set_mode $mode
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set names {}
  set heads 0
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set pin [get_pins -quiet $name]
    if {[string match */SI $name] && [llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [string match scan_in* [port_behind $net]]} {
        incr heads
        continue
      }
    }
    lappend names $name
  }
  list $names $heads
}

# PORT BUDGETS
proc port_slack {scene side ports} {
  set ends [find_timing_paths -scenes $scene -path_delay $side -from $ports -group_path_count 1]
  set ends [concat $ends [find_timing_paths -scenes $scene -path_delay $side -to $ports -group_path_count 1]]
  set slacks [lmap end $ends { if {![$end is_check] && ![$end is_output_delay]} continue; get_property $end slack }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}
}

proc format_slack {value} {
  expr {$value eq "none" ? "none" : [format %.2f $value]}
}

proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n==== $text\n"
  close $channel
}

# REPORTS
set verdicts {}
foreach mode {func shift} {
  set scene ${mode}_$corner
  set report [open $reports_dir/timing_${mode}_$corner.rpt w]
  puts $report "dbe_slice, $mode mode at $corner: extracted parasitics, the project's constraints with 5% derates\
    (10% on the SRAMs), clocks propagated"
  puts $report ""
  puts $report [format "%-12s %10s %10s %8s   %10s %10s %8s" "path group" "setup WNS" "TNS" "failing" \
    "hold WNS" "TNS" "failing"]
  set setup [group_slack $scene max]
  set hold [group_slack $scene min]
  foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    set row [format "%-12s" $group]
    foreach summary [list $setup $hold] {
      if {[dict exists $summary $group]} {
        lassign [dict get $summary $group] worst total count
        append row [format " %10.2f %10.2f %8d  " $worst $total $count]
      } else {
        append row [format " %10s %10s %8s  " - - -]
      }
    }
    puts $report [string trimright $row]
    foreach summary [list $setup $hold] side {setup hold} {
      if {[dict exists $summary $group]} {
        lassign [dict get $summary $group] worst
        lappend verdicts [list $mode $group $side $worst]
      }
    }
  }

  lassign [unconstrained $mode] names heads
  puts $report ""
  puts $report "unconstrained endpoints: [llength $names], besides $heads chain heads (scan inputs of the first flops)"
  foreach name [lrange $names 0 19] {
    puts $report "  $name"
  }
  if {[llength $names] > 20} {
    puts $report "  and [expr {[llength $names] - 20}] more"
  }

  lassign [dict get $standalone $mode] file arrivals
  puts $report ""
  puts $report "port paths, worst slack in ps under the project's constraints and under [file tail $file]"
  puts $report [format "  %-13s %-9s %12s %12s %12s %12s" group clock "setup, own" "setup, file" "hold, own" \
    "hold, file"]
  foreach group $port_groups {
    lassign $group label group_mode clock patterns
    if {$group_mode ne $mode} continue
    set ports [get_ports $patterns]
    set row [format "  %-13s %-9s" $label $clock]
    foreach side {max min} {
      foreach timed [list $scene ${mode}_numbers_$corner] {
        append row [format " %12s" [format_slack [port_slack $timed $side $ports]]]
      }
    }
    puts $report $row
  }
  foreach entry $arrivals {
    lassign $entry clock pin mean early late
    puts $report [format "  %s: mean arrival %.2f ps, reference register %s at %.2f early and %.2f late" $clock \
      $mean $pin $early $late]
  }
  close $report

  set file $reports_dir/timing_${mode}_$corner.rpt
  set_mode $mode
  foreach side {max min} check {setup hold} {
    heading $file "worst $check endpoints of each path group"
    report_checks -scenes $scene -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end \
      -digits 2 >> $file
  }
  foreach side {max min} check {setup hold} {
    heading $file "worst $check path of each path group"
    report_checks -scenes $scene -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 2 >> $file
  }
}

# VERDICT
# Every path group of both modes meets setup and hold at this corner
set failing [lmap entry $verdicts { if {[lindex $entry 3] >= 0} continue; set entry }]
foreach entry $verdicts {
  lassign $entry mode group side worst
  puts [format "timing %s %-6s %-12s %-5s %9.2f ps" $corner $mode $group $side $worst]
}
set verdict [expr {[llength $failing] ? "FAIL" : "PASS"}]
puts "timing $corner: [llength $verdicts] group checks, [llength $failing] failing: $verdict"
