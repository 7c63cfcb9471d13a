set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(link_clk)" {3.125e+08 0.5}
set "::so::activity(u_hold.coef\[0\]\$_DFFE_PP_.CLK)" {2e+09 0.5}
set "::so::activity(u_hold.coef\[0\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_hold.coef\[1\]\$_DFFE_PP_.CLK)" {2e+09 0.5}
set "::so::activity(u_hold.coef\[1\]\$_DFFE_PP_.QN)" {2e+07 0.5}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.QN)" {1e+09 0.5}
set "::so::activity(u_count.U7.Y)" {1e+09 0.5}
set "::so::activity(u_link.slot\[1\]\[3\]\$_DFFE_PP_.CLK)" {3.125e+08 0.5}
set "::so::activity(u_link.slot\[1\]\[3\]\$_DFFE_PP_.QN)" {1.5625e+06 0.5}
set "::so::activity(spare_c00_r00_flop.CLK)" {2e+09 0.5}
set "::so::activity(spare_c00_r00_flop.QN)" {0 1}
set "::so::activity(spare_c01_r03_flop.CLK)" {2e+09 0.5}
set "::so::activity(spare_c01_r03_flop.QN)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
