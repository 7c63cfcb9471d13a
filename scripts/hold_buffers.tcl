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
# A register's branch is the clock gate or scan clock mux above it, through the tree's buffers and inverters. Its
# root branch is the root gate or scan clock mux above that, through the gates of memories and register groups.
proc root_of {iterm} {
  set branch [branch_of $iterm]
  set block [ord::get_db_block]
  while {$branch ni [concat {*}$::scan_groups]} {
    set gate [$block findInst $branch]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      return $branch
    }
    set branch [branch_of [$gate findITerm CLK]]
  }
  return $branch
}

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

# DOMAINS
# The functional clock of a register, or of the SRAM clock pin that times a data pin of the macro; empty where
# no clock reaches it
proc domain_of {inst pin} {
  set_mode func
  if {![[$inst getMaster] isBlock]} {
    set clock_pins [get_pins -quiet [$inst getName]/CLK]
  } else {
    set data [get_pins $pin]
    set clock_pins {}
    foreach candidate [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![llength [get_property $candidate clocks]]} continue
      set edges [concat [get_timing_edges -from $candidate -to $data] [get_timing_edges -from $data -to $candidate]]
      if {[llength $edges]} {
        lappend clock_pins $candidate
      }
    }
  }
  lsort -unique [lmap pin $clock_pins { lmap clock [get_property $pin clocks] { get_name $clock } }]
}

# The worst hold path through a pin over both modes, and the mode it was found in
proc worst_hold {pin} {
  set worst {}
  foreach mode {func shift} {
    set paths [find_timing_paths -through $pin -path_delay min -scenes ${mode}_ff -group_path_count 1]
    foreach path $paths {
      if {![llength $worst] || [get_property $path slack] < [get_property [lindex $worst 0] slack]} {
        set worst [list $path $mode]
      }
    }
  }
  return $worst
}

# CAUSES
# Each buffer takes the cause of the worst hold path through it in either mode, the first of these that fits:
# a scan chain where the path ends on a scan input or at a scan port, a crossing where its registers lie in
# different functional clock domains or it ends in a synchronizer, a macro pin where it ends on an SRAM input,
# a macro output where it starts at one, a port, clock branches where both registers share a domain but hang
# on different root gates or scan clock muxes, gated leaves where they share a root branch but not the gate
# right above them, and one branch for the rest
set dbu [$block getDefUnits]
set causes {{scan chain} crossing {macro pin} {macro output} port {clock branches} {gated leaves} {one branch}
  {no path}}
foreach cause $causes {
  dict set areas $cause 0.0
  dict set counts $cause 0
  dict set modes $cause {}
}
set cell_area 0.0
set hold_area 0.0
set list [open $::env(HOLD_LIST) w]
puts $list "buffer\tcell\tarea_um2\tcause\tmode\tstart\tend\tstart_domain\tend_domain"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match hold* [$inst getName]]} continue

  set start ""
  set end ""
  set mode ""
  set launch_domain ""
  set capture_domain ""
  set worst [worst_hold [get_pins [$inst getName]/Y]]
  if {![llength $worst]} {
    set cause "no path"
  } else {
    lassign $worst path mode
    lassign [ends_of $path] launch capture
    lassign $launch launch_inst start
    lassign $capture capture_inst end
    if {$launch_inst ne "port"} {
      set launch_domain [domain_of $launch_inst $start]
    }
    if {$capture_inst ne "port"} {
      set capture_domain [domain_of $capture_inst $end]
    }
    if {[string match */SI $end] || [string match scan_* $start] || [string match scan_* $end]} {
      set cause "scan chain"
    } elseif {($capture_inst ne "port" && [string match $synchronizer_first_stage [$capture_inst getName]])
              || ([llength $launch_domain] && [llength $capture_domain] && $launch_domain ne $capture_domain)} {
      set cause crossing
    } elseif {$capture_inst ne "port" && [[$capture_inst getMaster] isBlock]} {
      set cause "macro pin"
    } elseif {$launch_inst ne "port" && [[$launch_inst getMaster] isBlock]} {
      set cause "macro output"
    } elseif {$launch_inst eq "port" || $capture_inst eq "port"} {
      set cause port
    } elseif {[root_of [$launch_inst findITerm CLK]] ne [root_of [$capture_inst findITerm CLK]]} {
      set cause "clock branches"
    } elseif {[branch_of [$launch_inst findITerm CLK]] ne [branch_of [$capture_inst findITerm CLK]]} {
      set cause "gated leaves"
    } else {
      set cause "one branch"
    }
  }
  dict set areas $cause [expr {[dict get $areas $cause] + $area}]
  dict incr counts $cause
  if {$mode ni [dict get $modes $cause]} {
    dict lappend modes $cause $mode
  }
  set hold_area [expr {$hold_area + $area}]
  puts $list [format "%s\t%s\t%.4f\t%s\t%s\t%s\t%s\t%s\t%s" [$inst getName] [$master getName] $area $cause $mode \
    $start $end [join $launch_domain ,] [join $capture_domain ,]]
}
close $list

# SUMMARY
foreach cause $causes {
  puts [format "hold buffers, %-14s %6d cells %9.2f um2 %6.2f%% of standard cells %6.1f%% of hold buffers  %s" \
    $cause [dict get $counts $cause] [dict get $areas $cause] \
    [expr {$cell_area > 0 ? 100 * [dict get $areas $cause] / $cell_area : 0}] \
    [expr {$hold_area > 0 ? 100 * [dict get $areas $cause] / $hold_area : 0}] [join [dict get $modes $cause] ", "]]
}
set count [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
set verdict [expr {$cell_area > 0 && $share <= $hold_limit ? "PASS" : "FAIL"}]
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells (at most %.0f%%): %s" \
  $count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_limit}] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
