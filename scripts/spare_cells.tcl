set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
if {![file exists $::env(SPARE_DB)]} {
  puts "spare cells: no database at $::env(SPARE_DB): FAIL"
  exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A test may judge a sparse set of groups against a looser reach
if {[info exists ::env(SPARE_REACH)]} {
  set spare_reach $::env(SPARE_REACH)
}
if {![info exists spare_reach]} {
  set spare_reach ""
}

# USED SPARES
# After a metal change, SPARE_USED names the spares that it took, one row for each pin that it connected
set used {}
set used_mode [info exists ::env(SPARE_USED)]
if {$used_mode} {
  if {[catch {open $::env(SPARE_USED)} file]} {
    puts "spare cells: no list of used spares at $::env(SPARE_USED): FAIL"
    exit 1
  }
  set lines [split [string map {"\r" ""} [read $file]] "\n"]
  close $file
  if {[lindex $lines 0] ne "instance\tgroup\tkind\tpin\tnet"} {
    puts "spare cells: the used list $::env(SPARE_USED) does not start with instance, group, kind, pin, net: FAIL"
    exit 1
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || "" in $fields} {
      puts "spare cells: line $number of the used list is not five fields: FAIL"
      exit 1
    }
    lassign $fields name group kind pin net
    if {[dict exists $used $name pins $pin]} {
      puts "spare cells: line $number of the used list repeats $name/$pin: FAIL"
      exit 1
    }
    if {[dict exists $used $name] && [dict get $used $name label] ne [list $group $kind]} {
      puts "spare cells: line $number of the used list gives $name another group or kind: FAIL"
      exit 1
    }
    dict set used $name label [list $group $kind]
    dict set used $name pins $pin $net
  }
}

# Places of the spares before the change, from the list that the check wrote on release 2.0
set start {}
if {[info exists ::env(SPARE_START)]} {
  if {[catch {open $::env(SPARE_START)} file]} {
    puts "spare cells: no list of the spares before the change at $::env(SPARE_START): FAIL"
    exit 1
  }
  set lines [split [string map {"\r" ""} [string trimright [read $file] "\n"]] "\n"]
  close $file
  set header [split [lindex $lines 0] "\t"]
  set columns [lmap column {instance cell x_um y_um orient} { lsearch -exact $header $column }]
  if {-1 in $columns || [llength $lines] < 2} {
    puts "spare cells: $::env(SPARE_START) has no instance, cell, x_um, y_um and orient columns: FAIL"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    dict set start [lindex $fields [lindex $columns 0]] [lmap column [lrange $columns 1 end] { lindex $fields $column }]
  }
}

# KINDS
set kinds {flop inv nand2 nor2 nor3 and2 aoi21 oai21 and5 tie}
set masters {
  flop  {^SDFHx1_ASAP7_75t_R$}
  inv   {^INVx[0-9p]+_ASAP7_75t_R$}
  nand2 {^NAND2x[0-9p]+_ASAP7_75t_R$}
  nor2  {^NOR2x[0-9p]+_ASAP7_75t_R$}
  nor3  {^NOR3x[0-9p]+_ASAP7_75t_R$}
  and2  {^AND2x[0-9p]+_ASAP7_75t_R$}
  aoi21 {^AOI21x[0-9p]+_ASAP7_75t_R$}
  oai21 {^OAI21x[0-9p]+_ASAP7_75t_R$}
  and5  {^AND5x[0-9p]+_ASAP7_75t_R$}
  tie   {^TIELOx1_ASAP7_75t_R$}
}

