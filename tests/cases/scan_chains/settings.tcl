source [file dirname [file normalize [info script]]]/../../../flow/settings.tcl
set scan_chain_count 2
set scan_chain_max_length 6
