set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dbe_slice

source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/macros.tcl
read_checked_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_object [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# AREA
# Flops are counted at the size of their scan twins, which replace them before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The die is the derivative's outline, so the netlist fills its core at whatever utilization it gives. The north
# row must still fit beside the west band, and the south row, which ends near the east edge, must leave the
# south-edge pins west of it.
set m $core_margin
lassign $die_size die_width die_height
set sites [expr {round(($die_width - 2 * $m) / $site_width)}]
set rows [expr {round(($die_height - 2 * $m) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $m - $die_width) > 0.0005 || abs($core_height + 2 * $m - $die_height) > 0.0005} {
  error "outline: the die $die_size is not a whole number of sites and rows inside the margin"
}
set north_width [row_width $north_row]
set south_width [row_width $south_row]
set least_width [expr {$north_width + $east_clearance + $west_band + 2 * $m}]
if {$die_width < $least_width} {
  error [format "outline: the north row needs a die %.1f um wide, more than the %.1f um set" \
    $least_width $die_width]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]
puts [format "outline: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# NORTH ROW
# Flush with the top of the core and ending clear of the east pins. M4 tracks step 48 nm from the die's
# corner and the macro pins lie on them, so every macro's y is a multiple of that step.
set track_y 0.048
set x [snap [expr {$core_ux - $east_clearance - $north_width}] $site_width]
foreach role $north_row {
  foreach {west east} [macros_of {*}$role] {
    set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
    set x [place_pair $west $east $x [snap [expr {$core_uy - $height}] $track_y]]
  }
}

# SOUTH ROW
# Flush with the bottom of the core and ending clear of the east edge. The row crosses the middle of the south
# edge, so the south pins go west of it.
set x [snap [expr {$core_ux - $south_clearance - $south_width}] $site_width]
set south_start $x
set y [expr {ceil($core_ly / $track_y) * $track_y}]
foreach role $south_row {
  foreach {west east} [macros_of {*}$role] {
    set x [place_pair $west $east $x $y]
  }
}

# ADC FIFOS
# One pair in the west band, halfway up, clear of the capture flops at the pins
foreach {west east} [macros_of {*}$fifo_pair] {
  set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  place_pair $west $east [snap [expr {$core_lx + $fifo_clearance}] $site_width] \
    [snap [expr {($die_height - $height) / 2}] $track_y]
}

# PINS
source $flow_dir/pins.tcl
set south_end [expr {$south_start - $macro_halo - $south_pin_clearance}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == 0 && [$box xMax] > round($south_end * $dbu)} {
      error [format "pins: %s ends %.3f um east of the south pins' limit at %.3f um" [$bterm getName] \
        [expr {[$box xMax] / double($dbu) - $south_end}] $south_end]
    }
  }
}

# TAPS, POWER
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/pdn.tcl
source $flow_dir/clock_roots.tcl

# SCAN FLOPS
swap_scan_flops

# SPARE CELLS
source $flow_dir/spares.tcl
place_spare_groups $spare_group $spare_pitch
global_connect

# CHECKS
check_macros
check_supplies
report_design_area

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
