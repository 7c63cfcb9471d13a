set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

# The layout after the change, from the edited DEF with the new routes spliced in
foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

# The dont_touch marks of the start, which a DEF does not carry
set list [open $eco_dir/dont_touch.txt]
set marked 0
foreach line [split [string trim [read $list]] \n] {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco finish: dont_touch $kind $name is not in the layout"
  }
  $object setDoNotTouch 1
  incr marked
}
close $list
puts "eco finish: $marked cells and nets dont_touch as at the start"

# CHECKS
check_placement
check_routed $eco_dir/reports/final_drc.rpt

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $eco_dir/final.v
