read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set out $::env(CASES_DIR)

# BARE LAYOUT
# Spares already in the layout are taken out and their flops' scan hops joined again, so that the cases hold only
# the groups below
set spare_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend spare_nets [[$iterm getNet] getName]
    }
  }
  set si [expr {[$inst findITerm SI] eq "NULL" ? "NULL" : [[$inst findITerm SI] getNet]}]
  set qn [expr {[$inst findITerm QN] eq "NULL" ? "NULL" : [[$inst findITerm QN] getNet]}]
  if {$si ne "NULL" && $qn ne "NULL"} {
    foreach iterm [$qn getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $si
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $spare_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
write_db $out/bare.odb

# GROUPS
set kinds {
  flop SDFHx1_ASAP7_75t_R  tie TIELOx1_ASAP7_75t_R  inv INVx1_ASAP7_75t_R  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R  nor3 NOR3x1_ASAP7_75t_R  and2 AND2x2_ASAP7_75t_R  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R  and5 AND5x1_ASAP7_75t_R
}
set columns {40 110 180}                ;# um, clear of the macro rows
set rows {55 95}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend flops $inst
  }
}

set spans {}
foreach column_index {1 2 3} x [lmap value $columns { expr {int($value * $dbu)} }] {
  foreach row_index {1 2} y [lmap value $rows { expr {int($value * $dbu)} }] {
    set group [format spare_c%02d_r%02d $column_index $row_index]
    set site_row ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] - 10 * $dbu && $y >= [$box yMin] && $y < [$box yMax]} {
        set site_row $row
        break
      }
    }
    set box [$site_row getBBox]
    set site_width [[$site_row getSite] getWidth]
    set left [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]

    # Cells side by side in one row
    set cells {}
    set position $left
    foreach {kind master} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind]
      $inst setOrient [$site_row getOrient]
      $inst setLocation $position [$box yMin]
      $inst setPlacementStatus FIRM
      set position [expr {$position + [[$inst getMaster] getWidth]}]
      dict set cells $kind $inst
    }
    dict lappend spans [$box yMin] [list $left $position]

    # Tie net on every gate input and the flop's data input
    set low [odb::dbNet_create $block ${group}_low]
    [[dict get $cells tie] findITerm L] connect $low
    dict for {kind inst} $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && !($kind eq "flop" && [[$iterm getMTerm] getName] ne "D")} {
          $iterm connect $low
        }
      }
    }

    # The flop takes the clock leaf and scan enable of the nearest flop and goes in its chain ahead of it
    set nearest ""
    set best Inf
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $flop
      }
    }
    set spare [dict get $cells flop]
    [$spare findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$spare findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$spare findITerm SI] connect $scan_in
    set hop [odb::dbNet_create $block ${group}_scan]
    [$spare findITerm QN] connect $hop
    [$nearest findITerm SI] connect $hop
    puts "$group at [expr {$left / double($dbu)}] [expr {[$box yMin] / double($dbu)}], ahead of [$nearest getName]"

    dict for {kind inst} $cells {
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
}

# Fillers under the groups make room for them
set removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} continue
  foreach span [dict get $spans [$box yMin]] {
    lassign $span left right
    if {[$box xMin] < $right && [$box xMax] > $left} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "removed $removed fillers"
write_db $out/good.odb

# FAULTS
# Each is written and then undone, except the last
set gate [$block findInst spare_c01_r01_nand2]
$gate setDoNotTouch 0
write_db $out/touchable_gate.odb
$gate setDoNotTouch 1

set clock_pin [[$block findInst spare_c02_r01_flop] findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
write_db $out/floating_clock.odb
$clock_pin connect $leaf

set gate [$block findInst spare_c03_r02_nor3]
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
write_db $out/missing_kind.odb
