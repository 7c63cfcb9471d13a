// Read side of both ADC FIFOs: start at 16 words, pairing by word count, realignment, alarms and scan ends.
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
  output logic                 realigning,              // from an alarm until pairs flow again
  output logic                 scan_end,                // with next_real's timing, the cycle after a scan's last pair
  output logic                 streams_aligned,
  output logic                 busy
);

  localparam logic [5:0] START_FILL = 6'd16;
  localparam logic [5:0] LEAD = 6'd2;                   // words that a port's word 0 can lead the other port's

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

  // SCAN END
  // The write side publishes the last word of a scan one ADC cycle after valid falls, and the first word of the next
  // scan at least two ADC cycles later. So the write pointer that its synchronizers show three cycles after the fall
  // is seen is the end of the scan, even after a gap of one ADC cycle. A scan that ends again before reading has
  // reached the first end is too short to be read: its end is kept apart (later_pointer) and its words are dropped
  // with the first scan's. When reading reaches the end of both ports' scans while valid is high again on both, it
  // crosses to the next scan without stopping: the words of that scan that are already in the FIFOs count towards
  // its 16, so the slots left empty are no more than the ADC cycles of the gap and a chain of scans does not fill
  // the FIFOs. Anything else stops reading, and the scan end is taken once no fall is still on its way.
  logic [1:0][5:0] write_seen_binary;
  logic [1:0]      valid_before;
  logic [1:0][2:0] fall_delay;
  logic [1:0]      fall_seen;
  logic [1:0]      fall_taken;                            // the fill levels do not yet show the end that it set
  logic            fall_coming;                           // a fall of valid not yet in the fill levels, either port
  logic [1:0]      ending;                                // words up to end_pointer are the last of the scan
  logic [1:0][5:0] end_pointer;
  logic [1:0]      later;                                 // a later scan has ended too, at later_pointer
  logic [1:0][5:0] later_pointer;
  logic            finish;
  logic            crossing;                              // reading crosses from one scan to the next
  logic [2:0]      crossing_delay;

  for (genvar p = 0; p < 2; p++) begin : g_write_seen
    assign write_seen_binary[p] = gray_to_binary(write_gray_seen[p]);
    assign fall_seen[p] = fall_delay[p][2];
  end

  assign fall_coming = |fall_delay[0] | |fall_delay[1] | |fall_taken;

  // A scan end is taken only with no fall on its way and its end in the fill levels, so a fall never meets finish or
  // crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_before <= 2'b00;
      fall_delay <= '0;
      fall_taken <= 2'b00;
      ending <= 2'b00;
      later <= 2'b00;
    end else begin
      valid_before <= valid_seen;
      fall_taken <= fall_seen;
      for (int p = 0; p < 2; p++) begin
        fall_delay[p] <= {fall_delay[p][1:0], valid_before[p] & ~valid_seen[p]};
        if (fall_seen[p]) begin
          ending[p] <= 1'b1;
          later[p] <= ending[p] & ~read_flush[p];
        end else begin
          if (finish || crossing) begin
            ending[p] <= 1'b0;
          end
          if (finish || crossing || read_flush[p]) begin
            later[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_flush[p]) begin
        end_pointer[p] <= '0;
        later_pointer[p] <= '0;
      end else if (fall_seen[p] && !ending[p]) begin
        end_pointer[p] <= write_seen_binary[p];
      end else if (fall_seen[p]) begin
        later_pointer[p] <= write_seen_binary[p];
      end
    end
  end

  // FILL LEVELS
  // While a port's scan ends, its words count only up to the end. Once reading stops they count up to the last end,
  // which is where the read pointer drops to.
  logic [1:0][5:0] write_binary;
  logic [1:0][5:0] read_limit;
  logic [1:0][5:0] read_pointer;
  logic [1:0][5:0] fill;
  logic [1:0]      empty;
  logic [1:0]      filled;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      write_binary[p] <= write_seen_binary[p];
      fill[p] <= read_limit[p] - read_pointer[p];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_level
    assign read_limit[p] = !ending[p] ? write_binary[p] : (running || !later[p]) ? end_pointer[p] : later_pointer[p];
    assign empty[p] = fill[p] == '0;
    assign filled[p] = fill[p] >= START_FILL;
  end

  // READ SCHEDULE
  logic       running;
  logic       refill;                                   // reading runs on and waits for 16 words of the next scan
  logic       phase;
  logic       epoch;
  logic       aligned;
  logic [2:0] fetched;
  logic [2:0] fetched_epoch;
  logic       slot;
  logic       starve;
  logic       start;
  logic       fetch;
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
  assign start = ~running & &ready & &valid_seen & &filled & ~|fetched & ~check_valid & ~|ending & ~fall_coming;

  // The first slot with every word of the ending scans read crosses to the next scan if valid is high on both ports
  // and no later scan has ended. A mismatch in that slot stops reading instead, so that its realignment acts on the
  // ending scans.
  assign crossing = slot & &ending & &empty & &valid_seen & &ready & ~mismatch & ~|later & ~fall_coming;
  assign starve = slot & |empty & ~crossing & ~refill;

  // The scan ends once reading has stopped at the end of every port that ends, with no read in flight
  assign finish = |ending & ~running & ~|fetched & ~check_valid & (~ending[0] | empty[0]) & (~ending[1] | empty[1])
                  & ~fall_coming;

  assign emit = check_valid & check_match;
  assign mismatch = check_valid & ~check_match & running;

  // A mismatch skips the older stream forward by the count difference in the next cycle, which has no read, when
  // that many words are there. Otherwise the older stream is emptied and both wait for 16 words again.
  for (genvar p = 0; p < 2; p++) begin : g_room
    assign room[p] = ~|check_distance[13:5] & ({1'b0, check_distance[4:0]} < fill[p]);
  end

  assign skip = realign & running & room[check_lag];
  assign abort = realign & running & ~room[check_lag];

  // While reading waits for the next scan it stops if valid falls again on either port, and it takes the scan's
  // first word only as a start would
  assign fetch = slot & &ready & ~|empty & (~refill | (&filled & &valid_seen & ~fall_coming));
  assign halt = running & (starve | ~&ready | abort | (refill & (~&valid_seen | fall_coming)));

  // Reads in flight when the pointers move carry the old epoch and are dropped on arrival
  assign flip = skip | abort | (running & ~&ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      refill <= 1'b0;
      phase <= 1'b0;
      epoch <= 1'b0;
      realign <= 1'b0;
      aligned <= 1'b0;
      fetched <= '0;
      fetched_epoch <= '0;
    end else begin
      running <= start | (running & ~halt);
      phase <= running & ~phase;
      // A mismatch of the ending scans' last pair, checked after the crossing, raises its alarm but starts no
      // realignment, which would move a pointer into the next scan
      realign <= mismatch & ~crossing_delay[1];
      if (crossing) begin
        refill <= 1'b1;
      end else if (halt || fetch) begin
        refill <= 1'b0;
      end
      if (flip) begin
        epoch <= ~epoch;
      end
      // The next scan's first pair is checked as after a start
      if (halt || mismatch || (refill && fetch)) begin
        aligned <= 1'b0;
      end else if (emit && running) begin
        aligned <= 1'b1;
      end
      fetched <= {fetched[1:0], fetch};
      fetched_epoch <= {fetched_epoch[1:0], epoch};
    end
  end

  assign streams_aligned = aligned;

  // The crossing's slot has no read, so its scan end comes at the same place in the pairs as after a stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_delay <= '0;
      scan_end <= 1'b0;
    end else begin
      crossing_delay <= {crossing_delay[1:0], crossing};
      scan_end <= finish | crossing_delay[2];
    end
  end

  // TRIM BEFORE READING
  // While reading waits, both FIFOs drop the same number of words above 16, so that streams that started together
  // stay paired by count and the port that took word 0 first keeps it. A port more than LEAD words above the other's
  // excess holds other words than its partner and is trimmed on its own. A trim is decided from fill levels that no
  // pointer move has made stale and applied in the next cycle.
  logic [1:0]      calm;                                  // no move of the port's read pointer in this cycle
  logic [1:0]      calm_before;
  logic [1:0]      decide;
  logic [1:0][5:0] excess;
  logic [1:0][5:0] own_trim;
  logic [5:0]      common_trim;
  logic [1:0][5:0] trim;

  for (genvar p = 0; p < 2; p++) begin : g_trim
    assign calm[p] = ~running & ready[p] & valid_seen[p] & ~ending[p] & (trim[p] == '0);
    assign decide[p] = calm[p] & calm_before[p];
    assign excess[p] = filled[p] ? fill[p] - START_FILL : '0;
    assign own_trim[p] = excess[p] > LEAD ? excess[p] - LEAD : '0;
  end

  assign common_trim = ~&decide ? '0 : (excess[0] < excess[1] ? excess[0] : excess[1]);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        calm_before[p] <= 1'b0;
        trim[p] <= '0;
      end else begin
        calm_before[p] <= calm[p];
        if (!decide[p]) begin
          trim[p] <= '0;
        end else if (common_trim > own_trim[p]) begin
          trim[p] <= common_trim;
        end else begin
          trim[p] <= own_trim[p];
        end
      end
    end
  end

  // READ POINTERS
  // Words of an ended scan that are not read when reading stops are dropped
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || read_flush[p]) begin
        read_pointer[p] <= '0;
      end else if (running) begin
        if (abort && check_lag == p[0]) begin
          read_pointer[p] <= read_limit[p];
        end else if (skip && check_lag == p[0]) begin
          read_pointer[p] <= read_pointer[p] + {1'b0, check_distance[4:0]};
        end else begin
          read_pointer[p] <= read_pointer[p] + {5'd0, fetch};
        end
      end else if (ready[p]) begin
        if (!valid_seen[p] || ending[p]) begin
          read_pointer[p] <= read_limit[p];
        end else begin
          read_pointer[p] <= read_pointer[p] + trim[p];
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

  assign read_enable = fetch;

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
      check_valid <= fetched[2] & (fetched_epoch[2] == epoch) & ~flip;
    end
  end

  always_ff @(posedge clk) begin
    if (fetched[2]) begin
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
  // An empty FIFO is an underflow unless its port's valid is low or its scan ends. The realignment that an alarm
  // starts runs until a pair is taken again or the scan ends.
  logic overflow_event;
  logic underflow_event;
  logic mismatch_event;

  assign overflow_event = |(port_free & overflow_seen & ~reset_seen);
  assign underflow_event = (starve & &ready & |(empty & valid_seen & ~ending)) | (running & |(port_free & reset_seen));
  assign mismatch_event = mismatch & aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_overflow <= 1'b0;
      alarm_underflow <= 1'b0;
      alarm_mismatch <= 1'b0;
      realigning <= 1'b0;
    end else begin
      alarm_overflow <= overflow_event;
      alarm_underflow <= underflow_event;
      alarm_mismatch <= mismatch_event;
      if (overflow_event || underflow_event || mismatch_event) begin
        realigning <= 1'b1;
      end else if ((emit && running) || finish || crossing) begin
        realigning <= 1'b0;
      end
    end
  end

  assign busy = running | check_valid | second_half | |valid_seen | |reset_seen | |overflow_seen | |cleared_seen
                | |read_flush | |flush_release;

endmodule
