set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(HOPS_MODE)

# DESIGN
set views [concat $fast_libs $macro_libs]
foreach lib $views {
  read_liberty $lib
}
if {![file exists $::env(HOPS_DB)]} {
  puts "scan hops: no database at $::env(HOPS_DB): FAIL"
  exit 1
}
read_db $::env(HOPS_DB)
set_mode $mode
define_scene ${mode}_ff -mode $mode -liberty $views
set ::clock_tree_built 1
read_sdc -mode $mode $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center_um {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock gates and scan clock muxes above a register, nearest first, and the leaf net at its clock pin
proc gates_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set gates {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend gates [$net getName]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match AO22* $master]} {
      lappend gates [$cell getName]
      break
    }
    if {[string match ICG* $master]} {
      lappend gates [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  list $leaf $gates
}

# Early and late arrival of the rising clock edge at a pin
proc arrival_of {pin} {
  global mode
  with_output_to_variable text [list report_arrival -scene ${mode}_ff -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {- -}
}

# Place, tree, root branch, nearest gate, leaf net and clock arrival of a flop or scan port
proc describe {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lassign [center_um [[$block findBTerm $name] getBBox]] x y
    return [list $x $y port port port port - -]
  }
  lassign [center_um [$inst getBBox]] x y
  lassign [gates_above $inst] leaf gates
  set tree [lindex $gates end]
  set branch [expr {[llength $gates] > 1 ? [lindex $gates end-1] : $tree}]
  lassign [arrival_of [get_pins $name/CLK]] early late
  list $x $y $tree $branch [lindex $gates 0] $leaf $early $late
}

# TRACE
# Each scan input is traced back through buffers to the flop or port that drives it, and each scan output
# through its buffer and scan_mode gate to the last flop of its chain
proc trace_back {net} {
  set cells {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" && [llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $net $cells]
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return [list [$cell getName] $net $cells]
    }
    lappend cells $cell
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      error "[$cell getName] ([[$cell getMaster] getName]) on a scan hop has no input A"
    }
    set net [$input getNet]
  }
}

set hop_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/SI is open"
  }
  dict set hop_of [$inst getName] [trace_back $net]
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    dict set hop_of [$bterm getName] [trace_back [$bterm getNet]]
  }
}
set next_of {}
dict for {sink hop} $hop_of {
  set source [lindex $hop 0]
  if {[dict exists $next_of $source]} {
    error "$source drives two scan inputs, [dict get $next_of $source] and $sink"
  }
  dict set next_of $source $sink
}

# HOPS
# One line for each hop in chain order, with the hold buffers on it and the hold slack at its end
set out [open $::env(HOPS_LIST) w]
puts $out [join {chain position from to from_x from_y to_x to_y distance_um from_tree to_tree from_branch to_branch
  from_gate to_gate from_leaf to_leaf launch_early launch_late capture_early capture_late hold_buffers hold_area_um2
  other_cells shared_cells source_fanout source_arrival end_arrival hold_slack hold_cells} \t]
set listed 0
set chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set source "scan_in\[$index\]"
  set position 0
  while {[dict exists $next_of $source]} {
    set sink [dict get $next_of $source]
    lassign [dict get $hop_of $sink] - net cells
    lassign [describe $source] from_x from_y from_tree from_branch from_gate from_leaf launch_early launch_late
    lassign [describe $sink] to_x to_y to_tree to_branch to_gate to_leaf capture_early capture_late
    set distance [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]

    set hold_names {}
    set hold_area 0.0
    set other 0
    set shared 0
    foreach cell $cells {
      set master [$cell getMaster]
      if {[string match hold* [$cell getName]]} {
        lappend hold_names [$cell getName]
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      } else {
        incr other
      }
      if {[loads_of [[$cell findITerm Y] getNet]] > 1} {
        incr shared
      }
    }

    set start_pin [expr {[string match scan_in* $source] ? [get_ports $source] : [get_pins $source/QN]}]
    set end_pin [expr {[string match scan_out* $sink] ? [get_ports $sink] : [get_pins $sink/SI]}]
    puts $out [join [list $index $position $source $sink \
      [format %.3f $from_x] [format %.3f $from_y] [format %.3f $to_x] [format %.3f $to_y] [format %.3f $distance] \
      $from_tree $to_tree $from_branch $to_branch $from_gate $to_gate $from_leaf $to_leaf \
      $launch_early $launch_late $capture_early $capture_late [llength $hold_names] [format %.4f $hold_area] \
      $other $shared [loads_of $net] [format %.3f [get_property $start_pin arrival_min]] \
      [format %.3f [get_property $end_pin arrival_min]] [format %.3f [get_property $end_pin slack_min]] \
      [join $hold_names ,]] \t]
    incr listed
    incr position
    set source $sink
    if {[string match scan_out* $sink]} break
  }
  if {![string match scan_out* $source]} {
    error "chain $index ends at $source, not at a scan output"
  }
  puts [format "scan hops: chain %2d, %4d flops" $index [expr {$position - 1}]]
  incr chains
}
close $out

# Every traced hop must sit on a chain from a scan input to a scan output
set verdict [expr {$listed == [dict size $hop_of] ? "PASS" : "FAIL"}]
puts "scan hops: $chains chains, $listed hops listed of [dict size $hop_of] traced, $mode mode at FF: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
