// Unit testbench of the two ADC receive sides, stream alignment and frame control.

module control_tb #(
  parameter int ADCB_PHASE = 770,               // ps after the start
  parameter int A_DELAY = 500,                  // pin delay after the forwarded edge, ps
  parameter int B_DELAY = 400
);

  // CLOCKS
  // The ADC clocks are locked to the core clock at twice its period, with phases of their own
  logic core_clk = 1'b0;
  logic adca_clk = 1'b0;
  logic adcb_clk = 1'b0;
  int   adca_half = 1000;
  int   adcb_half = 1000;

  always #500 core_clk = ~core_clk;

  initial begin
    #130;
    forever #(adca_half) adca_clk = ~adca_clk;
  end

  initial begin
    #(ADCB_PHASE);
    forever #(adcb_half) adcb_clk = ~adcb_clk;
  end

  // PORTS
  logic        core_rst_n = 1'b0;
  logic        adca_rst_n = 1'b0;
  logic        adcb_rst_n = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        adca_valid = 1'b0;
  logic        adcb_valid = 1'b0;
  logic [31:0] adca_data = '0;
  logic [31:0] adcb_data = '0;

  // CLOCK TREES
  logic core_root_clk;
  logic adca_root_clk;
  logic adcb_root_clk;
  logic clk_ctl;
  logic clk_dp;
  logic dp_enable;

  clock_mux_scan u_core_mux (
    .functional_clk (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .clk_out        (core_root_clk)
  );

  clock_mux_scan u_adca_mux (
    .functional_clk (adca_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .clk_out        (adca_root_clk)
  );

  clock_mux_scan u_adcb_mux (
    .functional_clk (adcb_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .clk_out        (adcb_root_clk)
  );

  clock_gate u_control_gate (
    .clk         (core_root_clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (clk_ctl)
  );

  clock_gate u_datapath_gate (
    .clk         (core_root_clk),
    .enable      (dp_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_dp)
  );

  // RESETS
  logic core_reset_n;
  logic adca_reset_n;
  logic adcb_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_ctl),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_adca_reset (
    .clk         (adca_root_clk),
    .reset_in_n  (adca_rst_n),
    .reset_out_n (adca_reset_n)
  );

  reset_sync u_adcb_reset (
    .clk         (adcb_root_clk),
    .reset_in_n  (adcb_rst_n),
    .reset_out_n (adcb_reset_n)
  );

  // DESIGN
  logic [1:0]       stream_valid;
  logic [1:0]       write_reset;
  logic [1:0]       write_cleared;
  logic [1:0]       overflow;
  logic [1:0][5:0]  write_pointer_gray;
  logic [1:0]       read_flush;
  logic [1:0][5:0]  read_pointer_gray;
  logic             read_enable;
  logic [1:0][4:0]  read_address;
  logic [1:0][45:0] read_data;

  logic              out_real;
  logic [14:0]       out_pair_count;
  logic signed [7:0] out_a0;
  logic signed [7:0] out_a1;
  logic signed [7:0] out_b0;
  logic signed [7:0] out_b1;
  logic              next_real;
  logic [14:0]       next_pair_count;
  logic              alarm_overflow;
  logic              alarm_underflow;
  logic              alarm_mismatch;
  logic              realigning;
  logic              scan_end;
  logic              streams_aligned;
  logic              stream_busy;
  logic              frame_start;
  logic              frame_end;
  logic [7:0]        frame_info;
  logic [15:0]       sample_stamp;

  adc_rx u_rx_a (
    .root_clk           (adca_root_clk),
    .rst_n              (adca_reset_n),
    .test_enable        (1'b0),
    .pin_valid          (adca_valid),
    .pin_data           (adca_data),
    .read_flush         (read_flush[0]),
    .read_pointer_gray  (read_pointer_gray[0]),
    .stream_valid       (stream_valid[0]),
    .write_reset        (write_reset[0]),
    .write_cleared      (write_cleared[0]),
    .overflow           (overflow[0]),
    .write_pointer_gray (write_pointer_gray[0]),
    .read_clk           (clk_dp),
    .read_enable        (read_enable),
    .read_address       (read_address[0]),
    .read_data          (read_data[0])
  );

  adc_rx u_rx_b (
    .root_clk           (adcb_root_clk),
    .rst_n              (adcb_reset_n),
    .test_enable        (1'b0),
    .pin_valid          (adcb_valid),
    .pin_data           (adcb_data),
    .read_flush         (read_flush[1]),
    .read_pointer_gray  (read_pointer_gray[1]),
    .stream_valid       (stream_valid[1]),
    .write_reset        (write_reset[1]),
    .write_cleared      (write_cleared[1]),
    .overflow           (overflow[1]),
    .write_pointer_gray (write_pointer_gray[1]),
    .read_clk           (clk_dp),
    .read_enable        (read_enable),
    .read_address       (read_address[1]),
    .read_data          (read_data[1])
  );

  stream_align u_align (
    .clk                (clk_dp),
    .control_clk        (clk_ctl),
    .rst_n              (core_reset_n),
    .stream_valid       (stream_valid),
    .write_reset        (write_reset),
    .write_cleared      (write_cleared),
    .overflow           (overflow),
    .write_pointer_gray (write_pointer_gray),
    .read_flush         (read_flush),
    .read_pointer_gray  (read_pointer_gray),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .out_real           (out_real),
    .out_pair_count     (out_pair_count),
    .out_a0             (out_a0),
    .out_a1             (out_a1),
    .out_b0             (out_b0),
    .out_b1             (out_b1),
    .next_real          (next_real),
    .next_pair_count    (next_pair_count),
    .alarm_overflow     (alarm_overflow),
    .alarm_underflow    (alarm_underflow),
    .alarm_mismatch     (alarm_mismatch),
    .realigning         (realigning),
    .scan_end           (scan_end),
    .streams_aligned    (streams_aligned),
    .busy               (stream_busy)
  );

  frame_ctrl u_frame (
    .control_clk     (clk_ctl),
    .clk             (clk_dp),
    .rst_n           (core_reset_n),
    .test_enable     (1'b0),
    .strobe_pin      (frame_strobe),
    .stream_busy     (stream_busy),
    .wake            (1'b0),
    .next_real       (next_real),
    .next_pair_count (next_pair_count),
    .alarm           (alarm_overflow | alarm_underflow | alarm_mismatch),
    .realigning      (realigning),
    .scan_end        (scan_end),
    .dp_enable       (dp_enable),
    .data_running    (),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_info      (frame_info),
    .sample_stamp    (sample_stamp)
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
  // Sample s of a stream is coded from the low 16 bits of s, the range that the pair count covers
  function automatic logic [7:0] sample_a(input logic [15:0] s);
    return s[7:0] ^ {s[12:8], s[15:13]};
  endfunction

  function automatic logic [7:0] sample_b(input logic [15:0] s);
    return (s[7:0] + 8'd77) ^ {s[10:8], s[15:11]};
  endfunction

  function automatic logic [31:0] word_a(input int w);
    logic [15:0] s;
    s = 16'(4 * w);
    return {sample_a(s + 16'd3), sample_a(s + 16'd2), sample_a(s + 16'd1), sample_a(s)};
  endfunction

  function automatic logic [31:0] word_b(input int w);
    logic [15:0] s;
    s = 16'(4 * w);
    return {sample_b(s + 16'd3), sample_b(s + 16'd2), sample_b(s + 16'd1), sample_b(s)};
  endfunction

  logic a_on = 1'b0;
  logic b_on = 1'b0;
  int   a_word = 0;
  int   b_word = 0;

  always @(posedge adca_clk) begin
    #(A_DELAY);
    if (a_on && !adca_valid) begin
      a_word = 0;
    end
    adca_valid <= a_on;
    adca_data <= a_on ? word_a(a_word) : 32'd0;
    if (a_on) begin
      a_word++;
    end
  end

  always @(posedge adcb_clk) begin
    #(B_DELAY);
    if (b_on && !adcb_valid) begin
      b_word = 0;
    end
    adcb_valid <= b_on;
    adcb_data <= b_on ? word_b(b_word) : 32'd0;
    if (b_on) begin
      b_word++;
    end
  end

  // PAIR AND FRAME MONITOR
  int       real_pairs = 0;
  int       bad_pairs = 0;
  int       jumps = 0;
  int       overflow_alarms = 0;
  int       underflow_alarms = 0;
  int       mismatch_alarms = 0;
  int       dp_cycles = 0;
  logic     last_real = 1'b0;
  logic [14:0] last_count = '0;

  int       position = -1;
  bit       frame_all_real = 1'b0;
  bit       frame_any_alarm = 1'b0;
  bit       strobe_frame = 1'b0;
  bit       strobe_expected = 1'b0;
  int       frame_errors = 0;
  int       frames_ended = 0;
  int       sample_frames = 0;
  bit       last_info_samples = 1'b0;
  bit       last_info_strobe = 1'b0;
  int       scan_end_frames = 0;
  int       scan_end_pulses = 0;
  bit       expect_alarm_marks = 1'b0;          // every frame without samples must carry the alarm mark
  bit       frame_watched = 1'b0;               // the frame started while expect_alarm_marks was set
  int       unmarked_frames = 0;

  bit       monitoring = 1'b0;

  always @(posedge clk_dp) begin
    dp_cycles++;
    if (!core_reset_n || !monitoring) begin
      position = -1;
      last_real = 1'b0;
    end else begin
      monitor_cycle();
    end
  end

  task automatic monitor_cycle();
    logic [15:0] s;
    if (out_real) begin
      s = {out_pair_count, 1'b0};
      real_pairs++;
      if (out_a0 != sample_a(s) || out_a1 != sample_a(s + 16'd1) || out_b0 != sample_b(s)
          || out_b1 != sample_b(s + 16'd1)) begin
        bad_pairs++;
        if (bad_pairs < 10) begin
          $display("bad pair %0d at %0t ps: %h %h %h %h", out_pair_count, $time, out_a0, out_a1, out_b0, out_b1);
        end
      end
      if (last_real && out_pair_count != last_count + 15'd1) begin
        jumps++;
      end
      last_count = out_pair_count;
    end
    last_real = out_real;

    if (alarm_overflow) begin
      overflow_alarms++;
    end
    if (alarm_underflow) begin
      underflow_alarms++;
    end
    if (alarm_mismatch) begin
      mismatch_alarms++;
    end
    if (scan_end) begin
      scan_end_pulses++;
    end

    if (frame_start) begin
      if (position >= 0 && position != 255 && !strobe_expected) begin
        frame_errors++;
        $display("frame cut without a strobe at %0t ps", $time);
      end
      position = 0;
      frame_all_real = out_real;
      frame_any_alarm = 1'b0;
      strobe_frame = strobe_expected;
      strobe_expected = 1'b0;
      frame_watched = expect_alarm_marks;
    end else if (position >= 0) begin
      position++;
      frame_all_real &= out_real;
    end
    frame_any_alarm |= alarm_overflow | alarm_underflow | alarm_mismatch;

    if (frame_end && position >= 0) begin
      frames_ended++;
      if (position != 255) begin
        frame_errors++;
        $display("frame end at position %0d at %0t ps", position, $time);
      end
      if (frame_info[0] != frame_all_real || frame_info[2] != strobe_frame || frame_info[7:5] != '0
          || frame_info[3] || (frame_info[4] && frame_info[1:0] != '0)) begin
        frame_errors++;
        $display("frame info %b, expected samples %b strobe %b at %0t ps", frame_info, frame_all_real,
                 strobe_frame, $time);
      end
      if (frame_any_alarm && !frame_info[1] && !frame_info[4]) begin
        frame_errors++;
        $display("frame with an alarm not marked at %0t ps", $time);
      end
      if (frame_info[0]) begin
        sample_frames++;
      end
      if (frame_info[4]) begin
        scan_end_frames++;
      end
      if (frame_watched && expect_alarm_marks && !frame_info[0] && !frame_info[1]) begin
        unmarked_frames++;
        $display("frame without samples and without the alarm mark at %0t ps", $time);
      end
      last_info_samples = frame_info[0];
      last_info_strobe = frame_info[2];
    end
  endtask

  // IDLE CLOCK COUNTERS
  int write_clock_edges = 0;

  always @(posedge u_rx_a.write_clk or posedge u_rx_b.write_clk) begin
    write_clock_edges++;
  end

  // SEQUENCE TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_streams();
    a_on = 1'b1;
    b_on = 1'b1;
  endtask

  task automatic stop_streams();
    a_on = 1'b0;
    b_on = 1'b0;
  endtask

  // Fires a strobe between two edges and checks that the frame starts with the pair loaded 3 cycles after the
  // capturing edge
  task automatic strobe_and_check(input string name);
    @(posedge core_clk);
    #300;
    frame_strobe = 1'b1;
    @(posedge core_clk);
    #1;
    @(posedge core_clk);
    #1;
    frame_strobe = 1'b0;
    @(posedge core_clk);
    #1;
    check(u_frame.strobe_start && dp_enable, {name, ": data path open before the frame starts"});
    @(posedge core_clk);
    #1;
    strobe_expected = 1'b1;
    check(frame_start && u_frame.position == 8'd0 && u_frame.frame_strobe,
          {name, ": frame starts 3 cycles after the capturing edge"});
  endtask

  // Both ports take valid low for gap ADC cycles, then start a new scan
  task automatic gap_streams(input int gap);
    @(posedge adca_clk);
    #100;
    stop_streams();
    #(2 * adca_half * gap);
    start_streams();
  endtask

  function automatic int fifo_words(input int p);
    logic [5:0] written;
    written = p == 0 ? u_rx_a.write_pointer : u_rx_b.write_pointer;
    return int'(6'(written - u_align.read_pointer[p]));
  endfunction

  // START MONITOR
  // Reading starts at a start from idle, or at the first word taken after it crossed from an ending scan. The last
  // pairs of the ending scan can still leave in the four cycles after that word is taken.
  int   starts = 0;
  int   start_fill_low = 0;
  bit   first_awaited = 1'b0;
  int   first_wait = 0;                            // cycles before the start's first pair can leave
  int   first_count = -1;                          // pair count of the first pair after the last start

  int   realigns = 0;                            // cycles that skip or empty a stream after a count mismatch

  always @(posedge clk_dp) begin
    if (u_align.realign) begin
      realigns++;
    end
    if (u_align.start || (u_align.refill && u_align.fetch)) begin
      starts++;
      if (fifo_words(0) < 16 || fifo_words(1) < 16) begin
        start_fill_low++;
      end
      first_awaited = 1'b1;
      first_wait = 4;
      first_count = -1;
    end else if (first_wait != 0) begin
      first_wait--;
    end else if (first_awaited && out_real) begin
      first_awaited = 1'b0;
      first_count = int'(out_pair_count);
    end
  end

  task automatic wait_idle(input int limit_ns, input string name);
    int waited;
    waited = 0;
    while (dp_enable && waited < limit_ns) begin
      core_cycles(1);
      waited++;
    end
    check(!dp_enable, {name, ": data path clock stops"});
  endtask

  task automatic expect_clean(input string name);
    check(bad_pairs == 0, {name, ": every pair matches its count"});
    check(jumps == 0, {name, ": no count jump between adjacent pairs"});
    check(frame_errors == 0, {name, ": frame marks and information"});
  endtask

  // SEQUENCE
  int    marker;
  int    marker_frames;
  int    edges;
  int    under_before;
  int    over_before;
  int    realigns_before;
  int    gaps [4] = '{1, 4, 14, 30};
  string name;

  initial begin
    // Power-up and reset
    core_cycles(20);
    adca_rst_n = 1'b1;
    adcb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(400);
    monitoring = 1'b1;
    check(!$isunknown({dp_enable, frame_start, frame_end, frame_info, sample_stamp, streams_aligned, stream_busy}),
          "reset: frame and status outputs known");
    check(!$isunknown({out_real, out_pair_count, alarm_overflow, alarm_underflow, alarm_mismatch, read_flush,
                       read_pointer_gray}), "reset: stream outputs known");
    check(!$isunknown({write_reset, write_cleared, overflow, write_pointer_gray}), "reset: write sides known");
    wait_idle(2000, "reset");

    // Start at 16 words in both FIFOs
    start_streams();
    marker = real_pairs;
    core_cycles(3000);
    check(starts == 1, "start: reading starts once");
    check(start_fill_low == 0, "start: both FIFOs hold 16 words when reading starts");
    check(streams_aligned, "start: streams aligned");
    check(real_pairs - marker > 2900, "start: a pair every cycle");
    check(overflow_alarms + underflow_alarms + mismatch_alarms == 0, "start: no alarm");
    expect_clean("start");

    // Strobe while data flows
    strobe_and_check("strobe in flow");
    core_cycles(600);
    check(sample_frames > 0 && last_info_samples, "strobe in flow: frames of samples follow");
    check(sample_stamp[15] == 1'b0, "strobe in flow: stamp is a pair count");

    // Reset of port A in mid-traffic, then realignment by count
    under_before = underflow_alarms;
    @(posedge adca_clk);
    #300;
    adca_rst_n = 1'b0;
    repeat (6) @(posedge adca_clk);
    #300;
    adca_rst_n = 1'b1;
    check(!streams_aligned, "port reset: streams not aligned during the reset");
    core_cycles(400);
    check(underflow_alarms > under_before, "port reset: alarm raised");
    check(streams_aligned, "port reset: streams realigned by count");
    marker = real_pairs;
    core_cycles(1000);
    check(real_pairs - marker == 1000, "port reset: a pair every cycle after realignment");
    expect_clean("port reset");

    // Core reset in mid-traffic empties both FIFOs, and the streams realign by count
    core_rst_n = 1'b0;
    core_cycles(6);
    core_rst_n = 1'b1;
    core_cycles(600);
    check(read_flush == 2'b00 && streams_aligned, "core reset in flow: handshake done and streams realigned");
    marker = real_pairs;
    core_cycles(1000);
    check(real_pairs - marker == 1000, "core reset in flow: a pair every cycle after realignment");
    expect_clean("core reset in flow");

    // Stream end: no alarm, drain, flush, idle
    under_before = underflow_alarms;
    over_before = overflow_alarms + mismatch_alarms;
    marker_frames = scan_end_frames;
    stop_streams();
    core_cycles(200);
    check(underflow_alarms == under_before && overflow_alarms + mismatch_alarms == over_before,
          "stream end: no alarm");
    check(!out_real, "stream end: zero samples after the drain");
    marker = frames_ended;
    wait_idle(2000, "stream end");
    check(frames_ended - marker >= 3 && frames_ended - marker <= 5, "stream end: the flush runs three more frames");
    check(scan_end_frames == marker_frames + 1, "stream end: one frame marked as the scan end");
    check(!u_rx_a.gate_enable && !u_rx_b.gate_enable, "stream end: write branches stopped");
    edges = write_clock_edges;
    marker = dp_cycles;
    core_cycles(2000);
    check(dp_cycles == marker && write_clock_edges == edges, "idle: data path and write branches hold still");
    expect_clean("stream end");

    // Strobe in idle
    strobe_and_check("strobe in idle");
    core_cycles(300);
    check(!last_info_samples && last_info_strobe, "strobe in idle: the strobe frame has no samples");
    wait_idle(2000, "strobe in idle");
    expect_clean("strobe in idle");

    // Strobe while the FIFOs fill
    start_streams();
    core_cycles(12);
    check(!out_real && u_align.running == 1'b0, "strobe in filling: FIFOs still filling");
    strobe_and_check("strobe in filling");
    core_cycles(270);
    check(!last_info_samples && last_info_strobe, "strobe in filling: the frame where samples begin has none");
    core_cycles(256);
    check(last_info_samples && !last_info_strobe, "strobe in filling: the next frame is all samples");
    expect_clean("strobe in filling");

    // A new scan during the flush: samples replace the zeros once both FIFOs hold 16 words
    stop_streams();
    core_cycles(300);
    check(dp_enable && !out_real, "restart in flush: flush running");
    marker = real_pairs;
    marker_frames = frames_ended;
    start_streams();
    core_cycles(60);
    check(real_pairs > marker && streams_aligned, "restart in flush: samples replace the zeros");
    while (frames_ended == marker_frames) begin
      core_cycles(1);
    end
    core_cycles(2);
    check(!last_info_samples, "restart in flush: the frame where samples begin has none");
    core_cycles(256);
    check(last_info_samples, "restart in flush: the next frame is all samples");
    expect_clean("restart in flush");

    // A short gap between two scans is a scan end: no alarm, reading stops at the last word and starts again at
    // count 0 with 16 words in both FIFOs
    foreach (gaps[i]) begin
      core_cycles(600);
      under_before = underflow_alarms;
      over_before = overflow_alarms + mismatch_alarms;
      marker = starts;
      marker_frames = scan_end_frames;
      edges = scan_end_pulses;
      gap_streams(gaps[i]);
      core_cycles(600);
      name = $sformatf("gap of %0d ADC cycles", gaps[i]);
      check(underflow_alarms == under_before && overflow_alarms + mismatch_alarms == over_before, {name, ": no alarm"});
      check(scan_end_pulses == edges + 1, {name, ": one scan end"});
      check(scan_end_frames == marker_frames + 1, {name, ": one frame marked as the scan end"});
      check(starts == marker + 1 && first_count == 0, {name, ": reading starts again at count 0"});
      check(start_fill_low == 0 && streams_aligned, {name, ": 16 words in both FIFOs at the start"});
      expect_clean(name);
    end

    // Reset of one port late in a frame, so that the realignment runs into the next frame: every frame that it
    // leaves without samples carries the alarm mark
    for (int port = 0; port < 2; port++) begin
      name = port == 0 ? "late IF-A reset" : "late IF-B reset";
      marker_frames = scan_end_frames;
      under_before = underflow_alarms;
      wait (u_frame.position == 8'd220);
      expect_alarm_marks = 1'b1;
      if (port == 0) begin
        adca_rst_n = 1'b0;
        repeat (20) @(posedge adca_clk);
        adca_rst_n = 1'b1;
      end else begin
        adcb_rst_n = 1'b0;
        repeat (20) @(posedge adcb_clk);
        adcb_rst_n = 1'b1;
      end
      core_cycles(800);
      expect_alarm_marks = 1'b0;
      check(underflow_alarms > under_before && streams_aligned, {name, ": alarm raised and streams realigned"});
      check(unmarked_frames == 0, {name, ": frames of the realignment marked"});
      check(scan_end_frames == marker_frames, {name, ": no scan end"});
      expect_clean(name);
    end

    // Starts from idle at phases that let one port take word 0 about an ADC period before the other: both
    // FIFOs are trimmed together, and reading starts at count 0 on both without a realignment
    for (int offset = 0; offset < 8; offset++) begin
      stop_streams();
      wait_idle(3000, "phase sweep");
      marker = starts;
      realigns_before = realigns;
      @(posedge adca_clk);
      #(250 * offset);
      start_streams();
      core_cycles(300);
      name = $sformatf("start %0d ps after an IF-A edge", 250 * offset);
      check(starts == marker + 1 && first_count == 0, {name, ": reading starts once, at count 0"});
      check(realigns == realigns_before && streams_aligned, {name, ": no realignment"});
      expect_clean(name);
    end

    // Port A slightly slow: underflow
    under_before = underflow_alarms;
    expect_alarm_marks = 1'b1;
    adca_half = 1010;
    core_cycles(8000);
    expect_alarm_marks = 1'b0;
    check(underflow_alarms > under_before, "slow clock: underflow alarm");
    check(unmarked_frames == 0, "slow clock: frames of the realignments marked");
    expect_clean("slow clock");
    stop_streams();
    core_cycles(100);
    adca_half = 1000;
    wait_idle(2000, "slow clock");

    // Port A slightly fast: overflow
    over_before = overflow_alarms;
    start_streams();
    core_cycles(200);
    expect_alarm_marks = 1'b1;
    adca_half = 990;
    core_cycles(8000);
    expect_alarm_marks = 1'b0;
    check(overflow_alarms > over_before, "fast clock: overflow alarm");
    check(unmarked_frames == 0, "fast clock: frames of the realignments marked");
    expect_clean("fast clock");
    stop_streams();
    core_cycles(100);
    adca_half = 1000;
    wait_idle(2000, "fast clock");

    // Core reset in idle clears both write pointers through the stopped write branches
    check(u_rx_a.write_pointer != '0 || u_rx_b.write_pointer != '0, "core reset: write pointers start non-zero");
    core_rst_n = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    core_cycles(300);
    check(u_rx_a.write_pointer == '0 && u_rx_b.write_pointer == '0, "core reset: write pointers cleared");
    check(u_align.read_pointer[0] == '0 && u_align.read_pointer[1] == '0, "core reset: read pointers cleared");
    check(read_flush == 2'b00 && u_align.flush_release == 2'b00, "core reset: handshake complete");
    wait_idle(2000, "core reset");
    check(!u_rx_a.gate_enable && !u_rx_b.gate_enable, "core reset: write branches stopped again");
    start_streams();
    marker = starts;
    core_cycles(1000);
    check(starts == marker + 1 && streams_aligned, "core reset: the next stream aligns");
    expect_clean("core reset");
    stop_streams();
    wait_idle(2000, "end");

    check(overflow_alarms + underflow_alarms + mismatch_alarms > 0, "alarms were seen at all");
    $display("pairs %0d, frames %0d, overflow alarms %0d, underflow alarms %0d, mismatch alarms %0d", real_pairs,
             frames_ended, overflow_alarms, underflow_alarms, mismatch_alarms);
    $display("control unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control unit failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "control unit timed out");
  end

endmodule
