source [file dirname [file normalize [info script]]]/../../../flow/settings.tcl
set scan_chain_count 2
set scan_chain_max_length 6
set scan_port_trees {core_clk adca_clk}
