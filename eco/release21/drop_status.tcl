set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $::env(LAYOUT_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/session.tcl
source $flow_dir/reports.tcl
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

open_layout $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $eco_dir/reports

# SPARES
# Two groups of the release 2.0 spare list: c06_r02 beside the alarm flags and the STATUS select, whose flop is on
# the clock leaf of clear_alarms behind the memory and readout gate, and c09_r02 beside the integrator's close logic
set spares {
  spare_c06_r02_flop  SDFHx1_ASAP7_75t_R
  spare_c06_r02_inv   INVx1_ASAP7_75t_R
  spare_c06_r02_aoi21 AOI21x1_ASAP7_75t_R
  spare_c06_r02_nand2 NAND2x1_ASAP7_75t_R
  spare_c06_r02_oai21 OAI21x1_ASAP7_75t_R
  spare_c09_r02_nand2 NAND2x1_ASAP7_75t_R
  spare_c09_r02_oai21 OAI21x1_ASAP7_75t_R
}
set flag_leaf_gate u_memory_gate.u_icg
set next_in_chain {u_link.u_access.offset\[3\]$_DFFE_PP_}

# NETS THAT THE CHANGE READS
# Each by name, with the cell and pin that drive it in release 2.0
set existing {
  clear_n      _014300_ {u_link.u_access.clear_alarms$_DFF_P_} QN SDFHx1_ASAP7_75t_L
  select_a     _040145_ _101269_     Y  AND2x2_ASAP7_75t_R
  select_b     _040866_ _101928_     Y  OA211x2_ASAP7_75t_R
  reply_term   _040876_ _101938_     Y  OA332x1_ASAP7_75t_R
  reply_term_n _040877_ _101939_     Y  INVx1_ASAP7_75t_R
  close        _053356_ _112731_     Y  NAND2x1_ASAP7_75t_SL
  no_send      _065430_ _122468_     Y  INVx1_ASAP7_75t_SL
  reset        net2871  rebuffer2871 Y  INVx1_ASAP7_75t_R
}

# The function of each, as the layout computes it:
#   clear_n      clear_alarms inverted, the flop's QN
#   select_a/b   their AND is a register read of STATUS, the select of status bits 0 to 11 (NAND2 _112884_)
#   reply_term   inverted term C of the reply write data bit 12 (AO221 _124509_), through INV _101939_
#   close        a short or full close of the integration, NAND2 of both inverted
#   no_send      neither a send nor the core reset, so close AND no_send is a drop outside reset
#   reset        the core reset, active high

# WIRING OF THE SPARES
# cell pin net; a net in capitals is new
set wiring {
  spare_c06_r02_inv   A  flag_n
  spare_c06_r02_inv   Y  DROP_SEEN
  spare_c06_r02_aoi21 A1 DROP_SEEN
  spare_c06_r02_aoi21 A2 clear_n
  spare_c06_r02_aoi21 Y  DROP_KEEP_N
  spare_c06_r02_nand2 A  select_a
  spare_c06_r02_nand2 B  select_b
  spare_c06_r02_nand2 Y  STATUS_SELECT_N
  spare_c06_r02_oai21 A1 flag_n
  spare_c06_r02_oai21 A2 STATUS_SELECT_N
  spare_c06_r02_oai21 B  reply_term
  spare_c06_r02_oai21 Y  REPLY_DATA_12
  spare_c09_r02_nand2 A  close
  spare_c09_r02_nand2 B  no_send
  spare_c09_r02_nand2 Y  DROP_N
  spare_c09_r02_oai21 A1 DROP_KEEP_N
  spare_c09_r02_oai21 A2 reset
  spare_c09_r02_oai21 B  DROP_N
  spare_c09_r02_oai21 Y  DROP_SEEN_NEXT
  spare_c06_r02_flop  D  DROP_SEEN_NEXT
  _124509_            C  REPLY_DATA_12
}
# The AOI21's B input stays tied low, so it is a NAND2 of the flag and clear_n:
#   drop_seen next = (drop_seen AND NOT clear AND NOT reset) OR (close AND NOT send AND NOT reset)
#   reply bit 12   = term C OR (drop_seen AND STATUS read)

proc fail {message} {
  error "eco: $message"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock gate that a leaf net hangs from, through the buffers and inverters of the tree
proc branch_gate {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  switch -glob [[$inst getMaster] getName] {
    ICG* { return [$inst getName] }
    BUF* - INV* - CKINV* { return [branch_gate [[$inst findITerm A] getNet]] }
    default { return "" }
  }
}

# CHECK THE START
foreach {name master} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name is not in the database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "spare $name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "spare $name is [$inst getPlacementStatus], not fixed"
  }
  set group [lindex [split $name _] 1]_[lindex [split $name _] 2]
  set tie [[[$block findInst spare_${group}_tie] findITerm L] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SI SE}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$pin eq "QN"} continue
      if {$net ne "NULL"} {
        fail "[pin_name $iterm] drives [$net getName] already"
      }
    } elseif {$net ne $tie} {
      fail "[pin_name $iterm] is not on its group's tie net"
    }
  }
}

