set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# FRESH SESSION
# The written constraints with the hand-off netlist and parasitics alone, as the level above reads them
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set views [concat $corner_libs($corner) $macro_libs]
foreach lib $views {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design dbe_slice

set files $::env(CHECK_SDC)
foreach file $files {
  set mode [file rootname [file tail $file]]
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $views
}

utl::teeStringBegin
read_spef $::env(CHECK_SPEF)
set log [utl::teeStringEnd]
set faults [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\] .*$} $log]

# SOURCED FILES
# A hand-off file stands alone, so it may source nothing
set files [lmap file $files {
  if {![file exists $file]} {
    lappend faults "$file: no such file"
    continue
  }
  set file
}]
foreach file $files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    lappend faults "$file sources another file: [string trim $line]"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
foreach file $files {
  set mode [file rootname [file tail $file]]
  if {[catch {read_checked_sdc $file $mode} message]} {
    lappend faults $message
  }
}

# SLACK UNDER THE WRITTEN CONSTRAINTS
foreach file $files {
  set mode [file rootname [file tail $file]]
  if {[lsearch -exact [lmap scene [sta::scenes] { $scene name }] ${mode}_$corner] < 0} continue
  set_mode $mode
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -scenes ${mode}_$corner -path_delay $side -group_path_count 1]
    if {[llength $ends]} {
      set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      puts [format "sdc check %s: %s %s worst slack %.2f ps" $corner [file tail $file] $check $worst]
    }
  }
}

# VERDICT
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
foreach fault $faults {
  puts "sdc check $corner: $fault"
}
puts "sdc check $corner: [llength $files] files read on the netlist and parasitics, [llength $faults] faults: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
