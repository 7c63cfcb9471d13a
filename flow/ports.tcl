# PORT GROUPS
# Each group with the mode and clock that time it; the scan ports are clocked only while the chains shift
set port_groups {
  {{ADC A} func adca_clk {adca_data[*] adca_valid}}
  {{ADC B} func adcb_clk {adcb_data[*] adcb_valid}}
  {{link inputs} func link_clk {link_rx_tdata[*] link_rx_tvalid link_rx_tlast link_tx_tready}}
  {{link outputs} func link_clk {link_tx_tdata[*] link_tx_tvalid link_tx_tlast link_rx_tready}}
  {{frame strobe} func core_clk {frame_strobe}}
  {scan shift scan_clk {scan_in[*] scan_out[*]}}
}
