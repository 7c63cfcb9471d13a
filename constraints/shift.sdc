# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode selects scan_clk at every scan clock mux, opens every clock gate and moves data along the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have only a typical view, so their own delays carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The functional ports carry no data while the chains shift, so they are only bounded by the scan period
set_max_delay 10000 -from [get_ports {adca_data[*] adca_valid adcb_data[*] adcb_valid link_rx_tdata[*]
  link_rx_tvalid link_rx_tlast link_tx_tready frame_strobe}]
set_max_delay 10000 -to [get_ports {link_rx_tready link_tx_tdata[*] link_tx_tvalid link_tx_tlast}]

# RESETS
# Each reset is asserted asynchronously and released through its domain's synchronizer, so the pin is bounded by the scan period and has no hold check
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n adca_rst_n adcb_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adca_rst_n adcb_rst_n link_rst_n}]
