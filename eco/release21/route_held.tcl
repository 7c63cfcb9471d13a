set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/routing.tcl
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

# A scratch session from the DEF, since only the touched nets are routed here and their wires are copied back
foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/edit.def
set block [ord::get_db_block]

set touched {}
set list [open $eco_dir/touched_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: touched net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: touched net $name still has wires"
  }
  lappend touched $net
}
close $list

# HELD WIRES
# The router moves wires of other nets to make way, the clock trunks too. Every other net is made special with its
# shapes as special wires, which the router takes as fixed.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco route: net [$net getName] has a via that is not the technology's"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [llength $touched] nets to route"

# ROUTE
# Only M2 to M5, so that no mask above M5 changes, with the via keep-out strips of the flow's routing
keep_vias_off_macro_pins $pin_via_keepout
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $eco_dir/reports/route_drc.rpt -no_timing
detailed_route -check_only -output_drc $eco_dir/reports/route_check.rpt

foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    error "eco route: [$net getName] was left without wires"
  }
}
write_def $eco_dir/routed.def
