proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins of one group stay together and in the order given, inside a stretch of one edge
proc pin_group {pins edge from to} {
  set_io_pin_constraint -pin_names $pins -region $edge:[format %.3f $from]-[format %.3f $to]
  set_io_pin_constraint -pin_names $pins -group -order
}

set middle [expr {$die_width / 2}]

# SOUTH EDGE
# The core clock sits at the middle with the scan clock beside it, and the other south pins run west of them
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$middle - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_vertical -location [list [expr {$middle - 2.0}] 0] -force_to_die_boundary
pin_group [concat [bus scan_in 0 15] [bus scan_out 0 15]] bottom [expr {$middle - 40.0}] [expr {$middle - 8.0}]
pin_group {scan_mode scan_en frame_strobe core_rst_n} bottom [expr {$middle - 8.0}] [expr {$middle - 3.0}]

# WEST EDGE
# Each ADC port has the upper or lower half, with its clock amid its data
pin_group [concat [bus adca_data 0 15] adca_valid adca_clk adca_rst_n [bus adca_data 16 31]] \
  left [expr {$die_height / 2 + 2.0}] [expr {$die_height - 10.0}]
pin_group [concat [bus adcb_data 0 15] adcb_valid adcb_clk adcb_rst_n [bus adcb_data 16 31]] \
  left 10.0 [expr {$die_height / 2 - 2.0}]

# EAST EDGE
# The link pins use the stretch between the two macro rows
set low 0.0
set high $die_height
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $die_width - 40.0} continue
  if {[$box yMin] / double($dbu) < $die_height / 2} {
    set low [expr {max($low, [$box yMax] / double($dbu) + 3.0)}]
  } else {
    set high [expr {min($high, [$box yMin] / double($dbu) - 3.0)}]
  }
}
set link_middle [expr {($low + $high) / 2}]
pin_group [concat [bus link_tx_tdata 0 63] link_tx_tvalid link_tx_tlast link_tx_tready] right $low [expr {$link_middle - 1.5}]
pin_group {link_clk link_rst_n} right [expr {$link_middle - 1.5}] [expr {$link_middle + 1.5}]
pin_group [concat link_rx_tready link_rx_tvalid link_rx_tlast [bus link_rx_tdata 0 63]] right [expr {$link_middle + 1.5}] $high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
