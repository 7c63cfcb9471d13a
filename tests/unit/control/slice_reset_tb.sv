// Short run of the whole slice: outputs known after reset, a scan with a raw capture and its spectra, then idle.
module slice_reset_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic adca_clk = 1'b0;
  logic adcb_clk = 1'b0;
  logic link_clk = 1'b0;

  always #500 core_clk = ~core_clk;
  always #3200 link_clk = ~link_clk;

  initial begin
    #130;
    forever #1000 adca_clk = ~adca_clk;
  end

  initial begin
    #770;
    forever #1000 adcb_clk = ~adcb_clk;
  end

  // PORTS
  logic        core_rst_n = 1'b0;
  logic        adca_rst_n = 1'b0;
  logic        adcb_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        adca_valid = 1'b0;
  logic        adcb_valid = 1'b0;
  logic [31:0] adca_data = '0;
  logic [31:0] adcb_data = '0;
  logic [63:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tready;
  logic [63:0] tx_tdata;
  logic        tx_tvalid;
  logic        tx_tlast;
  logic        tx_tready = 1'b1;
  logic [15:0] scan_out;

  dbe_slice u_slice (
    .adca_clk       (adca_clk),
    .adca_rst_n     (adca_rst_n),
    .adca_valid     (adca_valid),
    .adca_data      (adca_data),
    .adcb_clk       (adcb_clk),
    .adcb_rst_n     (adcb_rst_n),
    .adcb_valid     (adcb_valid),
    .adcb_data      (adcb_data),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_rx_tdata  (rx_tdata),
    .link_rx_tvalid (rx_tvalid),
    .link_rx_tlast  (rx_tlast),
    .link_rx_tready (rx_tready),
    .link_tx_tdata  (tx_tdata),
    .link_tx_tvalid (tx_tvalid),
    .link_tx_tlast  (tx_tlast),
    .link_tx_tready (tx_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .frame_strobe   (frame_strobe),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", what, $time);
    end
  endtask

  // ADC SOURCES
  // IF-A carries sample s as s and IF-B as 3s, both modulo 256
  logic       streams_on = 1'b0;
  logic [7:0] sample_a = '0;
  logic [7:0] sample_b = '0;

  always @(posedge adca_clk) begin
    #500;
    if (!streams_on) begin
      sample_a = '0;
    end
    adca_valid <= streams_on;
    adca_data <= {sample_a + 8'd3, sample_a + 8'd2, sample_a + 8'd1, sample_a};
    if (streams_on) begin
      sample_a += 8'd4;
    end
  end

  always @(posedge adcb_clk) begin
    #400;
    if (!streams_on) begin
      sample_b = '0;
    end
    adcb_valid <= streams_on;
    adcb_data <= {sample_b + 8'd9, sample_b + 8'd6, sample_b + 8'd3, sample_b};
    if (streams_on) begin
      sample_b += 8'd12;
    end
  end

  // UNKNOWN VALUES
  bit watching = 1'b0;
  int unknown_outputs = 0;
  int unknown_enables = 0;

  always @(posedge core_clk) begin
    if (watching) begin
      if ($isunknown({rx_tready, tx_tvalid, tx_tlast, scan_out}) || tx_tvalid && $isunknown(tx_tdata)) begin
        unknown_outputs++;
      end
      if ($isunknown({u_slice.dp_enable, u_slice.mem_enable, u_slice.link_wake, u_slice.u_adca_rx.gate_enable,
                      u_slice.u_adcb_rx.gate_enable})) begin
        unknown_enables++;
      end
    end
  end

  // PACKETS OUT
  int          packet_words = 0;
  logic        in_spectrum = 1'b0;
  logic [63:0] spectrum_headers [$];
  int          spectrum_lengths [$];
  logic [63:0] response_headers [$];
  logic [63:0] read_words [$];

  always @(posedge link_clk) begin
    if (watching && tx_tvalid && tx_tready) begin
      if (packet_words == 0) begin
        in_spectrum = tx_tdata[63:56] == 8'h90;
        if (in_spectrum) begin
          spectrum_headers.push_back(tx_tdata);
        end else begin
          response_headers.push_back(tx_tdata);
        end
      end else if (!in_spectrum) begin
        read_words.push_back(tx_tdata);
      end
      packet_words++;
      if (tx_tlast) begin
        if (in_spectrum) begin
          spectrum_lengths.push_back(packet_words);
        end
        packet_words = 0;
      end
    end
  end

  function automatic bit response_is(input int index, input logic [7:0] kind, input logic [7:0] tag,
                                     input logic [7:0] status);
    if (index >= response_headers.size()) begin
      return 1'b0;
    end
    return response_headers[index][63:56] == kind && response_headers[index][55:48] == tag
           && response_headers[index][47:40] == status;
  endfunction

  // Capture words hold eight consecutive samples from a multiple of 8, and IF-B's word holds three times IF-A's
  // samples of the same instants
  function automatic bit capture_matches(input int count);
    logic [7:0] base;
    if (read_words.size() != 2 * count) begin
      return 1'b0;
    end
    base = read_words[0][7:0];
    if (base[2:0] != 3'd0) begin
      return 1'b0;
    end
    for (int w = 0; w < count; w++) begin
      for (int i = 0; i < 8; i++) begin
        if (read_words[w][8 * i +: 8] != 8'(base + 8'(8 * w + i))
            || read_words[count + w][8 * i +: 8] != 8'(8'd3 * read_words[w][8 * i +: 8])) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // PACKETS IN
  task automatic send(input logic [63:0] word, input logic last);
    @(posedge link_clk);
    #100;
    rx_tdata = word;
    rx_tvalid = 1'b1;
    rx_tlast = last;
    do begin
      @(posedge link_clk);
    end while (!rx_tready);
    #100;
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] tag, input logic [31:0] address, input logic [63:0] value);
    send({8'h01, tag, 7'd0, 9'd1, address}, 1'b0);
    send(value, 1'b1);
  endtask

  // SEQUENCE
  initial begin
    #20000;
    adca_rst_n = 1'b1;
    adcb_rst_n = 1'b1;
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #13000;
    watching = 1'b1;

    // Eight frames an integration, unit weights on IF-A and IF-B, then a swap
    write_register(8'h11, 32'h3, 64'd8);
    send({8'h01, 8'h12, 7'd0, 9'd256, 32'h1000}, 1'b0);
    for (int k = 0; k < 256; k++) begin
      send({16'd0, 16'd16384, 16'd0, 16'd16384}, k == 255);
    end
    write_register(8'h13, 32'h2, 64'd1);
    #2000000;
    check(!u_slice.dp_enable && !u_slice.mem_enable && !u_slice.link_wake, "idle after the configuration");

    // One scan with a strobe, ended in mid-frame
    streams_on = 1'b1;
    #100000;
    @(posedge core_clk);
    #300;
    frame_strobe = 1'b1;
    repeat (2) @(posedge core_clk);
    #300;
    frame_strobe = 1'b0;
    #1000000;
    write_register(8'h14, 32'h2, 64'd2);
    send({8'h02, 8'h15, 7'd0, 9'd8, 32'h2000}, 1'b1);
    #2000000;
    send({8'h02, 8'h16, 7'd0, 9'd8, 32'h2000}, 1'b1);
    send({8'h02, 8'h17, 7'd0, 9'd8, 32'h2100}, 1'b1);
    #2900000;
    streams_on = 1'b0;
    #6000000;

    check(unknown_outputs == 0, "no unknown output after reset");
    check(unknown_enables == 0, "no unknown clock gate enable after reset");
    check(response_is(0, 8'h81, 8'h11, 8'h00) && response_is(1, 8'h81, 8'h12, 8'h00)
          && response_is(2, 8'h81, 8'h13, 8'h00) && response_is(3, 8'h81, 8'h14, 8'h00), "write responses ok");
    check(response_is(4, 8'h82, 8'h15, 8'h04), "capture read while the capture runs is busy");
    check(response_is(5, 8'h82, 8'h16, 8'h00) && response_is(6, 8'h82, 8'h17, 8'h00) && read_words.size() == 16,
          "capture reads return eight words each");
    check(capture_matches(8), "captured IF-A and IF-B samples from a word boundary, paired");
    check(spectrum_headers.size() == 3 && spectrum_lengths.size() == 3, "three spectra");
    if (spectrum_headers.size() == 3 && spectrum_lengths.size() == 3) begin
      check(spectrum_lengths[0] == 258 && spectrum_lengths[1] == 258 && spectrum_lengths[2] == 258,
            "spectra of 258 words");
      check(spectrum_headers[0][55:48] == 8'h00 && spectrum_headers[0][31:0] == 32'd8,
            "first spectrum holds eight frames");
      check(spectrum_headers[1][55:48] == 8'h00 && spectrum_headers[1][31:0] == 32'd8,
            "second spectrum holds eight frames");
      check(spectrum_headers[2][49] && spectrum_headers[2][31:0] < 32'd8, "the scan end closes a short spectrum");
    end
    check(!u_slice.dp_enable && !u_slice.mem_enable && !u_slice.link_wake, "idle after the scan");
    check(!u_slice.u_adca_rx.gate_enable && !u_slice.u_adcb_rx.gate_enable, "write branches stopped after the scan");

    $display("slice reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "slice reset run failed");
    end
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "slice reset run timed out");
  end

endmodule
