# The kit's scan flop SDFHx* has only QN, like the DFFHQNx* that synthesis maps to, so each keeps its polarity.
# Flops with an asynchronous reset (DFFASRHQNx1) have no scan twin and stay out of the chains.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# SWAP
# Each flop is made again under its own name as its scan twin, with scan_en on SE. SI stays open until stitching.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr kept
      }
      continue
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { net_of $inst $pin }]
    $inst rename "$name.unscanned"
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {D CLK QN} net $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept other sequential cells left as they are"
}

# CLOCK TREES
# A flop belongs to the tree of the scan clock mux that its clock comes from, through clock gates, buffers and inverters
proc clock_root {net} {
  upvar #0 scan_root_of_net known
  set name [$net getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driving cell"
  }
  set master [[$driver getMaster] getName]
  switch -glob $master {
    AO22* { set root [$driver getName] }
    ICG* { set root [clock_root [net_of $driver CLK]] }
    BUF* - INV* - CKINV* { set root [clock_root [net_of $driver A]] }
    default { error "clock net $name is driven by $master, which is no clock cell" }
  }
  set known($name) $root
}

# Chains for each tree: one each, then one more at a time to the tree with the longest chains
proc share_chains {sizes total} {
  set chains [dict map {tree size} $sizes { expr 1 }]
  if {[dict size $sizes] > $total} {
    error "[dict size $sizes] clock trees hold scan flops, more than $total chains"
  }
  for {set n [dict size $sizes]} {$n < $total} {incr n} {
    set longest ""
    set length 0
    dict for {tree size} $sizes {
      set each [expr {double($size) / [dict get $chains $tree]}]
      if {$each > $length} {
        set longest $tree
        set length $each
      }
    }
    dict incr chains $longest
  }
  return $chains
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes a cell that now drives nothing, and so on backwards, as for the ties that held a scan output low
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# ROOT BRANCHES
# A flop's root branch is the first root gate above it, or its scan clock mux where no gate serves it. Gates below a
# root gate, at the memories and register groups, belong to their root's branch.
proc clock_branch {net} {
  upvar #0 scan_branch_of_net known
  set name [$net getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driving cell"
  }
  set master [[$driver getMaster] getName]
  switch -glob $master {
    AO22* { set branch [$driver getName] }
    ICG* {
      if {[$driver getName] in [concat {*}$::scan_groups]} {
        set branch [$driver getName]
      } else {
        set branch [clock_branch [net_of $driver CLK]]
      }
    }
    BUF* - INV* - CKINV* - HB* { set branch [clock_branch [net_of $driver A]] }
    default { error "clock net $name is driven by $master, which is no clock cell" }
  }
  set known($name) $branch
}

# Scan flops by group of root branches, each group a dict of branch and flops
proc scan_flops_by_group {groups} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    set branch [clock_branch $net]
    set group -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
      if {$branch in [lindex $groups $g]} {
        set group $g
      }
    }
    if {$group < 0} {
      error "scan flop [$inst getName] hangs on $branch, which no scan group names"
    }
    dict lappend found $group $branch $inst
  }
  set result {}
  for {set g 0} {$g < [llength $groups]} {incr g} {
    set branches [dict create]
    foreach {branch inst} [expr {[dict exists $found $g] ? [dict get $found $g] : {}}] {
      dict lappend branches $branch $inst
    }
    lappend result $branches
  }
  return $result
}

