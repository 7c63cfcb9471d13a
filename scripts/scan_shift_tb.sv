// Shifts random bits through every scan chain and prints what goes in and comes out in each cycle.
module scan_shift_tb;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Every clock tree runs from scan_clk through its scan mux, and every flop takes its scan input
  dbe_slice u_slice (
    .adca_clk       (1'b0),
    .adca_rst_n     (1'b1),
    .adca_valid     (1'b0),
    .adca_data      (32'd0),
    .adcb_clk       (1'b0),
    .adcb_rst_n     (1'b1),
    .adcb_valid     (1'b0),
    .adcb_data      (32'd0),
    .link_clk       (1'b0),
    .link_rst_n     (1'b1),
    .link_rx_tdata  (64'd0),
    .link_rx_tvalid (1'b0),
    .link_rx_tlast  (1'b0),
    .link_rx_tready (),
    .link_tx_tdata  (),
    .link_tx_tvalid (),
    .link_tx_tlast  (),
    .link_tx_tready (1'b0),
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .frame_strobe   (1'b0),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Inputs change and outputs are read at the falling edge, half a period from either rising edge
  initial begin
    int cycles;
    int seed;
    cycles = 1100;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #5000;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      $display("shift %0d %04h %04h", cycle, scan_in, scan_out);
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