# A used spare must keep the cell that release 2.0 placed
set plan_cells {
  flop SDFHx1_ASAP7_75t_R  inv INVx1_ASAP7_75t_R  nand2 NAND2x1_ASAP7_75t_R  nor2 NOR2x1_ASAP7_75t_R
  nor3 NOR3x1_ASAP7_75t_R  and2 AND2x2_ASAP7_75t_R  aoi21 AOI21x1_ASAP7_75t_R  oai21 OAI21x1_ASAP7_75t_R
  and5 AND5x1_ASAP7_75t_R  tie TIELOx1_ASAP7_75t_R
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first clock gate or scan clock mux above a clock net, through the tree's buffers and inverters
proc gate_above {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match AO22* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Buffers and inverters that a scan or enable net may pass through, hold buffers among them
proc repeater {inst} {
  expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

# The port or flop that drives a scan input, through repeaters
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The scan inputs and scan-out gates that a flop output reaches through repeaters, and its other loads
proc scan_sinks {net} {
  global scan_out_gate
  set sinks {}
  set others {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      lappend others [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || $master eq $scan_out_gate} {
        lappend sinks [$inst getName]
      } elseif {[repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend others [$inst getName]/$pin
      }
    }
  }
  list $sinks $others
}

# Whether a net hangs below the named input port, through repeaters
proc below_port {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![repeater [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# CELLS
# Standard-cell area counts every instance but the macros, taps, fillers and decaps; spares are included
set cell_area 0.0
set broken {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_c(\d\d)_r(\d\d)_([a-z0-9]+)$} $name -> column row kind] || $kind ni $kinds} {
    lappend broken "$name: name outside spare_cCC_rRR_KIND"
    continue
  }
  dict set groups c${column}_r$row $kind $inst
}

# Every listed instance must be a spare of the group and kind that the list gives
set used_groups {}
dict for {name entry} $used {
  lassign [dict get $entry label] group kind
  if {![regexp {^spare_c(\d\d)_r(\d\d)_([a-z0-9]+)$} $name -> column row own_kind]
      || ![dict exists $groups c${column}_r$row $own_kind]} {
    set inst [$block findInst $name]
    lappend broken "$name: listed as used, but [expr {$inst eq "NULL" ? "no such instance" : "not a spare"}]"
    continue
  }
  if {$group ne "c${column}_r$row" || $kind ne $own_kind} {
    lappend broken "$name: listed in group $group as $kind"
  }
  dict set used_groups c${column}_r$row 1
}

# RULES
set spare_area 0.0
set used_cells 0
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set list [open $::env(SPARE_LIST) w]
puts $list "instance\tgroup\tkind\tcell\tx_um\ty_um\torient\tclock_net\tscan_from\tscan_to\tstate\tnets"
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set missing {}
  foreach kind $kinds {
    if {![dict exists $cells $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    lappend broken "spare_$group: no [join $missing {, no }]"
  }
  set tie_net ""
  if {[dict exists $cells tie]} {
    set output [[dict get $cells tie] findITerm L]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set tie_net [[$output getNet] getName]
    }
  }

  dict for {kind inst} $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set is_used [dict exists $used $name]
    if {![regexp [dict get $masters $kind] [$master getName]]} {
      lappend broken "$name: [$master getName] is not a $kind spare"
    } elseif {$is_used && [$master getName] ne [dict get $plan_cells $kind]} {
      lappend broken "$name: used as [$master getName], not [dict get $plan_cells $kind]"
    }
    if {![$inst isFixed]} {
      lappend broken "$name: [$inst getPlacementStatus], not FIXED"
    }
    set box [$inst getBBox]
    set place [list [$master getName] [format %.3f [expr {[$box xMin] / double($dbu)}]] \
      [format %.3f [expr {[$box yMin] / double($dbu)}]] [$inst getOrient]]
    if {[dict size $start] && (![dict exists $start $name] || [dict get $start $name] ne $place)} {
      set before [expr {[dict exists $start $name] ? "was [join [dict get $start $name]]" : "not in the list before"}]
      lappend broken "$name: [join $place], $before"
    }
    if {$kind ne "flop" && !$is_used && ![$inst isDoNotTouch]} {
      lappend broken "$name: not dont_touch"
    }
    set clock ""
    set scan_from ""
    set scan_to ""
    set nets {}

    # Used spare, held to its list
    if {$is_used} {
      set signals {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          lappend signals [[$iterm getMTerm] getName]
        }
      }
      set wanted [expr {$kind eq "flop" ? {D QN} : $signals}]
      set listed [dict get $used $name pins]
      foreach pin $wanted {
        if {![dict exists $listed $pin]} {
          lappend broken "$name: $pin not in the used list"
        }
      }
      dict for {pin net} $listed {
        if {$pin ni $wanted} {
          set reason [expr {$pin in $signals ? "but it keeps its net" : "but the cell has no such pin"}]
          lappend broken "$name: $pin listed, $reason"
          continue
        }
        set actual [net_name [$inst findITerm $pin]]
        if {$actual ne $net} {
          lappend broken "$name: $pin on [expr {$actual eq "" ? "no net" : $actual}], listed on $net"
        }
        lappend nets $pin=$net
      }
    }

    # Free spare
    if {!$is_used} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $kind ne "flop" && ($tie_net eq "" || [net_name $iterm] ne $tie_net)} {
          lappend broken "$name: $pin not on the group's tie net"
        }
        if {[$iterm isOutputSignal] && $kind ni {flop tie} && $net ne "NULL"} {
          set loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            incr loads [$other isInputSignal]
          }
          if {$loads} {
            lappend broken "$name: $pin is not open ($loads loads)"
          }
        }
      }
      if {$kind eq "tie" && $tie_net eq ""} {
        lappend broken "$name: L is open"
      }

      # After a change, a free tie may still hold only its own group
      if {$used_mode && $kind eq "tie" && $tie_net ne ""} {
        foreach other [[[$inst findITerm L] getNet] getITerms] {
          if {[$other isInputSignal] && ![string match spare_${group}_* [[$other getInst] getName]]} {
            lappend broken "$name: L reaches [[$other getInst] getName]/[[$other getMTerm] getName] outside its group"
          }
        }
      }
    }

    # Flop
    # A used flop keeps its clock, scan enable and scan input; its D and QN are the change's
    if {$kind eq "flop" && [$master getName] eq "SDFHx1_ASAP7_75t_R"} {
      if {!$is_used && ($tie_net eq "" || [net_name [$inst findITerm D]] ne $tie_net)} {
        lappend broken "$name: D not on the group's tie net"
      }
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || ![below_port $net scan_en]} {
        lappend broken "$name: SE not on the scan_en tree"
      }
      set net [[$inst findITerm CLK] getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_cells} {
        lappend broken "$name: CLK not on a clock tree leaf"
      } elseif {[gate_above $net] ni [concat {*}$scan_groups]} {
        lappend broken "$name: CLK on a leaf behind [gate_above $net], not behind a root gate"
      } else {
        set clock [$net getName]
      }
      set scan_from [scan_source [[$inst findITerm SI] getNet]]
      if {$scan_from eq ""} {
        lappend broken "$name: SI not driven by a scan input or flop"
      }
      set sinks {}
      set others {}
      set net [[$inst findITerm QN] getNet]
      if {$net ne "NULL"} {
        lassign [scan_sinks $net] sinks others
      }
      if {!$is_used && ([llength $sinks] != 1 || [llength $others])} {
        lappend broken "$name: QN reaches [llength $sinks] scan inputs and [llength $others] other loads"
      }
      set scan_to [join $sinks ,]
    }

    incr used_cells $is_used
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set spare_area [expr {$spare_area + $area}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    puts $list [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s\t%s\t%s" $name $group $kind [$master getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $clock $scan_from \
      $scan_to [expr {$is_used ? "used" : "free"}] [join $nets " "]]
  }
}
close $list
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    lappend broken "$name: in the list before the change, gone"
  }
}

