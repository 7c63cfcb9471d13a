set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

open_layout $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# A register by the start of its name as synthesis wrote it, without the escapes of the database
proc register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $prefix matches [llength $found] cells, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock gate that a register's clock passes, through the buffers and inverters of the tree, or the scan
# clock mux of an ungated tree
proc branch_gate {net} {
  set driver [driver_of_net $net]
  set master [[$driver getMaster] getName]
  switch -glob $master {
    ICG* - AO22* { return $driver }
    BUF* - INV* - CKINV* { return [branch_gate [[$driver findITerm A] getNet]] }
    default { error "eco: clock net [$net getName] is driven by $master, which is no clock cell" }
  }
}

# Each new cell starts at the mean place of the cells whose nets it joins; placement then legalizes it nearby
proc new_cell {master name connections neighbours} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set x 0
  set y 0
  foreach neighbour $neighbours {
    lassign [center $neighbour] cx cy
    incr x $cx
    incr y $cy
  }
  set n [llength $neighbours]
  $inst setLocation [expr {$x / $n}] [expr {$y / $n}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# START
set start_cells [llength [$block getInsts]]
extract_for_timing $platform_dir/rcx_patterns.rules
report_stage "1.0 layout"
start_edits

# REGISTERS THAT THE CHANGE READS
set marker [register {u_power_integ.marker_delay[4]$}]
set send_pending [register {u_power_integ.send_pending$}]
set overflow_running [register {u_power_integ.overflow_running$}]
set core_reset [register {u_core_reset.reset_out_n$}]
set clear_alarms [register {u_link.u_access.clear_alarms$}]
set alarm [register {u_link.u_access.alarms[0]$}]
foreach bit {0 1 2} {
  set state($bit) [register "u_link.u_access.state\[$bit\]\$"]
}
foreach bit {0 1 2 3} {
  set offset($bit) [register "u_link.u_access.offset\[$bit\]\$"]
}

# REPLY WRITE DATA, BIT 11
# Each reply FIFO entry takes bit 11 through an OAI22 whose one shared input is the inverted write data. A
# register read with the overflow flag set must write 1 there, so that net is pulled low for it.
set entry_gates {}
foreach entry {0 1} {
  set flop [register "u_link.u_reply_fifo.storage\[$entry\]\[11\]\$"]
  lappend entry_gates [driver_of_net [[$flop findITerm D] getNet]]
}
set shared {}
foreach gate $entry_gates {
  if {![string match OAI22* [[$gate getMaster] getName]]} {
    error "eco: reply entry gate [$gate getName] is [[$gate getMaster] getName], not an OAI22"
  }
  lappend shared [lsort -unique [lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
  }]]
}
set write_data [lmap name [lindex $shared 0] { if {$name in [lindex $shared 1]} { set name } else continue }]
if {[llength $write_data] != 1} {
  error "eco: the reply entries share [llength $write_data] input nets, not one"
}
set write_data [$block findNet [lindex $write_data 0]]
puts "eco: inverted reply write data bit 11 is [$write_data getName], from [[driver_of_net $write_data] getName]"

# STICKY FLAG
# Sites of the clk_mem branch: the flag takes the clock leaf and the scan chain of the nearest register behind
# the same root gate as the other alarms
set gate [branch_gate [[$alarm findITerm CLK] getNet]]
set place [center $alarm]
set search [expr {20 * [$block getDefUnits]}]

set nearest ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $alarm} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [distance [center $inst] $place] > $search} continue
  if {[branch_gate $clock] ne $gate} continue
  set d [distance [center $inst] $place]
  if {$nearest eq "" || $d < $best} {
    set nearest $inst
    set best $d
  }
}
if {$nearest eq ""} {
  error "eco: no register behind [$gate getName] within 20 um of [$alarm getName]"
}
set next_in_chain $nearest
set leaf [[$next_in_chain findITerm CLK] getNet]
set scan_in [[$next_in_chain findITerm SI] getNet]
set scan_enable [[$next_in_chain findITerm SE] getNet]
puts "eco: clock leaf [$leaf getName] behind [$gate getName], scan input ahead of [$next_in_chain getName]"

