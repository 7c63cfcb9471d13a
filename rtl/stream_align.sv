// Read side of both ADC FIFOs: start at 16 words, pairing by word count, realignment and alarms.
module stream_align (
  input  logic                 clk,                     // data-path branch
  input  logic                 control_clk,             // always-running branch
  input  logic                 rst_n,

  // WRITE SIDES, PORT A IN INDEX 0
  input  logic [1:0]           stream_valid,
  input  logic [1:0]           write_reset,
  input  logic [1:0]           write_cleared,
  input  logic [1:0]           overflow,
  input  logic [1:0][5:0]      write_pointer_gray,
  output logic [1:0]           read_flush,
  output logic [1:0][5:0]      read_pointer_gray,

  // FIFO READ PORTS
  output logic                 read_enable,
  output logic [1:0][4:0]      read_address,
  input  logic [1:0][45:0]     read_data,

  // PAIRS
  output logic                 out_real,
  output logic [14:0]          out_pair_count,
  output logic signed [7:0]    out_a0,
  output logic signed [7:0]    out_a1,
  output logic signed [7:0]    out_b0,
  output logic signed [7:0]    out_b1,
  output logic                 next_real,               // out_real of the next cycle
  output logic [14:0]          next_pair_count,

  // STATUS
  output logic                 alarm_overflow,
  output logic                 alarm_underflow,
  output logic                 alarm_mismatch,
  output logic                 streams_aligned,
  output logic                 busy
);

  localparam logic [5:0] START_FILL = 6'd16;

  function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // SYNCHRONIZERS
  // These run on the always-running branch, so the write sides' flags and pointers are current whenever the data
  // path wakes up
  logic [1:0]      valid_seen;
  logic [1:0]      reset_seen;
  logic [1:0]      cleared_seen;
  logic [1:0]      overflow_seen;
  logic [1:0][5:0] write_gray_seen;

  for (genvar p = 0; p < 2; p++) begin : g_sync
    sync_bit u_valid (
      .clk      (control_clk),
      .async_in (stream_valid[p]),
      .sync_out (valid_seen[p])
    );

    sync_bit u_reset (
      .clk      (control_clk),
      .async_in (write_reset[p]),
      .sync_out (reset_seen[p])
    );

    sync_bit u_cleared (
      .clk      (control_clk),
      .async_in (write_cleared[p]),
      .sync_out (cleared_seen[p])
    );

    sync_bit u_overflow (
      .clk      (control_clk),
      .async_in (overflow[p]),
      .sync_out (overflow_seen[p])
    );

    for (genvar i = 0; i < 6; i++) begin : g_pointer
      sync_bit u_sync (
        .clk      (control_clk),
        .async_in (write_pointer_gray[p][i]),
        .sync_out (write_gray_seen[p][i])
      );
    end
  end

  // POINTER FLUSH HANDSHAKE
  // read_flush holds the read pointer at zero until the write side reports its own pointer cleared, then waits for
  // that report to drop again
  logic [1:0] flush_release;
  logic [1:0] port_free;
  logic [1:0] ready;

  assign port_free = ~read_flush & ~flush_release;
  assign ready = port_free & ~reset_seen & ~overflow_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flush <= 2'b11;
      flush_release <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (port_free[p] && (reset_seen[p] || overflow_seen[p])) begin
          read_flush[p] <= 1'b1;
        end else if (read_flush[p] && cleared_seen[p]) begin
          read_flush[p] <= 1'b0;
          flush_release[p] <= 1'b1;
        end else if (flush_release[p] && !cleared_seen[p]) begin
          flush_release[p] <= 1'b0;
        end
      end
    end
  end

  // FILL LEVELS
  logic [1:0][5:0] write_binary;
  logic [1:0][5:0] read_pointer;
  logic [1:0][5:0] fill;
  logic [1:0]      empty;
  logic [1:0]      filled;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      write_binary[p] <= gray_to_binary(write_gray_seen[p]);
      fill[p] <= write_binary[p] - read_pointer[p];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_level
    assign empty[p] = fill[p] == '0;
    assign filled[p] = fill[p] >= START_FILL;
  end

  // READ SCHEDULE
  logic       running;
  logic       phase;
  logic       epoch;
  logic       aligned;
  logic [2:0] issued;
  logic [2:0] issued_epoch;
  logic       slot;
  logic       starve;
  logic       start;
  logic       issue;
  logic       halt;
  logic       flip;

  logic        check_valid;
  logic        check_match;
  logic        check_lag;                               // port whose word is older
  logic [13:0] check_distance;
  logic [13:0] check_count;
  logic [31:0] check_data_a;
  logic [31:0] check_data_b;
  logic        emit;
  logic        mismatch;
  logic        realign;
  logic [1:0]  room;
  logic        skip;
  logic        abort;

  assign slot = running & ~phase;
  assign starve = slot & |empty;
  assign start = ~running & &ready & &valid_seen & &filled & ~|issued & ~check_valid;

  assign emit = check_valid & check_match;
  assign mismatch = check_valid & ~check_match & running;

  // A mismatch skips the older stream forward by the count difference in the next cycle, which has no read, when
  // that many words are there. Otherwise the older stream is emptied and both wait for 16 words again.
  for (genvar p = 0; p < 2; p++) begin : g_room
    assign room[p] = ~|check_distance[13:5] & ({1'b0, check_distance[4:0]} < fill[p]);
  end

  assign skip = realign & running & room[check_lag];
  assign abort = realign & running & ~room[check_lag];

  assign issue = slot & ~starve & &ready;
  assign halt = running & (starve | ~&ready | abort);

  // Reads in flight when the pointers move carry the old epoch and are dropped on arrival
  assign flip = skip | abort | (running & ~&ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 1'b0;
      epoch <= 1'b0;
      realign <= 1'b0;
      aligned <= 1'b0;
      issued <= '0;
      issued_epoch <= '0;
    end else begin
      running <= start | (running & ~halt);
      phase <= running & ~phase;
      realign <= mismatch;
      if (flip) begin
        epoch <= ~epoch;
      end
      if (halt || mismatch) begin
        aligned <= 1'b0;
      end else if (emit && running) begin
        aligned <= 1'b1;
      end
      issued <= {issued[1:0], issue};
      issued_epoch <= {issued_epoch[1:0], epoch};
    end
  end

  assign streams_aligned = aligned;

  // READ POINTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || read_flush[p]) begin
        read_pointer[p] <= '0;
      end else if (running) begin
        if (abort && check_lag == p[0]) begin
          read_pointer[p] <= write_binary[p];
        end else if (skip && check_lag == p[0]) begin
          read_pointer[p] <= read_pointer[p] + {1'b0, check_distance[4:0]};
        end else begin
          read_pointer[p] <= read_pointer[p] + {5'd0, issue};
        end
      end else if (ready[p]) begin
        if (!valid_seen[p]) begin
          read_pointer[p] <= write_binary[p];
        end else if (fill[p] > START_FILL) begin
          read_pointer[p] <= write_binary[p] - START_FILL;
        end
      end
    end
  end

  // The pointer sent to the write side follows the read pointer one step a cycle, so it changes one Gray bit at a
  // time even when the read pointer jumps
  logic [1:0][5:0] read_shadow;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        read_shadow[p] <= '0;
        read_pointer_gray[p] <= '0;
      end else begin
        if (read_shadow[p] != read_pointer[p]) begin
          read_shadow[p] <= read_shadow[p] + 6'd1;
        end
        read_pointer_gray[p] <= read_shadow[p] ^ (read_shadow[p] >> 1);
      end
    end
  end

  assign read_enable = issue;

  for (genvar p = 0; p < 2; p++) begin : g_address
    assign read_address[p] = read_pointer[p][4:0];
  end

  // COUNT CHECK
  logic [13:0] count_a;
  logic [13:0] count_b;
  logic [13:0] a_ahead;
  logic [13:0] b_ahead;

  assign count_a = read_data[0][45:32];
  assign count_b = read_data[1][45:32];
  assign a_ahead = count_a - count_b;
  assign b_ahead = count_b - count_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issued[2] & (issued_epoch[2] == epoch) & ~flip;
    end
  end

  always_ff @(posedge clk) begin
    if (issued[2]) begin
      check_match <= count_a == count_b;
      check_lag <= ~a_ahead[13];
      check_distance <= a_ahead[13] ? b_ahead : a_ahead;
      check_count <= count_a;
      check_data_a <= read_data[0][31:0];
      check_data_b <= read_data[1][31:0];
    end
  end

  // PAIR OUTPUT
  // A word gives two pairs: samples 0 and 1 first, then samples 2 and 3
  logic second_half;

  assign next_real = emit | second_half;
  assign next_pair_count = next_real ? {check_count, second_half} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      out_real <= 1'b0;
      out_pair_count <= '0;
    end else begin
      second_half <= emit;
      out_real <= next_real;
      out_pair_count <= next_pair_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!next_real) begin
      out_a0 <= '0;
      out_a1 <= '0;
      out_b0 <= '0;
      out_b1 <= '0;
    end else if (second_half) begin
      out_a0 <= check_data_a[23:16];
      out_a1 <= check_data_a[31:24];
      out_b0 <= check_data_b[23:16];
      out_b1 <= check_data_b[31:24];
    end else begin
      out_a0 <= check_data_a[7:0];
      out_a1 <= check_data_a[15:8];
      out_b0 <= check_data_b[7:0];
      out_b1 <= check_data_b[15:8];
    end
  end

  // ALARMS
  // An empty FIFO is a scan end when its port's valid is already low, and an underflow otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_overflow <= 1'b0;
      alarm_underflow <= 1'b0;
      alarm_mismatch <= 1'b0;
    end else begin
      alarm_overflow <= |(port_free & overflow_seen & ~reset_seen);
      alarm_underflow <= (starve & &ready & |(empty & valid_seen)) | (running & |(port_free & reset_seen));
      alarm_mismatch <= mismatch & aligned;
    end
  end

  assign busy = running | check_valid | second_half | |valid_seen | |reset_seen | |overflow_seen | |cleared_seen
                | |read_flush | |flush_release;

endmodule
