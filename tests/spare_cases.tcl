read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set out $::env(CASES_DIR)

# USED SPARES
# The nand2 and inv of the first group are rewired as an AND of the two inputs of a NAND2 of the logic, as a metal
# change would, and the lists that such a change might write are written beside the copy
set gate ""
foreach inst [$block getInsts] {
  if {[regexp {^NAND2x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set gate $inst
    break
  }
}
set group [lindex [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(c\d\d_r\d\d)_nand2$} [$inst getName] -> found] ? $found : [continue]}
}]] 0]
if {$gate eq "" || $group eq ""} {
  puts "no spare nand2 or logic NAND2 in $::env(BASE_DB)"
  exit 1
}
set nand [$block findInst spare_${group}_nand2]
set inv [$block findInst spare_${group}_inv]
set first [[$gate findITerm A] getNet]
set second [[$gate findITerm B] getNet]
set tie [[$nand findITerm A] getNet]
set inverted [odb::dbNet_create $block spare_used_nand_y]
set output [odb::dbNet_create $block spare_used_inv_y]
$nand setDoNotTouch 0
$inv setDoNotTouch 0
$tie setDoNotTouch 0
foreach {inst pin net} [list $nand A $first $nand B $second $nand Y $inverted $inv A $inverted $inv Y $output] {
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
}
$nand setDoNotTouch 1
$inv setDoNotTouch 1
$tie setDoNotTouch 1
write_db $out/used.odb
lassign [$nand getLocation] x y
$nand setPlacementStatus PLACED
$nand setLocation [expr {$x + 54}] $y
$nand setPlacementStatus FIRM
write_db $out/used_moved.odb
$nand setPlacementStatus PLACED
$nand setLocation $x $y
$nand setPlacementStatus FIRM
$nand setDoNotTouch 0
$inv setDoNotTouch 0
$tie setDoNotTouch 0

proc used_list {path rows} {
  set file [open $path w]
  puts $file "instance\tgroup\tkind\tpin\tnet"
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}
set nand_rows [list [list [$nand getName] $group nand2 A [$first getName]] \
  [list [$nand getName] $group nand2 B [$second getName]] [list [$nand getName] $group nand2 Y spare_used_nand_y]]
set inv_rows [list [list [$inv getName] $group inv A spare_used_nand_y] \
  [list [$inv getName] $group inv Y spare_used_inv_y]]
used_list $out/used_listed.tsv [concat $nand_rows $inv_rows]
used_list $out/used_unlisted.tsv $nand_rows
set wrong_row [list [$nand getName] $group nand2 B [$first getName]]
used_list $out/used_wrong_net.tsv [concat [lreplace $nand_rows 1 1 $wrong_row] $inv_rows]
used_list $out/used_not_spare.tsv [concat $nand_rows $inv_rows [list [list [$gate getName] $group nand2 Y \
  [[[$gate findITerm Y] getNet] getName]]]]
used_list $out/used_short_line.tsv [list [list [$nand getName] $group nand2]]
puts "used spares: spare_${group}_nand2 and _inv on [$first getName] and [$second getName]"

foreach {inst pin} [list $nand A $nand B $nand Y $inv A $inv Y] {
  [$inst findITerm $pin] disconnect
}
foreach {inst pin} [list $nand A $nand B $inv A] {
  [$inst findITerm $pin] connect $tie
}
odb::dbNet_destroy $inverted
odb::dbNet_destroy $output
$nand setDoNotTouch 1
$inv setDoNotTouch 1
$tie setDoNotTouch 1

# BARE LAYOUT
# Spares already in the layout are taken out and their flops' scan hops joined again, so that the cases hold only
# the groups below. The routed layout holds the tie nets dont_touch, which must be cleared first.
set spare_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend spare_nets [[$iterm getNet] getName]
      [$iterm getNet] setDoNotTouch 0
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
set rows {55 80}                         ;# um, in the middle band between the macro rows

# Flops whose clock comes through buffers and inverters alone from a root gate or scan clock mux, as the flow's
# spare flops take theirs
source [file dirname [info script]]/../flow/settings.tcl
proc root_leaf {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match AO22* $master]} {
      return [expr {[$driver getName] in [concat {*}$::scan_groups]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"
      && [root_leaf [[$inst findITerm CLK] getNet]]} {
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

# A leaf behind the write port gate of an integration register file
set gated ""
foreach inst [$block getInsts] {
  if {[string match {u_power_integ.g_bank*0*.u_lsb.write_data_q*} [$inst getName]]} {
    set gated [[$inst findITerm CLK] getNet]
    break
  }
}
if {$gated eq ""} {
  error "no flop behind the write port gate of the first integration bank"
}
$clock_pin disconnect
$clock_pin connect $gated
write_db $out/gated_clock.odb
$clock_pin disconnect
$clock_pin connect $leaf

set gate [$block findInst spare_c03_r02_nor3]
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
write_db $out/missing_kind.odb
