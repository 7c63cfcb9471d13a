# SRAM CLOCK PINS
# Each macro's clock pins come off their nets before the tree is built, and are remembered with the port registers
# of the wrapper that share the net. Returns {pins registers} for each macro and clock net.
# The cell that drives a net, through buffers and inverters
proc first_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock pins of the registers that launch into the macro's inputs of one clock pin
proc launching_registers {macro clock_pin} {
  global sram_clock_inputs
  set patterns [dict get $sram_clock_inputs $clock_pin]
  set found {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set driver [first_driver [$iterm getNet]]
    if {$driver eq "" || ![[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && $clock ni $found} {
      lappend found $clock
    }
  }
  return $found
}

# SRAM CLOCK PINS
# Each macro clock pin comes off the tree until it is built, since the tree builder would balance it with the
# registers: the pin itself, or the clock input of the gate that drives it. Each entry holds the macro pin, its gate
# or nothing, the clock pins on the net that it came off (which tell the tree nets that carry its clock), and those
# of the registers that launch into it.
proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [sta::sta_to_db_pin $pin]
      set gate [first_driver [$iterm getNet]]
      # Only a gate of the macro's own wrapper; a root gate drives the ungated macros before the tree is built
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && [string first $wrapper [$gate getName]] == 0} {
        set detached [$gate findITerm CLK]
      } else {
        set gate ""
        set detached $iterm
      }
      set taps {}
      foreach other [[$detached getNet] getITerms] {
        set owner [$other getInst]
        if {$other eq $detached || [$other getIoType] ne "INPUT" || [string first $wrapper [$owner getName]] != 0} continue
        if {[[$owner getMaster] isBlock] || ![[$owner getMaster] isSequential]} continue
        lappend taps $other
      }
      if {![llength $taps]} {
        error "the clock of [$inst getName]/[[$iterm getMTerm] getName] reaches no other cell of its wrapper"
      }
      set launchers [launching_registers $inst [[$iterm getMTerm] getName]]
      if {![llength $launchers]} {
        error "no register launches into [$inst getName] on [[$iterm getMTerm] getName]"
      }
      lappend found [list $iterm $gate $detached $taps $launchers]
    }
  }
  foreach entry $found {
    set detached [lindex $entry 2]
    if {[$detached getNet] ne "NULL"} {
      $detached disconnect
    }
  }
  return $found
}

# Nets of the tree above a register's clock pin that carry the same edge, nearest first, up to the first cell
# that is no buffer or inverter
proc tree_nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend nets $net
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "[$net getName] has no driver"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# A strong buffer at the macro's clock pin, or its clock gate placed there and sized, is fed by a buffer at the driver of a
# tree net that carries the same clock, so that the long wire hangs on the feed buffer and the tree sees only a short
# stub. The net, among the nets above the taps driven within reach, and the cell sizes are chosen so that the edge
# reaches the pin closest to the given time ahead of the mean of its launching registers, and no earlier where a
# choice allows, since the domain's skew counts the read clock pins too. Returns the cells added or moved.
proc attach_macro_clock {entry advance feed_cells pin_cells gate_cells reach} {
  lassign $entry macro_pin gate detached taps launchers
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set macro [$macro_pin getInst]
  set pin_name [[$macro_pin getMTerm] getName]
  lassign [$macro_pin getAvgXY] ok px py
  set target [expr {[mean [lmap register $launchers { late_arrival $register }]] - $advance}]

  # Tree nets early enough to leave time for the two cells. A short branch behind a clock gate may have none, and
  # then its earliest net feeds the pin cell alone.
  set candidates {}
  set earliest ""
  set earliest_arrival inf
  foreach tap $taps {
    foreach net [tree_nets_above $tap] {
      if {$net in $candidates} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        lassign [[$other getInst] getLocation] x y
        if {(abs($x - $px) + abs($y - $py)) / double($dbu) > $reach} continue
        set arrival [late_arrival $other]
        if {$arrival < $target - 20} {
          lappend candidates $net
        }
        if {$arrival < $earliest_arrival} {
          set earliest $net
          set earliest_arrival $arrival
        }
      }
    }
  }
  if {$earliest eq ""} {
    error "no tree net above the taps of [$macro getName]/$pin_name is driven within $reach um"
  }
  if {![llength $candidates]} {
    set feed_cells {}
    set candidates [list $earliest]
  }

  set location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  $detached connect [lindex $candidates 0]
  if {$gate ne ""} {
    $gate setLocation {*}[lmap value $location { expr {round($value * $dbu)} }]
    $gate setPlacementStatus PLACED
    set pin_cell_inst $gate
    set pin_cells $gate_cells
  } else {
    set name [get_full_name [insert_buffer -buffer_cell [lindex $pin_cells 0] -location $location \
      -load_pins [list [$macro getName]/$pin_name] -buffer_name sram_clock -net_name sram_clock]]
    set pin_cell_inst [$block findInst $name]
  }
  set first $macro_pin
  set pin_input [expr {$gate ne "" ? $detached : [$pin_cell_inst findITerm A]}]
  set feed_buffer $pin_cell_inst
  if {[llength $feed_cells]} {
    set load [get_full_name [sta::db_to_sta_pin $pin_input]]
    set name [get_full_name [insert_buffer -buffer_cell [lindex $feed_cells 0] -location $location \
      -load_pins [list $load] -buffer_name sram_clock -net_name sram_clock]]
    set feed_buffer [$block findInst $name]
  }
  set input [expr {$feed_buffer eq $pin_cell_inst ? $pin_input : [$feed_buffer findITerm A]}]

  set best {}
  set best_gap inf
  foreach pin_cell $pin_cells {
    $pin_cell_inst swapMaster [[ord::get_db] findMaster $pin_cell]
    foreach feed_cell [expr {[llength $feed_cells] ? $feed_cells : $pin_cell}] {
      if {$feed_buffer ne $pin_cell_inst} {
        $feed_buffer swapMaster [[ord::get_db] findMaster $feed_cell]
      }
      foreach net $candidates {
        $input disconnect
        $input connect $net
        if {$feed_buffer ne $pin_cell_inst} {
          $feed_buffer setLocation {*}[driver_location $net]
        }
        estimate_parasitics -placement
        set early [expr {$target - [late_arrival $first]}]
        set gap [expr {$early > 0 ? 1000 + $early : -$early}]
        if {$gap < $best_gap} {
          set best [list $pin_cell $feed_cell $net]
          set best_gap $gap
        }
      }
    }
  }

  lassign $best pin_cell feed_cell net
  $pin_cell_inst swapMaster [[ord::get_db] findMaster $pin_cell]
  if {$feed_buffer ne $pin_cell_inst} {
    $feed_buffer swapMaster [[ord::get_db] findMaster $feed_cell]
  }
  $input disconnect
  $input connect $net
  if {$feed_buffer ne $pin_cell_inst} {
    $feed_buffer setLocation {*}[driver_location $net]
  }
  estimate_parasitics -placement
  set cells [lsort -unique [list [$feed_buffer getName] [$pin_cell_inst getName]]]
  puts [format "clock: %s/%s by %s from %s, %.1f ps ahead of its %d launching registers" [$macro getName] $pin_name \
    [join [lsort -unique [list $feed_cell $pin_cell]] " and "] [$net getName] \
    [expr {$target + $advance - [late_arrival $first]}] [llength $launchers]]
  return $cells
}

