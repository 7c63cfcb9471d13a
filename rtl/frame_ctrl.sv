// Frame strobe, frame marks and information, scan-end flush and the data-path clock enable.
module frame_ctrl (
  input  logic        control_clk,              // always-running branch
  input  logic        clk,                      // data-path branch
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        strobe_pin,
  input  logic        stream_busy,
  input  logic        wake,                     // other work for the data-path branch
  input  logic        next_real,
  input  logic [14:0] next_pair_count,
  input  logic        alarm,
  input  logic        realigning,
  input  logic        scan_end,                 // with next_real's timing
  output logic        dp_enable,
  output logic        data_running,             // STATUS: data, flush or strobe, link accesses aside
  output logic        frame_start,
  output logic        frame_end,
  output logic [7:0]  frame_info,
  output logic [15:0] sample_stamp
);

  localparam logic [2:0] FLUSH_FRAMES = 3'd4;    // the frame in which the data stops and three more

  // STROBE
  // The pin register has no reset so that nothing stands between the pin and the flop
  logic strobe_captured;
  logic strobe_previous;
  logic strobe_edge;
  logic strobe_rise;
  logic strobe_start;
  logic [2:0] flush_remaining;

  always_ff @(posedge control_clk) begin
    strobe_captured <= strobe_pin;
  end

  // A strobe that is already high when the reset ends is not an edge
  assign strobe_edge = strobe_captured & ~strobe_previous;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      strobe_previous <= 1'b1;
      strobe_rise <= 1'b0;
      strobe_start <= 1'b0;
    end else begin
      strobe_previous <= strobe_captured;
      strobe_rise <= strobe_edge;
      strobe_start <= strobe_rise;
    end
  end

  // CLOCK ENABLE
  // The edge opens the branch at once, so that its flops see strobe_start two cycles later
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      dp_enable <= 1'b1;
      data_running <= 1'b0;
    end else begin
      dp_enable <= strobe_edge | strobe_rise | strobe_start | stream_busy | wake | (flush_remaining != '0);
      data_running <= strobe_edge | strobe_rise | strobe_start | stream_busy | (flush_remaining != '0);
    end
  end

  // FRAME COUNTER
  logic [7:0] position;
  logic [7:0] position_next;
  logic       first;
  logic       last;

  assign position_next = strobe_start ? 8'd0 : position + 8'd1;
  assign first = position_next == 8'd0;
  assign last = position_next == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd255;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      position <= position_next;
      frame_start <= first;
      frame_end <= last;
    end
  end

  // FRAME INFORMATION
  // An alarm touches the frame in which it is raised and every frame with a cycle that its realignment leaves
  // without samples. The frame of a scan end has no samples and takes no slot, so it carries no alarm mark.
  logic frame_samples;
  logic frame_alarm;
  logic frame_strobe;
  logic frame_scan_end;
  logic touched;
  logic ended;

  assign touched = alarm | (realigning & ~next_real);
  assign ended = frame_scan_end | scan_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_samples <= 1'b0;
      frame_alarm <= 1'b0;
      frame_strobe <= 1'b0;
      frame_scan_end <= 1'b0;
      frame_info <= '0;
    end else begin
      if (first) begin
        frame_samples <= next_real;
        frame_alarm <= touched;
        frame_strobe <= strobe_start;
        frame_scan_end <= scan_end;
      end else begin
        frame_samples <= frame_samples & next_real;
        frame_alarm <= frame_alarm | touched;
        frame_scan_end <= frame_scan_end | scan_end;
      end
      if (last) begin
        frame_info <= {3'd0, ended, 1'b0, frame_strobe, (frame_alarm | touched) & ~ended, frame_samples & next_real};
      end
    end
  end

  // SAMPLE STAMP
  logic stamp_load;
  logic stamp_clk;

  assign stamp_load = !rst_n || strobe_start;

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (stamp_load),
    .test_enable (test_enable),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_n) begin
      sample_stamp <= '0;
    end else if (strobe_start) begin
      sample_stamp <= {1'b0, next_pair_count};
    end
  end

  // FLUSH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_remaining <= '0;
    end else if (stream_busy || strobe_start) begin
      flush_remaining <= FLUSH_FRAMES;
    end else if (first && flush_remaining != '0) begin
      flush_remaining <= flush_remaining - 3'd1;
    end
  end

endmodule
