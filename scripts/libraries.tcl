source [file dirname [info script]]/../flow/settings.tcl
puts [join [concat $slow_libs $macro_libs]]
