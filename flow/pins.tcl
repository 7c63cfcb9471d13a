# The chip's top routes to every slice's pins in release 3.0's order, so each pin keeps its edge, layer and place in
# the order along that edge. Each edge's group moved as a whole to the derivative's outline: the ADC ports and the
# link keep their distance from the middle of the west and east edges, and the south pins, core_clk with scan_clk
# beside it, end west of the south macro row.
source $flow_dir/pin_places.tcl
