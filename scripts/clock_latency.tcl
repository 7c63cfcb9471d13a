set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(CLOCK_MODE)

# CORNERS
# The kit has slow, typical and fast views of every cell, and the memories have a typical view only
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(CLOCK_DB)
read_sdc $root/constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Both figures take every clock path late, so the early derate is raised to the late one. The spread of
# arrivals is then the tree's own, scaled like the insertion delay.
set_timing_derate -early 1.05
set_timing_derate -late 1.05

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# TREE
# A clock whose port reaches its registers through no buffer or inverter has no tree to judge
foreach clock [all_clocks] {
  set cells [get_fanout -from [get_property $clock sources] -only_cells]
  set buffers [llength [lsearch -all -regexp [lmap cell $cells { get_property $cell ref_name }] {^(BUF|INV|CKINV)}]]
  puts "tree $mode [get_name $clock] $buffers"
}

# LATENCY
# The report gives the earliest and latest arrival at register clock pins in two columns of seven characters
foreach corner $corners {
  utl::redirectStringBegin
  report_clock_latency -corner $corner -digits 2
  set text [utl::redirectStringEnd]
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock] || [regexp {^(rise|fall) -> } $line -> edge] || $edge ne "rise"} {
      continue
    }
    set earliest [string trim [string range $line 0 6]]
    set latest [string trim [string range $line 8 14]]
    if {[regexp {network latency (\S+)$} $line -> pin]} {
      if {$earliest ne ""} {
        set first_pin $pin
      } else {
        set last_pin $pin
      }
    } elseif {[regexp { latency$} $line] && ![regexp {source latency$} $line]} {
      puts "latency $mode $corner $clock $earliest $latest $first_pin $last_pin"
    }
  }
}
