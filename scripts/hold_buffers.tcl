set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)
set hold_limit 0.10                     ;# share of the standard-cell area

# DESIGN
# Hold is repaired at FF in both modes, so the paths that the buffers serve are found there
set fast_views [concat $fast_libs $macro_libs]
foreach lib $fast_views {
  read_liberty $lib
}
if {![file exists $::env(HOLD_DB)]} {
  puts "hold buffers: no database at $::env(HOLD_DB): FAIL"
  exit 1
}
read_db $::env(HOLD_DB)
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_ff -mode $mode -liberty $fast_views
  read_sdc -mode $mode $root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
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

# BRANCHES
# A register's branch is the clock gate or scan clock mux above it, through the tree's buffers and inverters
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match AO22* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

proc ends_of {path} {
  lmap pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} {
      list port [get_full_name $pin]
    } else {
      list [[sta::sta_to_db_pin $pin] getInst] [get_full_name $pin]
    }
  }
}

# CAUSES
# Each buffer takes the cause of the worst hold path through it in either mode: a scan chain where the path ends
# on a scan input, then a port, a macro pin, or a crossing between two branches
set dbu [$block getDefUnits]
set causes {{scan chain} port {macro pin} crossing {one branch} {no path}}
foreach cause $causes {
  dict set areas $cause 0.0
  dict set counts $cause 0
}
set cell_area 0.0
set hold_area 0.0
set list [open $::env(HOLD_LIST) w]
puts $list "buffer\tcell\tarea_um2\tcause\tstart\tend"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match hold* [$inst getName]]} continue

  set start ""
  set end ""
  set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    set cause "no path"
  } else {
    lassign [ends_of [lindex $paths 0]] launch capture
    lassign $launch launch_inst start
    lassign $capture capture_inst end
    if {[string match */SI $end] || [string match scan_* $start] || [string match scan_* $end]} {
      set cause "scan chain"
    } elseif {$launch_inst eq "port" || $capture_inst eq "port"} {
      set cause port
    } elseif {[[$launch_inst getMaster] isBlock] || [[$capture_inst getMaster] isBlock]} {
      set cause "macro pin"
    } elseif {[branch_of [$launch_inst findITerm CLK]] ne [branch_of [$capture_inst findITerm CLK]]} {
      set cause crossing
    } else {
      set cause "one branch"
    }
  }
  dict set areas $cause [expr {[dict get $areas $cause] + $area}]
  dict incr counts $cause
  set hold_area [expr {$hold_area + $area}]
  puts $list [format "%s\t%s\t%.4f\t%s\t%s\t%s" [$inst getName] [$master getName] $area $cause $start $end]
}
close $list

# SUMMARY
foreach cause $causes {
  puts [format "hold buffers, %-10s %6d cells %9.2f um2" $cause [dict get $counts $cause] [dict get $areas $cause]]
}
set count [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
set verdict [expr {$cell_area > 0 && $share <= $hold_limit ? "PASS" : "FAIL"}]
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells (at most %.0f%%): %s" \
  $count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_limit}] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
