# Each clock port's scan mux, its select inverter and the clock gates right behind it are fixed beside the
# port's pin, so that every tree starts at its pin and the core_clk root gates sit at the middle of the south edge.

proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc loads_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# Boxes of the placed cells, row by row, so that new cells go to free sites
proc occupied_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc place_near {inst x y} {
  upvar #0 root_boxes boxes
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [expr {abs([lindex [$row getOrigin] 1] - $y)}] $row
  }]]
  foreach entry [lrange $rows 0 40] {
    set row [lindex $entry 1]
    lassign [$row getOrigin] row_x row_y
    set step [$row getSpacing]
    set top [expr {$row_y + [[$row getSite] getHeight]}]
    set last [expr {$row_x + ([$row getSiteCount] - 1) * $step - $width}]
    set start [expr {$row_x + round(($x - $row_x) / double($step)) * $step}]
    for {set k 0} {$k < 400} {incr k} {
      set candidate [expr {$start + (($k % 2) ? -1 : 1) * (($k + 1) / 2) * $step}]
      if {$candidate < $row_x || $candidate > $last} continue
      set free 1
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$lx < $candidate + $width && $candidate < $ux && $ly < $top && $row_y < $uy} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        lappend boxes [list $candidate $row_y [expr {$candidate + $width}] $top]
        return
      }
    }
  }
  error "no free site near [$inst getName]"
}

set root_boxes [occupied_boxes]
set block [ord::get_db_block]
foreach port {core_clk adca_clk adcb_clk link_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]

  set muxes [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $muxes] != 1} {
    error "$port should drive one scan clock mux, it drives [llength $muxes] cells"
  }
  set mux [lindex $muxes 0]
  set roots [list $mux]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni [list $port scan_clk scan_mode]} {
      lappend roots [driver_of $iterm]
    }
  }
  foreach load [loads_of $mux] {
    if {[string match ICG* [[$load getMaster] getName]]} {
      lappend roots $load
    }
  }
  foreach inst $roots {
    place_near $inst $x $y
  }
  puts "clock root of $port: [join [lmap inst $roots { $inst getName }] {, }]"
}
