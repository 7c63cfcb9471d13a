# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# REPAIR
# The ports under case analysis (scan_en, scan_mode) get buffer trees too
proc repair_limits {} {
  repair_design -case_ports
}

# Repair on extracted wires: each round is routed and extracted again, and kept only if it gains
proc repair_routed {hold_margin} {
  repair_routed_timing -hold_margin $hold_margin
  finish_route
}

# EXTRACTION
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

proc extract_to_spef {rules file} {
  set_extraction_rules_file $rules
  extract_parasitics -pairs
  write_spef $file
}

# CHECKS
# Opens and loose ends of the wiring, then the router's rule check with its markers in a file
proc check_routed {report} {
  puts "check: [check_wiring] wiring faults"
  detailed_route -check_only -output_drc $report
}

# EDITS ON A ROUTED LAYOUT
# The session opens before the first edit, so that the router knows which nets the edits touch
proc start_edits {} {
  follow_edits
}

# New cells are placed beside their start places, the touched nets routed in detail, and the wires extracted
proc route_edits {} {
  set result [follow_edits -detailed]
  puts "edits: $result"
  return $result
}

# The session closes, and markers that the detailed route left are mended
proc end_edits {} {
  global_route -end_incremental
  puts "edits: [finish_route] markers left"
}
