# Spare cell groups, one in each cell of a grid over the core, for later changes in metal alone. Gates and ties
# are fixed and kept out of every repair. The flop is fixed but left free, so that the tree builder can hang it on
# a leaf, and it joins the scan chains like any other flop.

# Free sites for a row of cells as wide as the group, in the grid cell, nearest its centre
proc spare_site {boxes width x y lx ly ux uy} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set step [$row getSpacing]
    set top [expr {$row_y + [[$row getSite] getHeight]}]
    if {$row_y < $ly || $top > $uy} continue
    set first [expr {max($row_x, $row_x + int(ceil(($lx - $row_x) / double($step))) * $step)}]
    set last [expr {min($row_x + [$row getSiteCount] * $step, $ux) - $width}]
    set start [expr {$row_x + round(($x - $width / 2 - $row_x) / double($step)) * $step}]
    set start [expr {min(max($start, $first), $last)}]
    for {set k 0} {$k < 800} {incr k} {
      set candidate [expr {$start + (($k % 2) ? -1 : 1) * (($k + 1) / 2) * $step}]
      if {$candidate < $first || $candidate > $last} continue
      set distance [expr {abs($candidate + $width / 2 - $x) + abs(($row_y + $top) / 2 - $y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      set free 1
      foreach box $boxes {
        lassign $box bx by tx ty
        if {$bx < $candidate + $width && $candidate < $tx && $by < $top && $row_y < $ty} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $candidate $row_y [$row getOrient]]
        set best_distance $distance
        break
      }
    }
  }
  return $best
}

# One group in a row from its first site; returns the box that it takes
proc make_spare_group {prefix site group} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {[$block findInst ${prefix}_flop] ne "NULL"} {
    error "a spare group $prefix exists already"
  }
  lassign $site x y orient
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  foreach {kind master} $group {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    dict set cells $kind $inst
  }

  # Every input low, outputs open. The flop takes scan_en on SE; its clock and chain come after placement.
  dict for {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          $iterm connect $low
        }
        continue
      }
      if {$kind eq "flop" && $pin ne "D"} {
        if {$pin eq "SE"} {
          $iterm connect $scan_enable
        }
        continue
      }
      $iterm connect $low
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  list [lindex $site 0] $y $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
}

# GROUPS
proc place_spare_groups {group pitch} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Placed cells and macros with their halos are taken, and so are the channels between macro pairs for the grid
  set boxes [occupied_boxes]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $dbu)}]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set channels [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  set width 0
  foreach {kind master} $group {
    incr width [[$db findMaster $master] getWidth]
  }
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / ($pitch * $dbu)))}]
  set rows [expr {int(ceil([$core dy] / ($pitch * $dbu)))}]
  set step_x [expr {[$core dx] / double($columns)}]
  set step_y [expr {[$core dy] / double($rows)}]

  set centres {}
  set skipped 0
  for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
      set lx [expr {[$core xMin] + round($c * $step_x)}]
      set ly [expr {[$core yMin] + round($r * $step_y)}]
      set ux [expr {[$core xMin] + round(($c + 1) * $step_x)}]
      set uy [expr {[$core yMin] + round(($r + 1) * $step_y)}]
      set site [spare_site [concat $boxes $channels] $width [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] \
        $lx $ly $ux $uy]
      if {$site eq ""} {
        incr skipped
        continue
      }
      set taken [make_spare_group [format "spare_c%02d_r%02d" $c $r] $site $group]
      lappend boxes $taken
      lappend centres [list [expr {([lindex $taken 0] + [lindex $taken 2]) / 2}] [expr {([lindex $taken 1] + [lindex $taken 3]) / 2}]]
    }
  }
  set grid [llength $centres]

  # CHANNELS
  # The channels hold the buffers at the macro pins, and run up to 43 um from their mouths to the core's edge.
  # While some point of a channel lies farther than the pitch from every group, a group goes to the farthest one,
  # so that a change at the pins has spares within reach too.
  # Their groups are named as columns of their own after the grid's, one a channel.
  set um $dbu
  set column [expr {$columns - 1}]
  foreach channel $channels {
    incr column
    lassign $channel lx ly ux uy
    for {set added 0} {$added < 4} {incr added} {
      set far 0
      for {set y $ly} {$y <= $uy} {incr y $um} {
        for {set x $lx} {$x <= $ux} {incr x $um} {
          set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
            expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
          }]]
          if {$nearest > $far} {
            set far $nearest
            set at [list $x $y]
          }
        }
      }
      if {$far <= $pitch * $dbu} break
      lassign $at x y
      set site [spare_site $boxes $width [expr {($lx + $ux) / 2}] $y $lx $ly $ux $uy]
      if {$site eq ""} {
        error "no room for a spare group in the channel at [expr {$x / $dbu}] um"
      }
      set taken [make_spare_group [format "spare_c%02d_r%02d" $column $added] $site $group]
      lappend boxes $taken
      lappend centres [list [expr {([lindex $taken 0] + [lindex $taken 2]) / 2}] \
        [expr {([lindex $taken 1] + [lindex $taken 3]) / 2}]]
    }
  }
  puts [format "spares: %d groups on a %d x %d grid of %.1f x %.1f um, %d grid cells without room, %d groups in channels" \
    $grid $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $skipped [expr {[llength $centres] - $grid}]]
}

# SPARE FLOP CLOCKS
# Each spare flop takes the clock net of the nearest placed functional scan flop that hangs on a root gate or scan
# clock mux, so that the tree builder puts it on the leaf nearest to it. The flops behind the gates of memories and
# register groups are passed over, since a spare there would take an edge only when that group loads.
proc connect_spare_clocks {} {
  set block [ord::get_db_block]
  set roots [concat {*}$::scan_groups]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver ni $roots} continue
    lappend flops [list {*}[center $inst] $net]
  }
  if {![llength $flops]} {
    error "no scan flop hangs on a root gate or scan clock mux"
  }
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    lassign [center $inst] x y
    set nearest ""
    set best 0
    foreach entry $flops {
      lassign $entry fx fy net
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    [$inst findITerm CLK] connect $nearest
    incr connected
  }
  puts "spares: $connected spare flops on the clock nets of their nearest flops"
}
