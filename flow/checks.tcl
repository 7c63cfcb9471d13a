# CONSTRAINTS THAT MATCH NOTHING
proc read_checked_sdc {file {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $file
  } else {
    read_sdc -mode $mode $file
  }
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $log]
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints in $file match nothing:\n[join $unmatched \n]"
  }
}

# UNCONSTRAINED ENDPOINTS
# The port that drives a net, through buffers and inverters
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [port_behind $input]
      }
    }
  }
  return ""
}

# The scan input of each chain's first flop is timed in shift mode only, since the functional constraints
# merely bound scan_in. Every other endpoint must be timed in functional mode.
proc check_constrained {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp {Warning: There (is|are) } $log]} {
    error "the constraints leave registers unclocked or paths unconstrained:\n$log"
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set chain_heads 0
  set untimed {}
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set pin [get_pins -quiet $name]
    if {[string match */SI $name] && [llength $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] ne "NULL" && [string match scan_in* [port_behind [$iterm getNet]]]} {
        incr chain_heads
        continue
      }
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    error "[llength $untimed] endpoints are unconstrained:\n[join [lrange $untimed 0 19] \n]"
  }
  puts "check: every endpoint and register clock pin is constrained ($chain_heads chain heads are timed in shift mode)"
}

# MACROS
# A macro must be fixed inside the core, on the manufacturing grid, clear of other macros and of every row.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid at $x $y"
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
        lappend faults "$name overlaps row [$row getName]"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {![llength $macros]} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check: [llength $macros] macros are fixed, inside the core and clear of each other and of the rows"
}

# SUPPLIES
# Every supply pin of every instance must be on its net, and each net must form one grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconnected supply pins, such as:\n[join [lrange $faults 0 9] \n]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "check: every supply pin is on its net, and each supply net is one grid"
}
