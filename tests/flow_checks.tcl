set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

set passed 0
set failed 0
proc expect {name fault script} {
  global passed failed
  set stopped [catch {uplevel #0 $script} message]
  if {($fault eq "" && !$stopped) || ($fault ne "" && $stopped && [string match *$fault* $message])} {
    puts "ok   $name"
    incr passed
  } else {
    puts "MISS $name: [expr {$stopped ? $message : {no error}}]"
    incr failed
  }
}

# CLEAN LAYOUT
expect "the functional constraints are read" "" { read_checked_sdc $root/constraints/func.sdc }
expect "every endpoint is constrained" "" { check_constrained }
expect "the macros are legal" "" { check_macros }
expect "the supplies are connected" "" { check_supplies }

# FAULTS PUT IN
expect "a constraint that matches nothing" "match nothing" { read_checked_sdc $root/tests/cases/unmatched.sdc }

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation $x $y
expect "a macro on another" "overlaps" { check_macros }

set cell [lindex [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }] 0]
[$cell findITerm VDD] disconnect
expect "a supply pin off its net" "not on a POWER net" { check_supplies }

delete_clock [get_clocks link_clk]
expect "a clock taken away" "unconstrained" { check_constrained }

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