set flop [$block findInst spare_c06_r02_flop]
set leaf [[$flop findITerm CLK] getNet]
if {[branch_gate $leaf] ne $flag_leaf_gate} {
  fail "the spare flop's clock [$leaf getName] is not behind $flag_leaf_gate"
}
set nets(flag_n) [[$flop findITerm QN] getNet]
set loads [lmap iterm [$nets(flag_n) getITerms] { if {[$iterm isInputSignal]} { pin_name $iterm } else continue }]
if {$loads ne [list "$next_in_chain/SI"]} {
  fail "the spare flop's QN feeds {$loads}, not the scan input of the next register alone"
}
puts "eco: flag on spare_c06_r02_flop, clock [$leaf getName] behind $flag_leaf_gate, scan into $next_in_chain"

foreach {role name inst pin master} $existing {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name ($role) is not in the database"
  }
  set iterm [driver $net]
  if {$iterm eq "" || [[$iterm getInst] getName] ne $inst || [[$iterm getMTerm] getName] ne $pin} {
    fail "net $name ($role) is not driven by $inst/$pin"
  }
  if {[[[$iterm getInst] getMaster] getName] ne $master} {
    fail "net $name ($role) is driven by a [[[$iterm getInst] getMaster] getName], not a $master"
  }
  set nets($role) $net
}
set reply_gate [$block findInst _124509_]
if {$reply_gate eq "NULL" || [[$reply_gate findITerm C] getNet] ne $nets(reply_term_n)} {
  fail "AO221 _124509_ does not take reply_term_n on C"
}
if {[llength [$nets(reply_term_n) getITerms]] != 2} {
  fail "reply_term_n has other loads than the reply gate"
}

# TIMING BEFORE THE CHANGE
extract_for_timing $platform_dir/rcx_patterns.rules
report_stage "release 2.0"

# EDIT
set touched {}
foreach {name master} $spares {
  set group [lindex [split $name _] 1]_[lindex [split $name _] 2]
  lappend touched [[[$block findInst spare_${group}_tie] findITerm L] getNet]
}
foreach {cell pin role} $wiring {
  set inst [$block findInst $cell]
  set iterm [$inst findITerm $pin]
  if {[regexp {^[A-Z0-9_]+$} $role]} {
    set name eco_[string tolower $role]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net $nets($role)
  }
  # The spares and their tie nets are dont_touch, which refuses any edit, so it is lifted for the edit alone
  set kept {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
  lappend touched $net
}
set touched [lsort -unique $touched]

# Every wire of a touched net goes; the router lays them again with all other wires held
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $eco_dir/touched_nets.txt w]
foreach net $touched {
  puts $list [$net getName]
}
close $list
puts "eco: [llength $touched] nets touched: [lmap net $touched { $net getName }]"

set list [open $eco_dir/spares_used.tsv w]
puts $list "instance\tgroup\tkind\tpin\tnet"
foreach {cell master} $spares {
  lassign [split $cell _] prefix column row kind
  foreach iterm [[$block findInst $cell] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || $pin in {CLK SI SE}} continue
    puts $list "$cell\t${column}_$row\t$kind\t$pin\t[[$iterm getNet] getName]"
  }
}
close $list

# HOLD AND SETUP BEFORE ROUTING
# The new endpoints on placement estimates, at FF for hold in both modes and at SS for setup
estimate_parasitics -placement
set endpoints [list spare_c06_r02_flop/D spare_c06_r02_flop/SI [string map {\\ {}} $next_in_chain]/SI]
foreach entry {0 1} {
  lappend endpoints "u_link.u_reply_fifo.storage\[$entry\]\[12\]\$_DFFE_PP_/D"
}
proc endpoint_slacks {endpoints stage} {
  global hold_margin
  foreach name $endpoints {
    set pin [get_pins $name]
    foreach {scene kind} {ff min shift_ff min ss max} {
      set path [find_timing_paths -to $pin -scenes $scene -path_delay $kind]
      if {$path eq ""} {
        puts [format "eco: %-6s %-5s none at %s" $stage $scene $name]
        continue
      }
      set slack [get_property $path slack]
      puts [format "eco: %-6s %-8s %s slack %7.2f ps at %s" $stage $scene [expr {$kind eq "min" ? "hold" : "setup"}] \
        $slack $name]
      if {$kind eq "min" && $slack < $hold_margin} {
        fail "$name misses hold at $scene by [format %.2f [expr {$hold_margin - $slack}]] ps against the margin"
      }
      if {$kind eq "max" && $slack < 0} {
        fail "$name misses setup at $scene by [format %.2f [expr {-$slack}]] ps"
      }
    }
  }
}
endpoint_slacks $endpoints placed
report_checks -scenes ff -path_delay min -to [get_pins spare_c06_r02_flop/D] -format full_clock_expanded
report_checks -scenes ss -path_delay max -to [get_pins spare_c06_r02_flop/D] -format full_clock_expanded

# ATTRIBUTES THAT A DEF DOES NOT CARRY
# The routed layout is read back from a DEF, so the cells and nets that are dont_touch are listed for it
set list [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $list "net [$net getName]"
  }
}
close $list

write_def $eco_dir/edit.def