# SCAN CLOCK
# Buffers and inverters that repair put on scan_clk come out, so that the port drives the four scan clock muxes
proc strip_scan_clock {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_clk] getNet]
  set pending [list $port_net]
  set cells {}
  set muxes {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match AO22* $master]} {
        lappend muxes $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        error "scan_clk reaches [$inst getName] ($master), which is no scan clock mux"
      }
    }
  }
  if {[llength $muxes] != 4} {
    error "scan_clk reaches [llength $muxes] scan clock muxes, not four"
  }
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[$net getName] ne [$port_net getName]} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $muxes {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $port_net
  }
  puts "clock: scan_clk drives the four scan clock muxes directly, [llength $cells] repair cells removed"
  return $muxes
}

# Late arrivals of a clock at pins in one scene, as the timer reports them
proc scene_arrivals {pins scene clock} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend found $late
    }
  }
  if {![llength $found]} {
    error "$clock reaches none of the [llength $pins] pins in $scene"
  }
  return $found
}

proc center_um {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A chain of buffers from the scan_clk pin to one scan clock mux, the first at the pin and the others at most the
# given distance apart, so that the leg's slew stays that of a tree; returns the cells
proc build_scan_leg {iterm cell spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pin_box [[$block findBTerm scan_clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set py [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, 2.0)}]
  set mux [$iterm getInst]
  lassign [center_um $mux] mx my
  set count [expr {max(1, int(ceil((abs($px - $mx) + abs($py - $my)) / $spacing)))}]
  set load "[$mux getName]/[[$iterm getMTerm] getName]"
  set cells {}
  for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set share [expr {double($k) / $count}]
    set location [list [expr {$px + ($mx - $px) * $share}] [expr {$py + ($my - $py) * $share}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
      -buffer_name scan_leg -net_name scan_leg]
    set name [get_full_name $buffer]
    lappend cells $name
    set load $name/A
  }
  return $cells
}

# One more buffer right at the mux, which delays that tree by one stage
proc pad_scan_leg {iterm cell} {
  set mux [$iterm getInst]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [list "[$mux getName]/[[$iterm getMTerm] getName]"] \
    -location [center_um $mux] -buffer_name scan_pad -net_name scan_pad]
  get_full_name $buffer
}

# Takes a pad out again, its load back on the net that fed it
proc remove_pad {name} {
  set pad [[ord::get_db_block] findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# ROOT BRANCHES
# Register clock pins below a root gate, through the buffers and inverters of its tree, every step-th one
proc branch_clock_pins {gate step} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  set sample {}
  for {set k 0} {$k < [llength $pins]} {incr k $step} {
    lappend sample [lindex $pins $k]
  }
  return $sample
}

# One buffer between a root gate and its tree, which delays the whole branch by one stage
proc pad_root_branch {gate cell} {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [center_um $gate] \
    -buffer_name root_pad -net_name root_pad]
  get_full_name $buffer
}
