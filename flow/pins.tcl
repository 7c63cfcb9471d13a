# The four slices keep their places at the chip's top, so every pin stays where release 1.0 put it. Release 1.0
# placed them in groups: each ADC port on half of the west edge with its clock amid its data, the link on the east
# edge between the macro rows, core_clk at the middle of the south edge with scan_clk beside it, and the other south
# pins west of them.
source $flow_dir/pin_places.tcl