# REACH
# Group centres are the middle of the box around the group's cells. A group that a change drew on no longer counts.
set centres {}
foreach group [dict keys $groups] {
  if {[dict exists $used_groups $group]} continue
  set boxes [lmap inst [dict values [dict get $groups $group]] { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lappend centres [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}

# Rows already stop at the macro halos; macros with their halos and hard blockages are taken out again all the same
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend keepouts [list [expr {([$box xMin] - [lindex $margins 0]) / double($dbu)}] \
    [expr {([$box yMin] - [lindex $margins 1]) / double($dbu)}] \
    [expr {([$box xMax] + [lindex $margins 2]) / double($dbu)}] \
    [expr {([$box yMax] + [lindex $margins 3]) / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

set step 1.0                            ;# um between the sites that are measured
set sites 0
set total 0.0
set worst -1.0
set worst_site {}
if {[llength $centres]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {(ceil([$box yMin] / double($dbu) / $step - 0.5) + 0.5) * $step}]
    if {$y >= [$box yMax] / double($dbu)} continue
    set x_end [expr {[$box xMax] / double($dbu)}]
    for {set x [expr {(ceil([$box xMin] / double($dbu) / $step - 0.5) + 0.5) * $step}]} {$x < $x_end} \
        {set x [expr {$x + $step}]} {
      set free 1
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set nearest Inf
      foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      incr sites
      set total [expr {$total + $nearest}]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_site [list $x $y]
      }
    }
  }
}

# SUMMARY
set group_count [dict size $groups]
set spare_count [tcl::mathop::+ {*}[dict values $counts]]
set complete_count [expr {$group_count - [dict size $used_groups]}]
puts [format "spare cells, %-7s %6d" groups $group_count]
if {$used_mode} {
  puts [format "spare cells, %-7s %6d groups with %d used cells, %d groups complete" used [dict size $used_groups] \
    $used_cells $complete_count]
}
foreach kind $kinds {
  puts [format "spare cells, %-7s %6d cells %9.2f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "spare cells, %-7s %6d cells %9.2f um2, %.3f%% of %.0f um2 of standard cells (spares included; taps,\
  fillers and decaps excluded)" total $spare_count $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}] \
  $cell_area]
if {$sites} {
  puts [format "spare cells, %-7s %6.1f um worst at (%.1f, %.1f), %.1f um mean over %d sites on a %.1f um grid%s" \
    reach $worst {*}$worst_site [expr {$total / $sites}] $sites $step \
    [expr {$used_mode ? ", to the $complete_count complete groups" : ""}]]
} else {
  puts [format "spare cells, %-7s no site measured (%d groups, %d rows)" reach $group_count [llength [$block getRows]]]
}
foreach problem [lrange $broken 0 19] {
  puts "spare cells, broken  $problem"
}
if {[llength $broken] > 20} {
  puts "spare cells, broken  and [expr {[llength $broken] - 20}] more"
}

if {!$spare_count} {
  puts "spare cells: none in $::env(SPARE_DB): FAIL"
  exit 1
}
if {![string is double -strict $spare_reach]} {
  puts "spare cells: no spare_reach in flow/settings.tcl: FAIL"
  exit 1
}
# After a change the groups that it drew on no longer count, so the reach of the rest is a figure for the next
# change, and the limit holds for the layout as the spares were placed
set verdict [expr {![llength $broken] && $sites && ($used_mode || $worst <= $spare_reach) ? "PASS" : "FAIL"}]
if {$used_mode} {
  puts [format "spare cells: %d groups (%d used, %d complete), %d cells (%d used), %d broken rules, reach %.1f um over\
    complete groups (limit %.1f before a change): %s" $group_count [dict size $used_groups] $complete_count $spare_count \
    $used_cells [llength $broken] $worst $spare_reach $verdict]
} else {
  puts [format "spare cells: %d groups, %d cells, %d broken rules, reach %.1f um (at most %.1f): %s" $group_count \
    $spare_count [llength $broken] $worst $spare_reach $verdict]
}
if {$verdict ne "PASS"} {
  exit 1
}
