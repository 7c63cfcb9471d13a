source [file dirname [file normalize [info script]]]/../flow/settings.tcl

# The DEF and netlist of one database, which the checks of cells, chains and power read
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog -remove_cells [list $tap_master] $::env(LAYOUT_NETLIST)