# CHAIN ORDER
# A unit is {x y flops}: one flop before the tree is built, the flops of one leaf net after it
proc units_of {flops by_leaf} {
  if {!$by_leaf} {
    return [lmap flop $flops { list {*}[center $flop] [list $flop] }]
  }
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set units {}
  dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach flop $members {
      lassign [center $flop] x y
      incr sx $x
      incr sy $y
    }
    lappend units [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }
  return $units
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# The flops of each unit in turn, each unit's own flops walked nearest first from where the last one ended
proc walk_units {units start} {
  set chain {}
  set at $start
  foreach unit $units {
    set left [lmap flop [lindex $unit 2] { list {*}[center $flop] $flop }]
    while {[llength $left]} {
      set best 0
      set distance -1
      for {set k 0} {$k < [llength $left]} {incr k} {
        lassign [lindex $left $k] x y
        set d [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$distance < 0 || $d < $distance} {
          set best $k
          set distance $d
        }
      }
      lassign [lindex $left $best] x y flop
      lappend chain $flop
      set at [list $x $y]
      set left [lreplace $left $best $best]
    }
  }
  return $chain
}

# Units in the order of a walk from a point, each next unit the nearest to the last
proc nearest_order {units start} {
  set ordered {}
  set at $start
  while {[llength $units]} {
    set best 0
    set distance -1
    for {set k 0} {$k < [llength $units]} {incr k} {
      lassign [lindex $units $k] x y
      set d [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
      if {$distance < 0 || $d < $distance} {
        set best $k
        set distance $d
      }
    }
    lappend ordered [lindex $units $best]
    set at [lrange [lindex $units $best] 0 1]
    set units [lreplace $units $best $best]
  }
  return $ordered
}

# Cuts units sorted by x into stripes of the given flop counts. A unit across a cut is split there.
proc cut_stripes {units counts} {
  set stripes {}
  set stripe {}
  set index 0
  set room [lindex $counts 0]
  foreach unit [lsort -integer -index 0 $units] {
    lassign $unit x y flops
    set flops [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [center $flop] 0] $flop }]] {
      lindex $entry 1
    }]
    while {[llength $flops]} {
      if {$room <= 0 && $index < [llength $counts] - 1} {
        lappend stripes $stripe
        set stripe {}
        incr index
        set room [lindex $counts $index]
      }
      set take [expr {$index == [llength $counts] - 1 ? [llength $flops] : min($room, [llength $flops])}]
      lappend stripe [list $x $y [lrange $flops 0 $take-1]]
      set flops [lrange $flops $take end]
      incr room -$take
    }
  }
  lappend stripes $stripe
  while {[llength $stripes] < [llength $counts]} {
    lappend stripes {}
  }
  return $stripes
}

# Orders one group into chains. The main branch is cut into vertical stripes, one a chain, and each chain climbs
# the west half of its stripe and comes down the east half, so that both its ends lie near the scan pins on the
# south edge. The other branch of the group joins the chain whose stripe lies over it: ahead of the main branch
# when the other branch is clocked later, after it when earlier, so that the one hop between them is captured by the
# branch whose clock comes first.
proc order_group {main_units minor_units count minor_first} {
  set minor [flop_count $minor_units]
  set total [expr {[flop_count $main_units] + $minor}]
  set each [expr {double($total) / $count}]
  set counts {}
  for {set c 0} {$c < $count} {incr c} {
    lappend counts [expr {round(($c + 1) * $each) - round($c * $each)}]
  }
  set host -1
  if {$minor} {
    set mx 0
    foreach unit $minor_units {
      incr mx [expr {[lindex $unit 0] * [llength [lindex $unit 2]]}]
    }
    set mx [expr {$mx / $minor}]
    set stripes [cut_stripes $main_units $counts]
    for {set c 0} {$c < $count} {incr c} {
      set xs [lmap unit [lindex $stripes $c] { lindex $unit 0 }]
      if {$c == $count - 1 || ([llength $xs] && $mx <= [tcl::mathfunc::max {*}$xs])} {
        set host $c
        break
      }
    }
    lset counts $host [expr {[lindex $counts $host] - $minor}]
    if {[lindex $counts $host] < 0} {
      error "a branch of $minor flops does not fit in one chain of [expr {round($each)}]"
    }
  }

  set chains {}
  set c 0
  foreach stripe [cut_stripes $main_units $counts] {
    set chain [walk_stripe $stripe]
    if {$c == $host} {
      if {$minor_first} {
        set head [center [lindex $chain 0]]
        set joined [lreverse [nearest_order $minor_units $head]]
        set start [lrange [lindex $joined 0] 0 1]
        set chain [concat [walk_units $joined $start] $chain]
      } else {
        set tail [center [lindex $chain end]]
        set chain [concat $chain [walk_units [nearest_order $minor_units $tail] $tail]]
      }
    }
    lappend chains $chain
    incr c
  }
  return $chains
}

