set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source $root/flow/checks.tcl
source $root/flow/session.tcl
set_thread_count $::env(THREADS)

# PAIRS
# The launching and capturing flop of every one-branch hold buffer in the list, with the mode that needed it
proc read_pairs {file} {
  set channel [open $file]
  set header [split [gets $channel] \t]
  foreach column {buffer cause mode start end} {
    set at($column) [lsearch -exact $header $column]
    if {$at($column) < 0} {
      error "$file has no column $column"
    }
  }
  set pairs {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields $at(cause)] ne "one branch"} continue
    lappend pairs [list [lindex $fields $at(buffer)] [lindex $fields $at(mode)] \
      [file dirname [lindex $fields $at(start)]] [file dirname [lindex $fields $at(end)]]]
  }
  close $channel
  return $pairs
}

foreach variable {PAIRS_DB PAIRS_HOLD_LIST} {
  if {![file exists $::env($variable)]} {
    puts "one-branch pairs: no file at $::env($variable): FAIL"
    exit 1
  }
}
set pairs [read_pairs $::env(PAIRS_HOLD_LIST)]
if {![llength $pairs]} {
  puts "one-branch pairs: no one-branch buffer in $::env(PAIRS_HOLD_LIST): FAIL"
  exit 1
}

# DESIGN
# Both modes at SS and FF with propagated clocks, as the stages after the tree open them. The hand-off's
# parasitics are read where given, otherwise the database is extracted as the ECO extracted it.
open_layout $::env(PAIRS_DB)
if {[info exists ::env(PAIRS_SPEF)] && $::env(PAIRS_SPEF) ne ""} {
  read_spef $::env(PAIRS_SPEF)
} else {
  extract_for_timing $platform_dir/rcx_patterns.rules
}
set block [ord::get_db_block]

# NETLIST
# The database keeps the brackets of bus names escaped, and the lists name them plain
proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The cells between a pin and the register or port that drives it, through cells of one input. A cell of more
# inputs ends the walk, and the pin is then reached through logic.
proc walk_back {iterm} {
  if {$iterm eq "NULL"} {
    return {none {}}
  }
  set net [$iterm getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "open"}] $cells]
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    set inputs [llength [lmap term [$cell getITerms] { if {![$term isInputSignal]} continue; set term }]]
    if {$input eq "NULL" || $inputs != 1 || [[$cell getMaster] isSequential]} {
      return [list [plain [$cell getName]] $cells]
    }
    lappend cells [plain [$cell getName]]
    set net [$input getNet]
  }
  list open $cells
}

proc hold_cells {cells} {
  lsearch -all -inline -glob $cells hold*
}

# Leaf net at a register's clock pin, and its root branch: the first clock gate or scan clock mux above it
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [plain [$net getName]]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $leaf [$net getName]]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || [string match AO22* $master]} {
      return [list $leaf [plain [$cell getName]]]
    }
    set net [[$cell findITerm A] getNet]
  }
  list $leaf unknown
}

# HOLD CHECK OF A PAIR
# The check takes the launch early and the capture late, and the skew that it sees is their difference less the
# reconvergence credit. The launch's late arrival is kept too, for the tree's own skew, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in $scene"
  }
  list $early $late
}

proc pair_timing {launch capture scene} {
  set ends [find_timing_paths -from [get_pins $launch/CLK] -to [get_pins $capture/D] -path_delay min -scenes $scene]
  if {![llength $ends]} {
    return {- - - - - -}
  }
  set end [lindex $ends 0]
  set ps 1e12
  lassign [clock_arrival $launch/CLK $scene] launch_early launch_late
  set capture_late [expr {[$end target_clk_arrival] * $ps}]
  set credit [expr {-[$end check_crpr] * $ps}]
  set skew [expr {$capture_late - $launch_early - $credit}]
  lmap value [list $launch_early $launch_late $capture_late $credit $skew [get_property $end slack]] {
    format %.2f $value
  }
}

