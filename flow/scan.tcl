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

# STITCH
# Flops of one tree are cut into vertical stripes of equal count, one chain each. A chain climbs the west
# half of its stripe and comes down the east half, so that both its ends lie near the scan pins on the
# south edge. Chains go to scan_in[i] and scan_out[i] in west-to-east order, each output through an AND
# with scan_mode and a buffer.
proc stitch_scan_chains {total first_stage_pattern gate_master buffer_master} {
  set block [ord::get_db_block]
  set mode_net [[$block findBTerm scan_mode] getNet]
  set trees {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend trees [clock_root [net_of $inst CLK]] [list {*}[center $inst] $inst]
  }
  set chains [share_chains [dict map {tree flops} $trees { llength $flops }] $total]

  set ordered {}
  dict for {tree flops} $trees {
    set count [dict get $chains $tree]
    set flops [lsort -integer -index 0 $flops]
    set size [expr {double([llength $flops]) / $count}]
    for {set c 0} {$c < $count} {incr c} {
      set stripe [lrange $flops [expr {round($c * $size)}] [expr {round(($c + 1) * $size) - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
      set chain [lmap entry [concat $up $down] { lindex $entry 2 }]
      # A synchronizer's first stage must not drive a scan output, so the last other flop ends the chain
      for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        if {![string match $first_stage_pattern [[lindex $chain $last] getName]]} break
      }
      set chain [concat [lreplace $chain $last $last] [lindex $chain $last]]
      lappend ordered [list [lindex [center [lindex $chain 0]] 0] $tree $chain]
    }
  }

  set index 0
  foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry x tree chain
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
    puts [format "scan: chain %2d on the tree of %s, %d flops" $index $tree [llength $chain]]
    incr index
  }
}
