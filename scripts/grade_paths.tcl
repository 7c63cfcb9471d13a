set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
source $root/flow/scan.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# Endpoints with less slack than this are listed, failing or not
set margin [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 100}]

# DESIGN
# Functional mode at SS. A placed database is timed with ideal clocks. A database with its trees is timed with
# propagated clocks, the port budgets taken from the mean arrival as in the flow after the tree, and a routed one
# on extracted wires.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $root/constraints/func.sdc
source $platform_dir/setRC.tcl
set propagated [expr {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)}]
if {$propagated} {
  set_wire_rc -clock -layer M5
}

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

# The port budgets are read again once the wires stand, from the mean arrival at the registers
if {$propagated} {
  set ::clock_tree_built 1
  read_sdc $root/constraints/func.sdc
  set_propagated_clock [all_clocks]
}
puts [format "paths: core_clk period %.0f ps, clocks %s, wires %s" [get_property [get_clocks core_clk] period] \
  [expr {$propagated ? "propagated" : "ideal"}] [expr {$routed ? "extracted" : "estimated from the placement"}]]

# CELLS AND AREA
set dbu [$block getDefUnits]
set cells [open $out_dir/cells.tsv w]
puts $cells "master\tcount\tarea_um2\tmacro"
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $cells [format "%s\t%d\t%.4f\t%d" $name $count $area [$master isBlock]]
}
close $cells
set core [$block getCoreArea]
set design [open $out_dir/design.tsv w]
puts $design "core_area_um2\tcore_period_ps"
puts $design [format "%.3f\t%.0f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}] \
  [get_property [get_clocks core_clk] period]]
close $design
report_design_area

# REGISTERS
# Every sequential cell but the macros and clock gates, with the scan group of its root branch
set group_of [dict create]
set g 0
foreach branches [scan_flops_by_group $scan_groups] {
  dict for {branch flops} $branches {
    foreach flop $flops {
      dict set group_of [$flop getName] $g
    }
  }
  incr g
}
set registers [open $out_dir/registers.tsv w]
puts $registers "register\tmaster\tscan_group"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "-"}]
  puts $registers "$name\t[$master getName]\t$group"
}
close $registers

set groups [open $out_dir/scan_groups.tsv w]
puts $groups "scan_group\tbranches\tchains_total\tchain_max_length"
set g 0
foreach branches $scan_groups {
  puts $groups "$g\t[join $branches +]\t$scan_chain_count\t$scan_chain_max_length"
  incr g
}
close $groups

# PATH GROUPS
# The reset bounds end on the synchronizers' clears, which OpenSTA groups as asynchronous. The crossings take its
# group of path delays, which a bound from a port would share.
proc group_of_path {path_end} {
  set group [$path_end path_group_name]
  if {$group eq "asynchronous"} {
    return resets
  }
  if {$group eq "path delay"} {
    set start [$path_end startpoint]
    if {[$start is_top_level_port]} {
      return resets
    }
    return crossings
  }
  return $group
}

set worst [open $out_dir/groups.tsv w]
puts $worst "group\tworst_slack_ps\tstartpoint\tendpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set group [group_of_path $path_end]
  if {[info exists seen($group)]} continue
  set seen($group) 1
  puts $worst [format "%s\t%.2f\t%s\t%s" $group [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $worst

# ENDPOINTS
# Each path is cut into cell arcs (two pins of one instance, the launch clock to output included) and wires
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  set ref [get_property $inst ref_name]
  if {[get_property $inst is_macro]} {
    return macro
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return register
}

# The path starts at a register's output, so a propagated launch edge is read at the clock pin of its instance
proc launch_arrival {pin default} {
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [$clock_pin arrival rise max]
    }
  }
  return $default
}

set paths [open $out_dir/paths.tsv w]
puts $paths [join {group slack_ps required_ps arrival_ps startpoint endpoint start_kind end_kind cells cell_ps \
  wire_ps input_ps launch_ps capture_ps crpr_ps setup_ps edge_ps} \t]
set listed 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack] {
  set points [$path_end points]
  set wire_delay 0.0
  set instances {}
  set previous ""
  set first [lindex $points 0]
  set cell_delay 0.0
  set input_delay 0.0
  set launch [$path_end source_clk_latency]
  if {[[$first pin] is_top_level_port]} {
    set input_delay [expr {[$first arrival] - $launch}]
  } else {
    if {$propagated} {
      set launch [launch_arrival [$first pin] $launch]
    }
    set cell_delay [expr {[$first arrival] - $launch}]
  }
  foreach point $points {
    set pin [$point pin]
    set inst [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {$previous ne ""} {
      set step [expr {[$point arrival] - [lindex $previous 1]}]
      if {$inst ne "" && $inst eq [lindex $previous 0]} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    if {$inst ne "" && $inst ni $instances} {
      lappend instances $inst
    }
    set previous [list $inst [$point arrival]]
  }
  set start [$path_end startpoint]
  set end [$path_end endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set logic [llength $instances]
  if {$start_kind ne "port"} {
    incr logic -1
  }
  if {$end_kind ne "port"} {
    incr logic -1
  }
  puts $paths [join [list [group_of_path $path_end] \
    [format %.2f [expr {[$path_end slack] * 1e12}]] \
    [format %.2f [expr {[$path_end required] * 1e12}]] \
    [format %.2f [expr {[$path_end arrival] * 1e12}]] \
    [get_full_name $start] [get_full_name $end] $start_kind $end_kind $logic \
    [format %.2f [expr {$cell_delay * 1e12}]] \
    [format %.2f [expr {$wire_delay * 1e12}]] \
    [format %.2f [expr {$input_delay * 1e12}]] \
    [format %.2f [expr {$launch * 1e12}]] \
    [format %.2f [expr {[$path_end target_clk_delay] * 1e12}]] \
    [format %.2f [expr {[$path_end check_crpr] * 1e12}]] \
    [format %.2f [expr {[$path_end margin] * 1e12}]] \
    [format %.2f [expr {[$path_end target_clk_time] * 1e12}]]] \t]
  incr listed
}
close $paths
puts "paths: $listed endpoints with less than $margin ps of setup slack"

report_tns
report_worst_slack -max