# A stripe is climbed on its west half and come down on its east half, from the south edge
proc walk_stripe {stripe} {
  set stripe [lsort -integer -index 0 $stripe]
  set half [expr {[flop_count $stripe] / 2}]
  set west {}
  set east {}
  set seen 0
  foreach unit $stripe {
    if {$seen < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr seen [llength [lindex $unit 2]]
  }
  set units [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
  set first [lindex $units 0]
  walk_units $units [list [lindex $first 0] 0]
}

# Orders a group of more than two branches into chains. The branches follow each other in one sequence, largest
# first, which is cut into chains of equal length, so a chain changes branch only where one branch ends and the next
# begins. Each branch is cut into stripes of its shares of the chains, and each share is walked as a stripe. Every
# branch but the first and the last must be longer than a chain, or a chain would change branch twice.
proc order_sequence {branch_units count} {
  set total 0
  foreach units $branch_units {
    incr total [flop_count $units]
  }
  set each [expr {double($total) / $count}]
  set counts {}
  for {set c 0} {$c < $count} {incr c} {
    lappend counts [expr {round(($c + 1) * $each) - round($c * $each)}]
  }
  foreach units [lrange $branch_units 1 end-1] {
    if {[flop_count $units] <= round($each)} {
      error "a middle branch of [flop_count $units] flops is not longer than a chain of [expr {round($each)}]"
    }
  }

  set chains [lrepeat $count {}]
  set c 0
  set room [lindex $counts 0]
  foreach units $branch_units {
    set left [flop_count $units]
    set shares {}
    set owners {}
    while {$left > 0} {
      if {$room == 0} {
        incr c
        set room [lindex $counts $c]
      }
      set take [expr {min($left, $room)}]
      lappend shares $take
      lappend owners $c
      incr left -$take
      incr room -$take
    }
    foreach stripe [cut_stripes $units $shares] owner $owners {
      lset chains $owner [concat [lindex $chains $owner] [walk_stripe $stripe]]
    }
  }
  return $chains
}

# A synchronizer's first stage must not drive a scan output, so the last other flop ends the chain
proc end_off_synchronizer {chain pattern} {
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $pattern [[lindex $chain $last] getName]]} break
  }
  concat [lreplace $chain $last $last] [lindex $chain $last]
}

# Chains of every group, in west-to-east order of their first flops. Before the tree, the other branch of a group
# is put last; after it, the branch whose flops the tree clocks later goes first.
proc plan_chains {groups total first_stage_pattern by_leaf {arrival ""}} {
  set by_group [scan_flops_by_group $groups]
  set sizes [dict create]
  set g 0
  foreach branches $by_group {
    set size 0
    dict for {branch flops} $branches {
      incr size [llength $flops]
    }
    dict set sizes $g $size
    incr g
  }
  set counts [share_chains $sizes $total]

  set ordered {}
  set g 0
  foreach branches $by_group {
    set names [lmap entry [lsort -integer -decreasing -index 1 [lmap {branch flops} $branches {
      list $branch [llength $flops]
    }]] { lindex $entry 0 }]
    if {[llength $names] > 2} {
      set chains [order_sequence [lmap name $names { units_of [dict get $branches $name] $by_leaf }] \
        [dict get $counts $g]]
      foreach chain $chains {
        set chain [end_off_synchronizer $chain $first_stage_pattern]
        set tree [clock_root [net_of [lindex $chain 0] CLK]]
        lappend ordered [list [lindex [center [lindex $chain 0]] 0] [join $names +] $chain $tree]
      }
      incr g
      continue
    }
    lassign $names main other
    set minor_units {}
    set minor_first 0
    if {$other ne ""} {
      set minor_units [units_of [dict get $branches $other] $by_leaf]
      if {$arrival ne ""} {
        set minor_first [expr {[{*}$arrival [dict get $branches $other]] > [{*}$arrival [dict get $branches $main]]}]
      }
    }
    set chains [order_group [units_of [dict get $branches $main] $by_leaf] $minor_units [dict get $counts $g] \
      $minor_first]
    foreach chain $chains {
      set chain [end_off_synchronizer $chain $first_stage_pattern]
      set tree [clock_root [net_of [lindex $chain 0] CLK]]
      lappend ordered [list [lindex [center [lindex $chain 0]] 0] [join $names +] $chain $tree]
    }
    incr g
  }

  # Each scan port keeps the clock tree that it had in release 1.0, so that the block's timing views relate every
  # scan port to the same clock as before. Within a tree the chains take their ports from west to east.
  set ordered [lsort -integer -index 0 $ordered]
  set plan {}
  foreach clock $::scan_port_trees {
    set found [lsearch -exact -index 3 $ordered "u_[string range $clock 0 end-4]_clock_mux.u_mux"]
    if {$found < 0} {
      error "no chain is left on the tree of $clock for scan port [llength $plan]"
    }
    lappend plan [lrange [lindex $ordered $found] 1 2]
    set ordered [lreplace $ordered $found $found]
  }
  if {[llength $ordered]} {
    error "[llength $ordered] chains have no scan port"
  }
  return $plan
}

