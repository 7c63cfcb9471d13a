set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/clocks.tcl
source $flow_dir/reports.tcl
source $flow_dir/scan.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# The trees are built in functional mode at SS. Shift mode and the FF corner join once they stand.
foreach lib [concat $slow_libs $macro_libs $fast_libs] {
  read_liberty $lib
}
read_db $build_dir/placed.odb
set_mode func
define_scene ss -mode func -liberty [concat $slow_libs $macro_libs]
read_checked_sdc $::env(SDC) func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Clock wires are estimated at M5's resistance, where they will be routed, rather than the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would balance the macros' clock pins with the registers, so they come off until it is built
set macro_clocks [detach_macro_clocks]

# SCAN CLOCK
set scan_muxes [strip_scan_clock]

# TREES
# The nets from the clock pins to the scan clock muxes, and from the core mux to its three root gates, are only a few
# microns long and get no buffers, so the muxes and gates stay at the head of every tree
set short_nets {}
foreach iterm $scan_muxes {
  set mux [$iterm getInst]
  lappend short_nets [[[$mux findITerm A1] getNet] getName]
  if {[string match u_core_* [$mux getName]]} {
    lappend short_nets [[[$mux findITerm Y] getNet] getName]
  }
}
set_cts_config -skip_nets $short_nets
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell -apply_ndr half \
  {*}[clock_tree_limits $clock_max_skew $clock_max_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT BRANCHES
# The control gate clocks a few hundred registers against thousands behind the other two root gates, so its tree
# has fewer levels and its edge comes about 40 ps early, which the domain's skew counts. Each branch that lies ahead
# of the latest is padded at its gate until the mean arrivals agree.
foreach iterm $scan_muxes {
  set mux [$iterm getInst]
  if {[string match u_core_* [$mux getName]]} {
    set root_net [[$mux findITerm Y] getNet]
  }
}
set root_gates [lmap iterm [$root_net getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm getInst
}]
set branch_pins [dict create]
foreach gate $root_gates {
  dict set branch_pins $gate [branch_clock_pins $gate 5]
}
set branch_means [dict map {gate pins} $branch_pins { mean [scene_arrivals $pins ss core_clk] }]
set latest [tcl::mathfunc::max {*}[dict values $branch_means]]
dict for {gate pins} $branch_pins {
  set pads {}
  while {[dict get $branch_means $gate] < $latest - $branch_pad_tolerance} {
    if {[llength $pads] == 10} {
      error "the branch of [$gate getName] stays [expr {$latest - [dict get $branch_means $gate]}] ps ahead after 10 pads"
    }
    lappend pads [pad_root_branch $gate $branch_pad_cell]
    estimate_parasitics -placement
    dict set branch_means $gate [mean [scene_arrivals $pins ss core_clk]]
  }
  foreach pad $pads {
    set_dont_touch $pad
  }
  puts [format "clock: the branch of %s, %d registers sampled, has its mean arrival at %.1f ps, with %d pads" \
    [$gate getName] [llength $pins] [dict get $branch_means $gate] [llength $pads]]
}

# SRAM CLOCK PINS ON THE TREE
# Write clocks launch nothing, so they take the larger advance
foreach entry $macro_clocks {
  set pin_name [[[lindex $entry 0] getMTerm] getName]
  set advance [expr {$pin_name eq "wclk" ? $sram_write_clock_advance : $sram_clock_advance}]
  set_dont_touch [attach_macro_clock $entry $advance $sram_feed_cells $sram_pin_cells $sram_gate_cells \
    $sram_clock_reach]
}

# PORT BUDGETS
# The port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_checked_sdc $::env(SDC) func
set_propagated_clock [all_clocks]

# SHIFT MODE
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
read_checked_sdc $::env(SHIFT_SDC) shift
set_propagated_clock [all_clocks]

# SCAN CLOCK LEGS
# In shift mode every tree hangs on scan_clk, whose pin sits beside core_clk. The legs to the ADC and link muxes
# are buffered along their way, then each tree that lies ahead of the latest is padded at its mux.
set_mode func
set tree_pins {}
foreach iterm $scan_muxes {
  set clock [regsub {^u_([a-z]+)_clock_mux.*} [[$iterm getInst] getName] {\1_clk}]
  set pins [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set pin
  }]
  # A tenth of the core registers gives the core tree's mean
  if {$clock eq "core_clk"} {
    set sample {}
    for {set k 0} {$k < [llength $pins]} {incr k 10} {
      lappend sample [lindex $pins $k]
    }
    set pins $sample
  } else {
    set_dont_touch [build_scan_leg $iterm $scan_leg_cell $scan_leg_spacing]
  }
  dict set tree_pins $iterm $pins
}
estimate_parasitics -placement
set tree_means [dict map {iterm pins} $tree_pins { mean [scene_arrivals $pins shift_ss scan_clk] }]
set tree_pads [dict map {iterm pins} $tree_pins { string cat 0 }]

# Each tree that lies ahead of the latest takes pads, each of the slowest cell that does not carry it more than
# the tolerance past the latest, until it is within the tolerance or no cell fits. The latest stays where it was,
# so that the trees are not chased later and later.
set latest [tcl::mathfunc::max {*}[dict values $tree_means]]
dict for {iterm pins} $tree_pins {
  while {[dict get $tree_means $iterm] < $latest - $scan_pad_tolerance} {
    set kept ""
    foreach cell $scan_pad_cells {
      set pad [pad_scan_leg $iterm $cell]
      estimate_parasitics -placement
      set after [mean [scene_arrivals $pins shift_ss scan_clk]]
      if {$after <= $latest + $scan_pad_tolerance} {
        set kept $pad
        break
      }
      remove_pad $pad
    }
    if {$kept eq ""} break
    set_dont_touch $kept
    dict set tree_means $iterm $after
    dict incr tree_pads $iterm
    if {[dict get $tree_pads $iterm] > 20} {
      error "the tree of [[$iterm getInst] getName] takes more than 20 pads"
    }
  }
}
estimate_parasitics -placement
dict for {iterm pins} $tree_pins {
  puts [format "clock: in shift mode the tree of %s lies %.1f ps behind scan_clk, with %d pads" \
    [[$iterm getInst] getName] [dict get $tree_means $iterm] [dict get $tree_pads $iterm]]
}

# CORNERS FOR REPAIR
# Setup is repaired at SS and hold at FF, both modes loaded
define_scene ff -mode func -liberty [concat $fast_libs $macro_libs]
define_scene shift_ff -mode shift -liberty [concat $fast_libs $macro_libs]
estimate_parasitics -placement

# SCAN CHAINS
# Stitched again leaf by leaf before hold repair. A group's second branch goes ahead of its first when the tree
# clocks it later at FF in shift mode, where scan hops are held.
proc shift_arrival {flops} {
  set step [expr {max(1, [llength $flops] / 100)}]
  set pins {}
  for {set k 0} {$k < [llength $flops]} {incr k $step} {
    lappend pins "[[lindex $flops $k] getName]/CLK"
  }
  mean [scene_arrivals $pins shift_ff scan_clk]
}
restitch_scan_chains $scan_groups $scan_chain_count $synchronizer_first_stage shift_arrival
estimate_parasitics -placement
report_stage "clock tree before repair"

# REPAIR
repair_limits
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_macros
check_supplies

# TIMING
estimate_parasitics -placement
check_constrained
report_stage "clock tree"

write_db $build_dir/cts.odb
