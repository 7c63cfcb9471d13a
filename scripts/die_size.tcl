source [file dirname [info script]]/../flow/settings.tcl
puts [join $die_size]
