# VIA KEEP-OUT
# Each macro signal pin is a 24 nm M4 square at the pin edge, 24 nm from the ends of the macro's M4 supply stripes,
# and M4's minimum area asks for about 80 nm of wire. On a via dropped onto a pin the router lays that area as a
# patch toward the east, which for a macro whose pins face west shorts the stripes. A strip without M3 and M5 along
# each pin column, out into the channel and over the gap to the stripes, keeps the vias off the pins, so the wire
# comes to every pin along M4 and holds the area itself.
proc keep_vias_off_macro_pins {reach} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set reach [expr {round($reach * $dbu)}]
  set strips 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lassign [lsort -integer $xs] left
    set right [lindex [lsort -integer $xs] end]
    set gap [expr {$right - $left}]
    set macro [$inst getBBox]
    if {$left - [$macro xMin] < [$macro xMax] - $right} {
      set box [list [expr {$left - $reach}] [expr {$right + $gap}]]
    } else {
      set box [list [expr {$left - $gap}] [expr {$right + $reach}]]
    }
    foreach layer {M3 M5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $box 0] [tcl::mathfunc::min {*}$ys] \
        [lindex $box 1] [tcl::mathfunc::max {*}$ys]
    }
    incr strips
  }
  puts "routing: M3 and M5 kept off the pin columns of $strips macros"
}
