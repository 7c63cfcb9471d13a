// Integrates the power of both sidebands over frames and reads closed integrations out as spectrum packets.
module power_integ (
  input  logic               clk,
  input  logic               mem_clk,
  input  logic               rst_n,
  input  logic               test_enable,      // opens the clock gates in shift
  input  logic               in_valid,
  input  logic               in_frame_start,
  input  logic               in_frame_end,
  input  logic [7:0]         in_frame_info,
  input  logic [7:0]         in_bin,
  input  logic signed [15:0] in_usb_re,
  input  logic signed [15:0] in_usb_im,
  input  logic signed [15:0] in_lsb_re,
  input  logic signed [15:0] in_lsb_im,
  input  logic               in_clipped,          // a separation sum of this bin saturated
  input  logic [23:0]        integ_length,
  input  logic [4:0]         power_shift,
  input  logic [15:0]        sample_stamp,
  input  logic               swap_request,
  input  logic               sep_strobe_start,    // a strobe frame's first bin at the separation input
  input  logic               sep_slot_ahead,      // a frame with samples or an alarm from the separation to here
  output logic               bank_select,
  output logic               swap_pending,
  output logic               integrating,
  output logic               overflow_header,     // a header is formed with its overflow flag set
  output logic               integration_dropped, // an integration closes while the last one is read out
  output logic               readout_active,
  output logic               spectrum_valid,
  output logic [63:0]        spectrum_data,
  output logic               spectrum_last,
  input  logic               spectrum_ready,
  input  logic               link_reset_seen
);

  function automatic logic [7:0] bin_at(input logic [7:0] position);
    logic [7:0] half;
    half = {1'b0, position[7:1]};
    if (!position[0])
      bin_at = half;
    else if (half == 8'd0)
      bin_at = 8'd128;
    else
      bin_at = 8'd0 - half;
  endfunction

  // A swap that is pending at a full close must reach the weight banks between the last bin of the closing frame
  // and the first bin of the next one at the separation input. That is SEPARATION_DELAY cycles ahead of this
  // input, and the toggle to bank_select takes one cycle more, so the swap starts at SWAP_BIN.
  localparam int SEPARATION_DELAY = 6;
  localparam logic [7:0] SWAP_BIN = bin_at(8'(255 - SEPARATION_DELAY - 1));

  // FRAME DECISIONS
  logic        frame_start;
  logic        samples;
  logic        alarm;
  logic        strobe;
  logic        ended;            // the frame holds a scan end
  logic        slot;
  logic        armed;            // a strobe came after the reset or the last scan end
  logic        running;          // an integration is running
  logic        holds_slot;       // the running integration holds a slot
  logic        close_at_end;     // this frame takes the last slot
  logic        frame_add;
  logic        frame_first;
  logic [23:0] slots_left;       // one more than the slots still to take
  logic [23:0] frames_added;
  logic        alarm_seen;
  logic [4:0]  integ_shift;
  logic [31:0] frame_count;      // index of the next frame
  logic [31:0] first_stamp;
  logic [15:0] stamp;
  logic [23:0] length;
  logic [31:0] frame_index;
  logic        scan_end;
  logic        take_slot;
  logic        opening;
  logic        add_frame;
  logic        first_add;
  logic        last_slot;
  logic        frame_load;
  logic        frame_clk;

  assign frame_start = in_valid & in_frame_start;
  assign samples = in_frame_info[0];
  assign alarm = in_frame_info[1];
  assign strobe = in_frame_info[2];
  assign ended = in_frame_info[4];
  assign slot = samples | alarm;

  assign length = integ_length < 24'd8 ? 24'd8 : integ_length;
  assign frame_index = strobe ? 32'd0 : frame_count;
  assign scan_end = frame_start & ended & running;
  assign take_slot = frame_start & slot & (strobe | armed);
  assign opening = take_slot & (strobe | !holds_slot);
  assign add_frame = take_slot & !alarm;
  assign first_add = add_frame & (opening | frames_added == 24'd0);
  assign last_slot = take_slot & !opening & slots_left == 24'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      holds_slot <= 1'b0;
      close_at_end <= 1'b0;
      frame_add <= 1'b0;
      frame_first <= 1'b0;
    end else if (frame_start) begin
      close_at_end <= last_slot;
      frame_add <= add_frame;
      frame_first <= first_add;
      // A strobe in the frame of a scan end belongs to the scan that ends
      if (ended)
        armed <= 1'b0;
      else if (strobe)
        armed <= 1'b1;
      if (strobe | scan_end)
        running <= take_slot;
      else if (take_slot)
        running <= 1'b1;
      if (strobe | scan_end)
        holds_slot <= take_slot;
      else if (take_slot)
        holds_slot <= 1'b1;
    end else if (in_valid & in_frame_end & close_at_end) begin
      holds_slot <= 1'b0;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (frame_start) begin
      frame_count <= frame_index + 32'd1;
      if (strobe)
        stamp <= sample_stamp;
      if (opening) begin
        first_stamp <= frame_index;
        slots_left <= length;
        integ_shift <= power_shift;
        frames_added <= {23'd0, add_frame};
        alarm_seen <= alarm;
      end else if (take_slot) begin
        slots_left <= slots_left - 24'd1;
        frames_added <= frames_added + {23'd0, add_frame};
        alarm_seen <= alarm_seen | alarm;
      end
    end
  end

  assign integrating = running;

  // CLOSES
  // A short close comes with the first bin of the frame that ends the integration, a full close with the last bin
  // of its last frame. A close is sent when no readout runs and dropped otherwise.
  logic        short_close;
  logic        full_close;
  logic        close;
  logic        busy;
  logic        send;
  logic        send_pending;     // sent, readout not yet started
  logic        integ_bank;       // bank that new bins go to
  logic [15:0] drop_count;
  logic [4:0]  marker_delay;
  logic        marker;
  logic        readout_toggle;
  logic        readout_seen;
  logic        clip_event;
  logic        clip_running;
  logic        overflow_event;
  logic        overflow_running;

  assign short_close = frame_start & holds_slot & (strobe | ended);
  assign full_close = in_valid & in_frame_end & close_at_end;
  assign close = short_close | full_close;
  assign busy = readout_active | send_pending | (readout_toggle ^ readout_seen);
  assign send = close & !busy;
  assign integration_dropped = close & busy;

  // FRAME GATE
  // The integration fields, the header, the drop count and the bank change only in reset, at a frame start or at a
  // full close
  assign frame_load = !rst_n || frame_start || full_close;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  // The marker reaches the add stage with the first bin after the close, so that the clipped flag of the closed
  // integration is complete.
  assign marker = marker_delay[4];

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      integ_bank <= 1'b0;
      drop_count <= 16'd0;
    end else if (send) begin
      integ_bank <= !integ_bank;
      drop_count <= 16'd0;
    end else if (close && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      marker_delay <= 5'd0;
      readout_toggle <= 1'b0;
      clip_running <= 1'b0;
      overflow_running <= 1'b0;
    end else begin
      marker_delay <= {marker_delay[3:1], marker_delay[0] | short_close, full_close};

      if (send)
        send_pending <= 1'b1;
      else if (marker)
        send_pending <= 1'b0;
      if (marker & send_pending)
        readout_toggle <= !readout_toggle;

      if (marker)
        clip_running <= clip_event;
      else
        clip_running <= clip_running | clip_event;

      if (marker)
        overflow_running <= overflow_event;
      else
        overflow_running <= overflow_running | overflow_event;
    end
  end

  // HEADER
  logic        header_alarm;
  logic        header_short;
  logic        header_clipped;
  logic        header_overflow;
  logic [4:0]  header_shift;
  logic [23:0] header_added;
  logic [31:0] header_frame_stamp;
  logic [15:0] header_sample_stamp;
  logic [15:0] header_dropped;

  always_ff @(posedge frame_clk) begin
    if (send) begin
      header_alarm <= alarm_seen;
      header_short <= short_close;
      header_shift <= integ_shift;
      header_added <= frames_added;
      header_frame_stamp <= first_stamp;
      header_sample_stamp <= stamp;
      header_dropped <= drop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (marker & send_pending)
      header_clipped <= clip_running;
    if (marker & send_pending)
      header_overflow <= overflow_running;
  end

  assign overflow_header = marker & send_pending & overflow_running;

  // WEIGHT BANK SWAP
  // A swap must not take effect inside a frame that an integration adds, and the separation reads the banks
  // SEPARATION_DELAY cycles ahead of this input. A strobe frame therefore takes a pending swap as its first bin
  // reaches the separation, and a full close reaches the mem_clk side as a toggle at SWAP_BIN, which stays valid
  // while clk is stopped. A pending swap also acts once no integration runs, as after a scan end. A frame that may
  // open an integration holds a swap back from the separation on, since running rises only when it gets here.
  logic boundary;
  logic boundary_toggle;
  logic boundary_seen;
  logic swap_waits;               // an integration runs or may open with a frame already at the separation

  assign boundary = in_valid & close_at_end & in_bin == SWAP_BIN;
  assign swap_waits = running | sep_slot_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n)
      boundary_toggle <= 1'b0;
    else if (boundary)
      boundary_toggle <= !boundary_toggle;
  end

  always_ff @(posedge mem_clk) begin
    if (!rst_n) begin
      boundary_seen <= 1'b0;
      bank_select <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      boundary_seen <= boundary_toggle;
      if (swap_pending) begin
        if ((boundary_toggle ^ boundary_seen) | sep_strobe_start | !swap_waits) begin
          bank_select <= !bank_select;
          swap_pending <= 1'b0;
        end
      end else if (swap_request) begin
        if (swap_waits)
          swap_pending <= 1'b1;
        else
          bank_select <= !bank_select;
      end
    end
  end

  // PIPELINE CONTROL
  // The accumulators are read as the bin arrives. Stage 0 holds the bin, stages 1 and 2 form the power, stage 3
  // the shifted term and the accumulator half, and the add writes back from stage 3.
  logic        bin_write;
  logic        bin_first;
  logic        bin_bank;
  logic [4:0]  bin_shift;
  logic [3:0]  write_delay;
  logic [3:0]  first_delay;
  logic [3:0]  bank_delay;
  logic [3:0]  overflow_delay;
  logic [7:0]  bin_delay [4];
  logic [4:0]  shift_delay [3];

  assign bin_write = frame_start ? add_frame : in_valid & frame_add;
  assign bin_first = frame_start ? first_add : frame_first;
  assign bin_bank = integ_bank ^ (send & frame_start);
  assign bin_shift = opening ? power_shift : integ_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delay <= 4'd0;
      first_delay <= 4'd0;
      bank_delay <= 4'd0;
    end else begin
      write_delay <= {write_delay[2:0], bin_write};
      first_delay <= {first_delay[2:0], bin_first};
      bank_delay <= {bank_delay[2:0], bin_bank};
    end
  end

  // A bin's overflow is a saturation ahead of the integrator in its frame or in its own separation sums. It is
  // counted for every bin written, the first frame's included.
  always_ff @(posedge clk) begin
    overflow_delay <= {overflow_delay[2:0], in_frame_info[3] | in_clipped};
  end

  always_ff @(posedge clk) begin
    bin_delay[0] <= in_bin;
    for (int i = 1; i < 4; i++)
      bin_delay[i] <= bin_delay[i-1];
    shift_delay[0] <= bin_shift;
    for (int i = 1; i < 3; i++)
      shift_delay[i] <= shift_delay[i-1];
  end

  // POWER
  logic signed [15:0] usb_re_q;
  logic signed [15:0] usb_im_q;
  logic signed [15:0] lsb_re_q;
  logic signed [15:0] lsb_im_q;
  logic [31:0]        usb_power;
  logic [31:0]        lsb_power;

  always_ff @(posedge clk) begin
    usb_re_q <= in_usb_re;
    usb_im_q <= in_usb_im;
    lsb_re_q <= in_lsb_re;
    lsb_im_q <= in_lsb_im;
  end

  bin_power u_usb_power (
    .clk      (clk),
    .value_re (usb_re_q),
    .value_im (usb_im_q),
    .power    (usb_power)
  );

  bin_power u_lsb_power (
    .clk      (clk),
    .value_re (lsb_re_q),
    .value_im (lsb_im_q),
    .power    (lsb_power)
  );

  // SHIFTED TERMS
  // rnd(P, s) = ((P >> (s - 1)) + 1) >> 1 for s > 0
  function automatic logic [31:0] shifted_term(input logic [31:0] power, input logic [4:0] shift);
    logic [31:0] partial;
    partial = power >> (shift - 5'd1);
    if (shift == 5'd0)
      shifted_term = power;
    else
      shifted_term = (partial + 32'd1) >> 1;
  endfunction

  logic [31:0] usb_term;
  logic [31:0] lsb_term;

  always_ff @(posedge clk) begin
    usb_term <= shifted_term(usb_power, shift_delay[2]);
    lsb_term <= shifted_term(lsb_power, shift_delay[2]);
  end

  // INTEGRATION BANKS
  // Per sideband one register file per bank, bins 2w and 2w + 1 in the lower and upper half of word w. The bank
  // that integrates uses its read port for the accumulators, the closed one gives its read port to the readout.
  logic        readout_read;
  logic [6:0]  readout_address;
  logic        accumulator_read;
  logic [63:0] usb_data [2];
  logic [63:0] lsb_data [2];
  logic [3:0]  mask_high;
  logic [3:0]  mask_low;
  logic [31:0] usb_sum;
  logic [31:0] lsb_sum;

  assign accumulator_read = bin_write & !bin_first;

  // The write mask reaches the port registers of all four register files, so each file gets its own copy of the
  // half select to keep the fan-out down.
  always_ff @(posedge clk) begin
    mask_high <= {4{bin_delay[2][0]}};
    mask_low <= {4{!bin_delay[2][0]}};
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic accumulate_here;
    logic readout_here;
    logic [6:0] read_address;
    logic write_here;

    assign accumulate_here = accumulator_read && bin_bank == 1'(i);
    assign readout_here = readout_read && integ_bank != 1'(i);
    assign read_address = accumulate_here ? in_bin[7:1] : readout_address;
    assign write_here = write_delay[3] && bank_delay[3] == 1'(i);

    sram_rf_128x64 #(.GATED(1'b1)) u_usb (
      .clk           (mem_clk),
      .test_enable   (test_enable),
      .read_enable   (accumulate_here | readout_here),
      .read_address  (read_address),
      .read_data     (usb_data[i]),
      .write_enable  (write_here),
      .write_address (bin_delay[3][7:1]),
      .write_data    ({usb_sum, usb_sum}),
      .write_mask    ({{32{mask_high[2*i]}}, {32{mask_low[2*i]}}})
    );

    sram_rf_128x64 #(.GATED(1'b1)) u_lsb (
      .clk           (mem_clk),
      .test_enable   (test_enable),
      .read_enable   (accumulate_here | readout_here),
      .read_address  (read_address),
      .read_data     (lsb_data[i]),
      .write_enable  (write_here),
      .write_address (bin_delay[3][7:1]),
      .write_data    ({lsb_sum, lsb_sum}),
      .write_mask    ({{32{mask_high[2*i+1]}}, {32{mask_low[2*i+1]}}})
    );
  end

  // ADD
  // The first frame of an integration writes its term, so the banks need no clearing and an accumulator never
  // depends on what a bank held before.
  logic [63:0] usb_word;
  logic [63:0] lsb_word;
  logic [31:0] usb_old;
  logic [31:0] lsb_old;
  logic [32:0] usb_total;
  logic [32:0] lsb_total;

  assign usb_word = bank_delay[2] ? usb_data[1] : usb_data[0];
  assign lsb_word = bank_delay[2] ? lsb_data[1] : lsb_data[0];

  always_ff @(posedge clk) begin
    usb_old <= bin_delay[2][0] ? usb_word[63:32] : usb_word[31:0];
    lsb_old <= bin_delay[2][0] ? lsb_word[63:32] : lsb_word[31:0];
  end

  assign usb_total = {1'b0, usb_old} + {1'b0, usb_term};
  assign lsb_total = {1'b0, lsb_old} + {1'b0, lsb_term};

  always_comb begin
    if (first_delay[3])
      usb_sum = usb_term;
    else if (usb_total[32])
      usb_sum = 32'hffffffff;
    else
      usb_sum = usb_total[31:0];
    if (first_delay[3])
      lsb_sum = lsb_term;
    else if (lsb_total[32])
      lsb_sum = 32'hffffffff;
    else
      lsb_sum = lsb_total[31:0];
  end

  assign clip_event = write_delay[3] & !first_delay[3] & (usb_total[32] | lsb_total[32]);
  assign overflow_event = write_delay[3] & overflow_delay[3];

  // READOUT
  // Two header words, then word 2 + k with bin k. Each register file word holds two bins, so a read serves two
  // spectrum words and the next read goes out when the odd one is taken.
  logic       readout_start;
  logic       accept;
  logic [8:0] word_count;
  logic [1:0] wait_count;
  logic [6:0] next_address;

  assign readout_start = readout_toggle ^ readout_seen;
  assign accept = spectrum_valid & spectrum_ready;
  assign readout_read = readout_start | (accept && word_count[0] && word_count >= 9'd3 && word_count <= 9'd255);
  assign readout_address = readout_start ? 7'd0 : next_address;

  always_ff @(posedge mem_clk) begin
    if (!rst_n) begin
      readout_seen <= 1'b0;
      readout_active <= 1'b0;
      word_count <= 9'd0;
      wait_count <= 2'd0;
      next_address <= 7'd0;
    end else begin
      readout_seen <= readout_toggle;
      if (link_reset_seen)
        readout_active <= 1'b0;
      else if (readout_start)
        readout_active <= 1'b1;
      else if (accept & spectrum_last)
        readout_active <= 1'b0;
      if (readout_start)
        word_count <= 9'd0;
      else if (accept)
        word_count <= word_count + 9'd1;
      if (readout_read) begin
        wait_count <= 2'd2;
        next_address <= readout_address + 7'd1;
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
    end
  end

  assign spectrum_valid = readout_active && (word_count < 9'd2 || wait_count == 2'd0);
  assign spectrum_last = word_count == 9'd257;

  // SPECTRUM WORDS
  logic [63:0] header0;
  logic [63:0] header1;
  logic [63:0] usb_readout;
  logic [63:0] lsb_readout;

  assign header0 = {8'h90, 4'd0, header_overflow, header_clipped, header_short, header_alarm, 3'd0, header_shift,
                    8'd0, 8'd0, header_added};
  assign header1 = {header_frame_stamp, header_sample_stamp, header_dropped};
  assign usb_readout = integ_bank ? usb_data[0] : usb_data[1];
  assign lsb_readout = integ_bank ? lsb_data[0] : lsb_data[1];

  always_comb begin
    if (word_count == 9'd0)
      spectrum_data = header0;
    else if (word_count == 9'd1)
      spectrum_data = header1;
    else if (header_added == 24'd0)
      spectrum_data = 64'd0;
    else if (word_count[0])
      spectrum_data = {lsb_readout[63:32], usb_readout[63:32]};
    else
      spectrum_data = {lsb_readout[31:0], usb_readout[31:0]};
  end

endmodule
