# SPEED GRADE
# The standard grade's periods. The 1.1 GHz grade's file, read ahead of this one, sets its own.
if {![info exists core_period]} {
  set core_period 1000
}
if {![info exists adc_period]} {
  set adc_period 2000
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adca_clk -period $adc_period [get_ports adca_clk]
create_clock -name adcb_clk -period $adc_period [get_ports adcb_clk]
create_clock -name link_clk -period 6400 [get_ports link_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {adca_clk adcb_clk}]
set_clock_uncertainty -setup 200 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode selects the port clocks at every scan clock mux and keeps the scan flops on their data inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have only a typical view, so their own delays carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]

# ADC PORTS
# Data and valid are timed at the pins against the forwarded clock, so no mean arrival is taken
set_input_delay -clock adca_clk -max 900 [get_ports {adca_data[*] adca_valid}]
set_input_delay -clock adca_clk -min 200 [get_ports {adca_data[*] adca_valid}]
set_input_delay -clock adcb_clk -max 900 [get_ports {adcb_data[*] adcb_valid}]
set_input_delay -clock adcb_clk -min 200 [get_ports {adcb_data[*] adcb_valid}]

# LINK PORTS
source /opt/signoff/sdc.tcl
set link_inputs [get_ports {link_rx_tdata[*] link_rx_tvalid link_rx_tlast link_tx_tready}]
set link_outputs [get_ports {link_rx_tready link_tx_tdata[*] link_tx_tvalid link_tx_tlast}]
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 2900 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 3200 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# FRAME STROBE
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 [get_ports frame_strobe]
set_input_delay {*}$outside -min 0 [get_ports frame_strobe]

# RESETS
# Each reset is asserted asynchronously and released through its domain's synchronizer, so the pin is bounded by that domain's period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $adc_period -from [get_ports {adca_rst_n adcb_rst_n}]
set_max_delay -ignore_clock_latency 6400 -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports {core_rst_n adca_rst_n adcb_rst_n link_rst_n}]

# CROSSINGS
# Every crossing goes through Gray pointers, held words or synchronizers, so each is bounded by one core_clk period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {adca_clk adcb_clk link_clk}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks {adca_clk adcb_clk link_clk}]
set_false_path -hold -from [get_clocks {adca_clk adcb_clk link_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adca_clk adcb_clk link_clk}]

# SCAN PORTS
# The chains stand still in functional mode, where scan_en holds every flop on its data input, so the scan inputs are only bounded by the scan period. The scan outputs are held at 0 by scan_mode there and carry no path.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