set seen_n [new_net eco_overflow_seen_n]
set seen [new_net eco_overflow_seen]
set header_pulse [new_net eco_overflow_header]
set hold_or_set_n [new_net eco_overflow_keep_n]
set seen_next [new_net eco_overflow_seen_next]
set flag [odb::dbInst_create $block [$db findMaster [[$alarm getMaster] getName]] {u_link.u_access.overflow_seen$_DFF_P_}]
foreach {pin net} [list CLK $leaf D $seen_next QN $seen_n SI $scan_in SE $scan_enable] {
  [$flag findITerm $pin] connect $net
}
[$next_in_chain findITerm SI] disconnect
[$next_in_chain findITerm SI] connect $seen_n
lassign [center $alarm] x y
$flag setLocation $x $y
$flag setPlacementStatus PLACED

set new_cells [list $flag]
lappend new_cells [new_cell NOR3x1_ASAP7_75t_R eco_overflow_header_gate [list A [output_net $marker] \
  B [output_net $send_pending] C [output_net $overflow_running] Y $header_pulse] \
  [list $marker $send_pending $overflow_running]]
lappend new_cells [new_cell INVx1_ASAP7_75t_R eco_overflow_seen_inverter [list A $seen_n Y $seen] \
  [list $alarm]]
lappend new_cells [new_cell AOI21x1_ASAP7_75t_R eco_overflow_keep_gate [list A1 $seen A2 [output_net $clear_alarms] \
  B $header_pulse Y $hold_or_set_n] [list $alarm $clear_alarms]]
lappend new_cells [new_cell NOR2x1_ASAP7_75t_R eco_overflow_reset_gate [list A [output_net $core_reset] \
  B $hold_or_set_n Y $seen_next] [list $alarm]]

# STATUS READ
# Bit 11 goes out while a register read of STATUS (offset 1) is issued, state READ_ISSUE (5)
set decode_low [new_net eco_status_decode_low]
set decode [new_net eco_status_read]
set decode_n [new_net eco_status_read_n]
set data_n [new_net eco_reply_data_11_n]
lappend new_cells [new_cell NOR3x1_ASAP7_75t_R eco_status_decode_low_gate [list A [output_net $state(0)] \
  B [output_net $state(2)] C [output_net $offset(0)] Y $decode_low] [list $state(0) $state(2) $offset(0)]]
lappend new_cells [new_cell AND5x1_ASAP7_75t_R eco_status_decode_gate [list A $decode_low B [output_net $state(1)] \
  C [output_net $offset(1)] D [output_net $offset(2)] E [output_net $offset(3)] Y $decode] \
  [list $state(1) $offset(1) $offset(2) $offset(3)]]
lappend new_cells [new_cell NAND2x1_ASAP7_75t_R eco_status_bit_gate [list A $decode B $seen Y $decode_n] \
  [list $alarm $state(1)]]
lappend new_cells [new_cell AND2x2_ASAP7_75t_R eco_reply_data_11_gate [list A $write_data B $decode_n Y $data_n] \
  $entry_gates]
foreach gate $entry_gates {
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $write_data} {
      $iterm disconnect
      $iterm connect $data_n
    }
  }
}
puts "eco: [llength $new_cells] cells added"

# PLACE AND ROUTE
# Only the new cells move. The touched nets are routed again, the rest keeps its wires.
route_edits
report_stage "after the change"

# HOLD
# The registers that the new cells feed must meet hold at the repair margin in both modes. The rest of the
# layout met it before and keeps its wires, so nothing else is repaired.
set endpoints [list [$flag findITerm D] [$flag findITerm SI] [$next_in_chain findITerm SI]]
foreach entry {0 1} {
  lappend endpoints [[register "u_link.u_reply_fifo.storage\[$entry\]\[11\]\$"] findITerm D]
}
foreach iterm $endpoints {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin slack_min]
  puts [format "eco: hold slack %7.2f ps at %s" $slack [get_full_name $pin]]
  if {$slack < $hold_margin} {
    error "eco: [get_full_name $pin] misses hold by [expr {$hold_margin - $slack}] ps against the margin"
  }
}
end_edits

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
check_placement
check_macros
check_supplies
check_routed $eco_dir/reports/final_drc.rpt

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $eco_dir/final.v

# TIMING
extract_for_timing $platform_dir/rcx_patterns.rules
check_constrained
report_stage "final"
puts "eco: [llength [$block getInsts]] cells with fillers, $start_cells at the start"
