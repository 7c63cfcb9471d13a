// Unit testbench of real_split, sideband_sep and power_integ in a chain, against the model's vectors.

module backend_tb;

  localparam int MAX_OPS = 65536;
  localparam int MAX_WORDS = 16384;
  localparam int TIMEOUT = 200000;

  // OPERATIONS
  localparam logic [7:0] END = 8'h00;
  localparam logic [7:0] FRAME = 8'h01;
  localparam logic [7:0] IDLE = 8'h03;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] TABLE_WRITE = 8'h05;
  localparam logic [7:0] TABLE_READ = 8'h06;
  localparam logic [7:0] SWAP = 8'h07;
  localparam logic [7:0] CHECK = 8'h08;
  localparam logic [7:0] READY = 8'h09;
  localparam logic [7:0] LINK_RESET = 8'h0a;
  localparam logic [7:0] CLOCK = 8'h0b;

  // CLOCKS AND RESET
  // clk is gated from mem_clk like the data-path branch of the core, by a latch open in the low phase.
  logic mem_clk = 1'b0;
  logic clk;
  logic clock_enable = 1'b1;
  logic clock_gate = 1'b1;
  logic rst_n = 1'b0;

  always #0.5 mem_clk = !mem_clk;

  always_latch begin
    if (!mem_clk)
      clock_gate = clock_enable;
  end

  assign clk = mem_clk & clock_gate;

  // FFT SIDE
  logic               fft_frame_start = 1'b0;
  logic               fft_frame_end = 1'b0;
  logic [7:0]         fft_frame_info = 8'd0;
  logic [7:0]         fft_bin = 8'd0;
  logic signed [15:0] fft_lo_re = '0;
  logic signed [15:0] fft_lo_im = '0;
  logic signed [15:0] fft_hi_re = '0;
  logic signed [15:0] fft_hi_im = '0;

  // REGISTERS AND COMMANDS
  logic [23:0] integ_length = 24'd8;
  logic [4:0]  power_shift = 5'd0;
  logic [15:0] sample_stamp = 16'd0;
  logic        swap_request = 1'b0;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [7:0]  table_address = 8'd0;
  logic [63:0] table_write_data = 64'd0;
  logic        table_read_valid;
  logic [63:0] table_read_data;
  logic        bank_select;
  logic        swap_pending;
  logic        integrating;
  logic        overflow_header;
  logic        integration_dropped;
  logic        readout_active;

  // LINK SIDE
  logic        spectrum_valid;
  logic [63:0] spectrum_data;
  logic        spectrum_last;
  logic        spectrum_ready = 1'b0;
  logic        link_reset_seen = 1'b0;

  // CHAIN
  logic               split_valid;
  logic               split_frame_start;
  logic               split_frame_end;
  logic [7:0]         split_frame_info;
  logic [7:0]         split_bin;
  logic signed [15:0] split_a_re;
  logic signed [15:0] split_a_im;
  logic signed [15:0] split_b_re;
  logic signed [15:0] split_b_im;
  logic               sep_valid;
  logic               sep_frame_start;
  logic               sep_frame_end;
  logic [7:0]         sep_frame_info;
  logic [7:0]         sep_bin;
  logic signed [15:0] sep_usb_re;
  logic signed [15:0] sep_usb_im;
  logic signed [15:0] sep_lsb_re;
  logic signed [15:0] sep_lsb_im;
  logic               sep_clipped;
  logic               sep_strobe_start;
  logic               sep_slot_ahead;

  real_split u_split (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_frame_start  (fft_frame_start),
    .in_frame_end    (fft_frame_end),
    .in_frame_info   (fft_frame_info),
    .in_bin          (fft_bin),
    .in_lo_re        (fft_lo_re),
    .in_lo_im        (fft_lo_im),
    .in_hi_re        (fft_hi_re),
    .in_hi_im        (fft_hi_im),
    .out_valid       (split_valid),
    .out_frame_start (split_frame_start),
    .out_frame_end   (split_frame_end),
    .out_frame_info  (split_frame_info),
    .out_bin         (split_bin),
    .out_a_re        (split_a_re),
    .out_a_im        (split_a_im),
    .out_b_re        (split_b_re),
    .out_b_im        (split_b_im)
  );

  sideband_sep u_sep (
    .clk              (clk),
    .mem_clk          (mem_clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .in_valid         (split_valid),
    .in_frame_start   (split_frame_start),
    .in_frame_end     (split_frame_end),
    .in_frame_info    (split_frame_info),
    .in_bin           (split_bin),
    .in_a_re          (split_a_re),
    .in_a_im          (split_a_im),
    .in_b_re          (split_b_re),
    .in_b_im          (split_b_im),
    .bank_select      (bank_select),
    .swap_pending     (swap_pending),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .out_valid        (sep_valid),
    .out_frame_start  (sep_frame_start),
    .out_frame_end    (sep_frame_end),
    .out_frame_info   (sep_frame_info),
    .out_bin          (sep_bin),
    .out_usb_re       (sep_usb_re),
    .out_usb_im       (sep_usb_im),
    .out_lsb_re       (sep_lsb_re),
    .out_lsb_im       (sep_lsb_im),
    .out_clipped      (sep_clipped),
    .strobe_start     (sep_strobe_start),
    .slot_ahead       (sep_slot_ahead)
  );

  power_integ u_integ (
    .clk             (clk),
    .mem_clk         (mem_clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .in_valid        (sep_valid),
    .in_frame_start  (sep_frame_start),
    .in_frame_end    (sep_frame_end),
    .in_frame_info   (sep_frame_info),
    .in_bin          (sep_bin),
    .in_usb_re       (sep_usb_re),
    .in_usb_im       (sep_usb_im),
    .in_lsb_re       (sep_lsb_re),
    .in_lsb_im       (sep_lsb_im),
    .in_clipped      (sep_clipped),
    .integ_length    (integ_length),
    .power_shift     (power_shift),
    .sample_stamp    (sample_stamp),
    .swap_request    (swap_request),
    .sep_strobe_start (sep_strobe_start),
    .sep_slot_ahead  (sep_slot_ahead),
    .bank_select     (bank_select),
    .swap_pending    (swap_pending),
    .integrating     (integrating),
    .overflow_header (overflow_header),
    .integration_dropped (integration_dropped),
    .readout_active  (readout_active),
    .spectrum_valid  (spectrum_valid),
    .spectrum_data   (spectrum_data),
    .spectrum_last   (spectrum_last),
    .spectrum_ready  (spectrum_ready),
    .link_reset_seen (link_reset_seen)
  );

  // VECTORS
  logic [79:0] ops [MAX_OPS];
  logic [64:0] expected [MAX_WORDS];
  logic [31:0] counts [2];
  int          op_count;
  int          word_count;
  int          errors = 0;
  int          table_checks = 0;
  int          status_checks = 0;

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/backend";
    $readmemh({cases, "/counts.hex"}, counts);
    $readmemh({cases, "/stimulus.hex"}, ops);
    $readmemh({cases, "/expected.hex"}, expected);
    op_count = int'(counts[0]);
    word_count = int'(counts[1]);
  end

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      bitrev8[i] = value[7-i];
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, text);
  endtask

  // KNOWN CONTROL
  // From the cycle after reset on, no control output may be unknown in a four-state run.
  logic reset_seen = 1'b0;

  always @(posedge mem_clk) begin
    reset_seen <= rst_n;
    if (reset_seen && $isunknown({split_valid, split_frame_start, split_frame_end, sep_valid, sep_frame_start,
                                  sep_frame_end, bank_select, swap_pending, integrating, readout_active,
                                  spectrum_valid, table_read_valid}))
      report("a control output is unknown");
    if (reset_seen && spectrum_valid && $isunknown({spectrum_last, spectrum_data}))
      report("spectrum word or last unknown while valid");
  end

  // SPECTRUM CHECK
  // A link reset arms after the given number of words of the next packet, drops ready and shows the reset.
  int  received = 0;
  int  packet_words = 0;
  int  overflow_headers = 0;
  int  flagged_headers = 0;
  int  drop_pulses = 0;
  int  counted_drops = 0;
  logic spectrum_packet = 1'b0;
  int  cut_at = 0;
  int  reset_hold = 0;
  int  ready_mode = 0;

  always @(posedge clk)
    if (rst_n && overflow_header)
      overflow_headers <= overflow_headers + 1;

  always @(posedge clk)
    if (rst_n && integration_dropped)
      drop_pulses <= drop_pulses + 1;

  always @(posedge mem_clk) begin
    if (rst_n && spectrum_valid && spectrum_ready) begin
      if (received >= word_count)
        report($sformatf("extra spectrum word %016h", spectrum_data));
      else if ({spectrum_last, spectrum_data} !== expected[received])
        report($sformatf("spectrum word %0d (packet word %0d) is %0d/%016h, expected %0d/%016h", received,
                         packet_words, spectrum_last, spectrum_data, expected[received][64],
                         expected[received][63:0]));
      received <= received + 1;
      if (packet_words == 0 && spectrum_data[63:56] == 8'h90 && spectrum_data[51])
        flagged_headers <= flagged_headers + 1;
      if (packet_words == 0)
        spectrum_packet <= spectrum_data[63:56] == 8'h90;
      if (packet_words == 1 && spectrum_packet)
        counted_drops <= counted_drops + int'(spectrum_data[15:0]);
      if (cut_at != 0 && packet_words + 1 == cut_at) begin
        cut_at <= 0;
        packet_words <= 0;
        reset_hold <= 4;
      end else if (spectrum_last) begin
        packet_words <= 0;
      end else begin
        packet_words <= packet_words + 1;
      end
    end else if (reset_hold != 0) begin
      reset_hold <= reset_hold - 1;
    end
  end

  always @(posedge mem_clk) begin
    link_reset_seen <= reset_hold != 0 || (cut_at != 0 && spectrum_valid && spectrum_ready && packet_words + 1 == cut_at);
  end

  always @(posedge mem_clk) begin
    if (reset_hold != 0 || (cut_at != 0 && spectrum_valid && spectrum_ready && packet_words + 1 == cut_at))
      spectrum_ready <= 1'b0;
    else if (ready_mode == 0)
      spectrum_ready <= 1'b1;
    else if (ready_mode == 1)
      spectrum_ready <= 1'($urandom_range(1));
    else
      spectrum_ready <= 1'b0;
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic idle_cycle();
    @(negedge mem_clk);
    fft_frame_start = 1'b0;
    fft_frame_end = 1'b0;
    fft_frame_info = 8'($urandom);
    fft_bin = 8'($urandom);
    fft_lo_re = 16'($urandom);
    fft_lo_im = 16'($urandom);
    fft_hi_re = 16'($urandom);
    fft_hi_im = 16'($urandom);
    swap_request = 1'b0;
    table_request = 1'b0;
  endtask

  task automatic run_frame(inout int index);
    logic [63:0] payload;
    int          cut;
    int          first;
    payload = ops[index][63:0];
    cut = int'(payload[16:8]);
    first = index + 1;
    if (payload[2])
      sample_stamp = payload[47:32];
    for (int p = 0; p < 256 && (cut == 0 || p < cut); p++) begin
      logic [7:0]  k;
      logic [63:0] word;
      k = bitrev8(8'(p));
      word = ops[first + int'(k)][63:0];
      @(negedge mem_clk);
      fft_frame_start = p == 0;
      fft_frame_end = p == 255;
      fft_frame_info = p == 255 ? payload[7:0] : 8'($urandom);
      fft_bin = k;
      fft_lo_re = word[15:0];
      fft_lo_im = word[31:16];
      fft_hi_re = word[47:32];
      fft_hi_im = word[63:48];
      swap_request = 1'b0;
      table_request = 1'b0;
    end
    index = first + 256;
  endtask

  task automatic table_access(input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge mem_clk);
    fft_frame_start = 1'b0;
    fft_frame_end = 1'b0;
    table_request = 1'b1;
    table_write = write;
    table_address = address;
    table_write_data = write ? data : 64'($urandom);
    @(negedge mem_clk);
    table_request = 1'b0;
    if (!write) begin
      repeat (2) @(negedge mem_clk);
      if (!table_read_valid)
        report("no table read data three cycles after the request");
      else if (table_read_data !== data)
        report($sformatf("table word %0d reads %016h, expected %016h", address, table_read_data, data));
      table_checks++;
    end
  endtask

  initial begin
    int index;
    int waited;
    index = 0;
    repeat (6) @(negedge mem_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge mem_clk);

    while (1) begin
      logic [7:0]  code;
      logic [63:0] payload;
      code = ops[index][79:72];
      payload = ops[index][63:0];
      if (code == END)
        break;
      case (code)
        FRAME: run_frame(index);
        IDLE: begin
          repeat (int'(payload[31:0])) idle_cycle();
          index++;
        end
        CONFIG: begin
          integ_length = payload[23:0];
          power_shift = payload[28:24];
          idle_cycle();
          index++;
        end
        TABLE_WRITE: begin
          table_access(1'b1, ops[index][71:64], payload);
          index++;
        end
        TABLE_READ: begin
          table_access(1'b0, ops[index][71:64], payload);
          index++;
        end
        SWAP: begin
          @(negedge mem_clk);
          swap_request = 1'b1;
          idle_cycle();
          idle_cycle();
          index++;
        end
        CHECK: begin
          idle_cycle();
          if ({bank_select, swap_pending, integrating} !== payload[2:0])
            report($sformatf("bank_select, swap_pending, integrating are %b, expected %b",
                             {bank_select, swap_pending, integrating}, payload[2:0]));
          status_checks++;
          index++;
        end
        READY: begin
          ready_mode = int'(payload[1:0]);
          idle_cycle();
          index++;
        end
        LINK_RESET: begin
          cut_at = int'(payload[15:0]);
          idle_cycle();
          index++;
        end
        CLOCK: begin
          clock_enable = payload[0];
          repeat (2) idle_cycle();
          index++;
        end
        default: begin
          report($sformatf("unknown operation %02h at %0d", code, index));
          index++;
        end
      endcase
      if (index >= op_count)
        break;
    end

    waited = 0;
    while ((received < word_count || readout_active) && waited < TIMEOUT) begin
      idle_cycle();
      waited++;
    end
    repeat (100) idle_cycle();
    if (received != word_count)
      report($sformatf("%0d spectrum words received, %0d expected", received, word_count));
    if (readout_active)
      report("readout still active at the end");
    if (overflow_headers != flagged_headers)
      report($sformatf("%0d overflow header pulses, %0d headers sent with the overflow flag", overflow_headers,
                       flagged_headers));
    if (drop_pulses != counted_drops)
      report($sformatf("%0d integration dropped pulses, %0d drops counted in the headers", drop_pulses,
                       counted_drops));

    $display("backend unit: %0d spectrum words, %0d table reads, %0d status checks", received, table_checks,
             status_checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
