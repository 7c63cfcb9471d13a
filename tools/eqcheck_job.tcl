source [file dirname [info script]]/../flow/settings.tcl
set threads [lindex $argv 0]
set netlist [expr {$argc > 1 ? [lindex $argv 1] : "placed.v"}]
set libs [lmap file [concat $slow_libs $macro_libs] { string cat ' $file ' }]

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/$netlist', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: 'dbe_slice'"
puts "verilog_design2_top: 'dbe_slice'"
puts "liberty_files: \[[join $libs {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \[core_clk, adca_clk, adcb_clk, link_clk, scan_clk\]"
puts "constants: {scan_en: 0, scan_mode: 0}"
puts "control_rule: off"
puts "hints: \['in/stages'\]"
puts "budget_wall_s: 1800"
puts "threads: $threads"