# STITCH
# Chains go to scan_in[i] and scan_out[i] in the order that plan_chains gives, each output through an AND with
# scan_mode and a buffer
proc stitch_scan_chains {groups total first_stage_pattern gate_master buffer_master} {
  set block [ord::get_db_block]
  set mode_net [[$block findBTerm scan_mode] getNet]
  set index 0
  foreach entry [plan_chains $groups $total $first_stage_pattern 0] {
    lassign $entry branches chain
    set in [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    set net [$in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in connect $net
    }
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan"]
        [$flop findITerm QN] connect $net
      }
    }
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} {
      remove_unloaded $tied
    }

    # The RTL holds scan_out low, and a chain may end on a flop without reset, so the gate keeps the port at 0
    # outside scan mode. A buffer of its own drives the port, since port buffering passes over an output that
    # case analysis holds constant. Both start at the pin and placement draws them in.
    set pin_box [$out getBBox]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mode_net
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    set driven [odb::dbNet_create $block "scan_out_driven_$index"]
    [$buffer findITerm Y] connect $driven
    $out connect $driven
    foreach cell [list $gate $buffer] {
      $cell setLocation [$pin_box xMin] [$pin_box yMin]
      $cell setPlacementStatus PLACED
    }
    puts [format "scan: chain %2d on %s, %d flops" $index $branches [llength $chain]]
    incr index
  }
}

# RESTITCH
# Once the tree stands, the chains are stitched again leaf net by leaf net, since a hop between two leaves, and
# more so between two root branches, is clocked with skew that hold repair pays for in buffers. The scan wires
# are not routed yet, so nothing moves. Each chain keeps its scan input net and its scan output gate.
proc restitch_scan_chains {groups total first_stage_pattern arrival} {
  set block [ord::get_db_block]
  set heads {}
  set gates {}
  for {set index 0} {$index < $total} {incr index} {
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} {
      error "scan_out_gate_$index is missing"
    }
    lappend gates $gate
  }
  set old {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set old [$net getName] $net
    }
  }
  # Each scan input's net is the one that reaches a flop's SI from the port, through its buffers
  for {set index 0} {$index < $total} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
      set next ""
      set at_flop 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set at_flop 1
        } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$at_flop || $next eq ""} break
      set net $next
    }
    if {!$at_flop} {
      error "scan_in\[$index\] reaches no scan flop"
    }
    lappend heads $net
  }

  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  foreach gate $gates {
    [$gate findITerm A] disconnect
  }
  set index 0
  set plan [plan_chains $groups $total $first_stage_pattern 1 $arrival]
  foreach entry $plan {
    lassign $entry branches chain
    set net [lindex $heads $index]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan"]
        [$flop findITerm QN] connect $net
      }
    }
    [[lindex $gates $index] findITerm A] connect $net
    set leaves [llength [lsort -unique [lmap flop $chain { [[$flop findITerm CLK] getNet] getName }]]]
    puts [format "scan: chain %2d restitched on %s, %d flops on %d leaf nets" $index $branches [llength $chain] \
      $leaves]
    incr index
  }

  # Buffers that repair put on hops that are gone now drive nothing
  set removed 0
  dict for {name net} $old {
    incr removed [remove_unloaded_buffers $net]
  }
  puts "scan: $removed buffers of the old hops removed"
}

# Removes the buffers and inverters that now drive nothing, backwards from a net; returns how many
proc remove_unloaded_buffers {net} {
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} {
    return 0
  }
  set removed 0
  foreach inst $drivers {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return 0
    }
  }
  foreach inst $drivers {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      incr removed [remove_unloaded_buffers $input]
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
  return $removed
}