proc center_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# PAIRS
set out [open $::env(PAIRS_OUT) w]
puts $out [join {buffer mode launch capture launch_cell capture_cell launch_leaf capture_leaf launch_branch
  capture_branch distance_um path_from path_cells path_hold scan_from scan_hold launch_ff launch_late_ff capture_ff
  crpr_ff skew_ff slack_ff launch_ss launch_late_ss capture_ss crpr_ss skew_ss slack_ss} \t]
set missing 0
set unmatched 0
foreach pair $pairs {
  lassign $pair buffer mode launch capture
  set launch_inst [$block findInst $launch]
  set capture_inst [$block findInst $capture]
  if {$launch_inst eq "NULL" || $capture_inst eq "NULL"} {
    puts $out [join [concat [list $buffer $mode $launch $capture] [lrepeat 24 -]] \t]
    incr missing
    continue
  }
  lassign [clock_of $launch_inst] launch_leaf launch_branch
  lassign [clock_of $capture_inst] capture_leaf capture_branch
  lassign [center_um $launch_inst] launch_x launch_y
  lassign [center_um $capture_inst] capture_x capture_y
  set distance [format %.2f [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]]
  lassign [walk_back [$capture_inst findITerm D]] path_from path_cells
  lassign [walk_back [$capture_inst findITerm SI]] scan_from scan_cells
  set_mode $mode
  set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
  set timing [concat [pair_timing $launch $capture ${prefix}ff] [pair_timing $launch $capture ${prefix}ss]]
  if {[lindex $timing 0] eq "-"} {
    incr unmatched
  }
  set path_hold [hold_cells $path_cells]
  set other [lmap cell $path_cells { if {[string match hold* $cell]} continue; set cell }]
  set scan_hold [hold_cells $scan_cells]
  puts $out [join [concat [list $buffer $mode $launch $capture [[$launch_inst getMaster] getName] \
    [[$capture_inst getMaster] getName] $launch_leaf $capture_leaf $launch_branch $capture_branch $distance \
    $path_from [expr {[llength $other] ? [join $other ,] : "-"}] \
    [expr {[llength $path_hold] ? [join $path_hold ,] : "-"}] \
    $scan_from [expr {[llength $scan_hold] ? [join $scan_hold ,] : "-"}]] $timing] \t]
}
close $out

# SCAN FLOPS BY THRESHOLD
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH.*_ASAP7_75t_(\w+)$} $master -> vt]} {
    dict incr flops $vt
  }
}
set counts [lmap vt [lsort [dict keys $flops]] { string cat $vt " " [dict get $flops $vt] }]
puts "one-branch pairs: scan flops by threshold, [join $counts {, }]"

# DELAY LINES
# Every link of the FFT's delay lines, buffered or not: whether its two flops share a leaf, and the skew that the
# functional hold check sees at FF
set links 0
set split 0
set skews {}
set_mode func
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^(u_fft\..*_delay\.g_chain\.stages)\[(\d+)\]\[(\d+)\](.*)$} $name -> line stage bit tail]} continue
  if {$stage == 0} continue
  set previous [$block findInst "$line\[[expr {$stage - 1}]\]\[$bit\]$tail"]
  if {$previous eq "NULL"} continue
  incr links
  if {[lindex [clock_of $inst] 0] ne [lindex [clock_of $previous] 0]} {
    incr split
  }
  set skew [lindex [pair_timing [plain [$previous getName]] $name ff] 4]
  if {$skew ne "-"} {
    lappend skews $skew
  }
}
set skews [lsort -real $skews]
set over [llength [lmap skew $skews { if {$skew <= 5.0} continue; set skew }]]
puts [format "one-branch pairs: FFT delay lines, %d links, %d between flops on two leaves, hold skew at FF over 5 ps\
  on %d, median %.2f ps, worst %.2f ps" $links $split $over [lindex $skews [expr {[llength $skews] / 2}]] \
  [lindex $skews end]]

# A pair that the database lacks is listed without figures, so that a later release can be read against the list
puts "one-branch pairs: [llength $pairs] pairs, $missing not in the database, $unmatched without a hold path"
set verdict [expr {$unmatched == 0 && $missing < [llength $pairs] ? "PASS" : "FAIL"}]
puts "one-branch pairs: [llength $pairs] listed from [file tail $::env(PAIRS_DB)]: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
