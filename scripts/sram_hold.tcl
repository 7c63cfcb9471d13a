set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
# Functional mode with propagated clocks and extracted wires, at FF as the hold repair saw it unless another corner
# is given
set corner [expr {[info exists ::env(SRAM_HOLD_CORNER)] ? $::env(SRAM_HOLD_CORNER) : "FF"}]
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(SRAM_HOLD_DB)
read_sdc $root/constraints/func.sdc

# The clock arrivals without the OCV derates, to set the clock tree's own advance apart from the derates
if {[info exists ::env(SRAM_HOLD_NOMINAL)] && $::env(SRAM_HOLD_NOMINAL)} {
  unset_timing_derate
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# The arrival of the rising clock at a register's or a macro's clock pin
proc clock_arrival {pin} {
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [$clock_pin arrival rise min]
    }
  }
  return ""
}

# SRAM INPUTS
# The worst hold path into each data, address and enable pin of every memory, with the launch and capture clock
# arrivals, the macro's hold requirement and the hold buffers on the path
set out [open $::env(SRAM_HOLD_OUT) w]
puts $out [join {macro master pin slack_ps margin_ps launch_clock_ps capture_clock_ps data_ps hold_buffers startpoint} \t]
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} continue
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path_end eq "" || ![$path_end is_check]} continue
    set start [[lindex [$path_end points] 0] pin]
    set launch [clock_arrival $start]
    if {$launch eq ""} {
      set launch [$path_end source_clk_latency]
    }
    set buffers 0
    foreach point [$path_end points] {
      set through [$point pin]
      if {![$through is_top_level_port] && [string match hold* [get_full_name [$through instance]]]} {
        incr buffers
      }
    }
    set buffers [expr {$buffers / 2}]
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%s" [$inst getName] [[$inst getMaster] getName] \
      [get_name $pin] [expr {[$path_end slack] * 1e12}] [expr {[$path_end margin] * 1e12}] [expr {$launch * 1e12}] \
      [expr {[$path_end target_clk_arrival] * 1e12}] [expr {([$path_end data_arrival_time] - $launch) * 1e12}] \
      $buffers [get_full_name $start]]
    incr pins
  }
}
close $out
puts "sram hold: $pins macro input pins written to $::env(SRAM_HOLD_OUT)"
if {!$pins} {
  puts "sram hold: no macro input pin was timed: FAIL"
  exit 1
}
