# Figures of a stage: slack by clock and scene, the trees, cells and area
proc report_stage {stage} {
  puts "\n==== $stage"
  foreach name [lmap scene [sta::scenes] { $scene name }] {
    puts "\n---- $name setup"
    report_checks -scenes $name -path_delay max -group_path_count 1 -format end
    puts "\n---- $name hold"
    report_checks -scenes $name -path_delay min -group_path_count 1 -format end
    puts "\n---- $name clocks"
    report_clock_latency -scenes $name
    report_clock_skew -scenes $name
  }
  puts "\n---- totals"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_cell_mix
  report_design_area
}

# Standard cells by threshold voltage, and the hold buffers that repair added
proc report_cell_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set hold_cells 0
  set hold_area 0.0
  set area 0.0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts [format "cells: %d standard cells, %.1f um2; LVT %d, RVT %d, SLVT %d (%.1f %%)" $cells $area \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  puts [format "cells: %d hold buffers, %.1f um2 (%.2f %% of standard-cell area)" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $area}]]
}
