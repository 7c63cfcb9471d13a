// Applies the resets from an unknown start and alone in mid-traffic, counting unknown control outputs and STATUS bits.
module reset_check_tb;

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

  // ADC SOURCES
  // Data and valid change 500 ps after the forwarded edge, inside the pins' window
  logic       streams_on = 1'b0;
  logic [7:0] sample_a = '0;
  logic [7:0] sample_b = '0;

  always @(posedge adca_clk) begin
    #500;
    adca_valid <= streams_on;
    adca_data <= {sample_a + 8'd3, sample_a + 8'd2, sample_a + 8'd1, sample_a};
    sample_a += 8'd4;
  end

  always @(posedge adcb_clk) begin
    #500;
    adcb_valid <= streams_on;
    adcb_data <= {sample_b + 8'd9, sample_b + 8'd6, sample_b + 8'd3, sample_b};
    sample_b += 8'd12;
  end

  // UNKNOWN OUTPUTS
  // Sampled in the middle of each core cycle, from the end of the first reset pulse on
  string phase = "power-up";
  bit    watching = 1'b0;
  int    samples = 0;
  int    unknown = 0;
  int    unknown_by_output [4] = '{0, 0, 0, 0};
  int    words_out = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown({rx_tready, tx_tvalid, tx_tlast, scan_out})) begin
        if (unknown < 5) begin
          $display("unknown at %0t ps during %s: tready %b tvalid %b tlast %b scan_out %b", $time, phase, rx_tready,
                   tx_tvalid, tx_tlast, scan_out);
        end
        unknown++;
      end
      unknown_by_output[0] += $isunknown(rx_tready);
      unknown_by_output[1] += $isunknown(tx_tvalid);
      unknown_by_output[2] += $isunknown(tx_tlast);
      unknown_by_output[3] += $isunknown(scan_out);
    end
  end

  always @(posedge link_clk) begin
    if (tx_tvalid === 1'b1 && tx_tready) begin
      words_out++;
    end
  end

  // STATUS READS
  // A header is the first word after tlast, or after a link reset, which may cut a packet. The STATUS word is the
  // word after a read response header for address 0x1 without tlast, which only a response with status 0 has.
  int status_requests = 0;
  int status_reads = 0;
  int status_unknown = 0;
  bit packet_start = 1'b1;
  bit status_word_next = 1'b0;

  function automatic string unknown_bits(input logic [63:0] word);
    string bits = "";
    for (int position = 63; position >= 0; position--) begin
      if ($isunknown(word[position])) begin
        bits = {bits, $sformatf(" %0d", position)};
      end
    end
    return bits;
  endfunction

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      packet_start = 1'b1;
      status_word_next = 1'b0;
    end else if (tx_tvalid === 1'b1 && tx_tready) begin
      if (status_word_next) begin
        status_reads++;
        if ($isunknown(tx_tdata)) begin
          if (status_unknown < 5) begin
            $display("unknown STATUS bits at %0t ps after %s:%s", $time, phase, unknown_bits(tx_tdata));
          end
          status_unknown++;
        end
      end
      status_word_next = packet_start && tx_tdata[63:56] === 8'h82 && tx_tdata[31:0] === 32'h1
                         && tx_tlast === 1'b0;
      packet_start = tx_tlast === 1'b1;
    end
  end

  // LINK REQUESTS
  task automatic send(input logic [63:0] word, input logic last);
    @(posedge link_clk);
    #1000;
    rx_tdata = word;
    rx_tvalid = 1'b1;
    rx_tlast = last;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge link_clk);
      if (rx_tready === 1'b1) begin
        break;
      end
    end
    #1000;
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
  endtask

  // A register write and a STATUS read, which the core answers
  task automatic traffic(input logic [7:0] tag);
    send({8'h01, tag, 7'd0, 9'd1, 32'h3}, 1'b0);
    send(64'd8, 1'b1);
    send({8'h02, tag + 8'd1, 7'd0, 9'd1, 32'h1}, 1'b1);
    status_requests++;
  endtask

  // Each reset is held for eight cycles of its own clock
  task automatic pulse(input string name, ref logic reset, input int hold_ps);
    phase = name;
    #300;
    reset = 1'b0;
    #(hold_ps);
    reset = 1'b1;
    fork
      traffic(8'h40);
    join_none
    #4000000;
    $display("reset check: %s done, %0d unknown of %0d samples", name, unknown, samples);
  endtask

  // SEQUENCE
  initial begin
    #60000;
    watching = 1'b1;
    link_rst_n = 1'b1;
    #2100;
    adca_rst_n = 1'b1;
    adcb_rst_n = 1'b1;
    #1300;
    core_rst_n = 1'b1;

    // Traffic on the link, then a scan with a strobe
    #20000;
    traffic(8'h10);
    streams_on = 1'b1;
    #200000;
    @(posedge core_clk);
    #300;
    frame_strobe = 1'b1;
    @(posedge core_clk);
    #300;
    frame_strobe = 1'b0;
    #2000000;
    $display("reset check: power-up done, %0d unknown of %0d samples", unknown, samples);

    // Each reset alone while the scan and the link run
    pulse("core reset", core_rst_n, 8000);
    pulse("adca reset", adca_rst_n, 16000);
    pulse("adcb reset", adcb_rst_n, 16000);
    pulse("link reset", link_rst_n, 51200);
    streams_on = 1'b0;
    #2000000;

    $display("reset check: unknown link_rx_tready %0d, link_tx_tvalid %0d, link_tx_tlast %0d, scan_out %0d",
             unknown_by_output[0], unknown_by_output[1], unknown_by_output[2], unknown_by_output[3]);
    $display("reset check: %0d words left the link", words_out);
    $display("reset check: %0d STATUS reads of %0d requested, %0d with unknown bits", status_reads, status_requests,
             status_unknown);
    $display("reset check: %0d unknown of %0d samples", unknown, samples);
    $finish;
  end

  initial begin
    #100us;
    $display("reset check: watchdog at 100 us");
    $finish;
  end

endmodule
