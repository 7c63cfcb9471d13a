// Frame marks, butterfly and twiddle counts, and long-delay addresses of the FFT.
module fft_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_frame_start,
  input  logic       in_frame_end,
  input  logic [7:0] in_frame_info,
  output logic [6:0] write_address,           // long delays
  output logic [6:0] read_address,
  output logic [1:0] marks_first_in,          // marks {end, start} through the long delays of lane E
  input  logic [1:0] marks_first_out,
  output logic [1:0] marks_second_in,
  input  logic [1:0] marks_second_out,
  input  logic [2:0] product_clipped,         // saturation marks of both lanes, as fft_lane gives them
  input  logic [3:0] halving_clipped,
  input  logic       cross_clipped,
  output logic [3:0] first_sum,               // BF-I of stages 1 to 4
  output logic [3:0] first_rotate,
  output logic [3:0] second_sum,              // BF-II of stages 1 to 4
  output logic [7:0] twiddle_1_address,
  output logic [5:0] twiddle_2_address,
  output logic [3:0] twiddle_3_address,
  output logic [7:0] cross_bin,
  output logic       out_frame_start,
  output logic       out_frame_end,
  output logic [7:0] out_frame_info,
  output logic [7:0] out_bin
);

  // CYCLES FROM THE PORTS TO EACH POINT
  // A butterfly with a delay of D words takes D + 1 cycles, a twiddle product two.
  localparam int STAGE_1_FIRST = 1;
  localparam int STAGE_1_SECOND = STAGE_1_FIRST + 129;
  localparam int STAGE_1_OUT = STAGE_1_SECOND + 65;
  localparam int STAGE_2_FIRST = STAGE_1_OUT + 2;
  localparam int STAGE_2_SECOND = STAGE_2_FIRST + 33;
  localparam int STAGE_2_OUT = STAGE_2_SECOND + 17;
  localparam int STAGE_3_FIRST = STAGE_2_OUT + 2;
  localparam int STAGE_3_SECOND = STAGE_3_FIRST + 9;
  localparam int STAGE_3_OUT = STAGE_3_SECOND + 5;
  localparam int STAGE_4_FIRST = STAGE_3_OUT + 2;
  localparam int STAGE_4_SECOND = STAGE_4_FIRST + 3;
  localparam int LANE_OUT = STAGE_4_SECOND + 2;
  localparam int OUTPUT = LANE_OUT + 3;

  // Marks leave the 64-word delay two cycles before the stage 1 output and run on in registers
  localparam int LINE_FIRST = STAGE_1_OUT - 1;
  localparam int LINE_LENGTH = OUTPUT - LINE_FIRST + 1;

  logic [1:0] marks_middle;
  logic [1:0] marks_line [LINE_LENGTH];
  logic [7:0] first_count_1;
  logic [6:0] second_count_1;
  logic [5:0] first_count_2;
  logic [4:0] second_count_2;
  logic [3:0] first_count_3;
  logic [2:0] second_count_3;
  logic [1:0] first_count_4;
  logic       second_count_4;
  logic [7:0] cross_position;
  logic [7:0] out_position;
  logic [8:0] settle_count;
  logic       settled;
  logic [7:0] info_slots [2];
  logic       info_write;
  logic       info_read;

  // LONG DELAY ADDRESSES
  // Reading four words ahead of the write gives 127 cycles in 128 words and 63 in the lower 64, since the
  // register file returns data three cycles after the read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_address <= 7'd0;
    else
      write_address <= write_address + 7'd1;
  end

  assign read_address = write_address + 7'd4;

  // MARKS
  always_ff @(posedge clk) begin
    marks_first_in <= {in_frame_end, in_frame_start};
    marks_middle <= marks_first_out;
    marks_second_in <= marks_middle;
    marks_line[0] <= marks_second_out;
    for (int i = 1; i < LINE_LENGTH; i++)
      marks_line[i] <= marks_line[i-1];
  end

  // SATURATION MARKS
  // A registered clip flag joins this line at the point where it meets its data, clip_line[j] being point
  // CLIP_FIRST + 1 + j. An SDF stage reorders words only within a frame, so each flag lies in its own frame's
  // interval and leaves the FFT with that frame.
  localparam int CLIP_FIRST = STAGE_2_FIRST + 1;
  localparam int CLIP_LENGTH = OUTPUT - CLIP_FIRST;

  logic [CLIP_LENGTH-1:0] clip_in;
  logic [CLIP_LENGTH-1:0] clip_line;

  always_comb begin
    clip_in = '0;
    clip_in[STAGE_2_FIRST + 1 - CLIP_FIRST] |= product_clipped[0];
    clip_in[STAGE_3_FIRST + 1 - CLIP_FIRST] |= product_clipped[1];
    clip_in[STAGE_3_FIRST + 1 - CLIP_FIRST] |= halving_clipped[0];
    clip_in[STAGE_3_SECOND + 1 - CLIP_FIRST] |= halving_clipped[1];
    clip_in[STAGE_4_FIRST + 1 - CLIP_FIRST] |= product_clipped[2];
    clip_in[STAGE_4_FIRST + 1 - CLIP_FIRST] |= halving_clipped[2];
    clip_in[STAGE_4_SECOND + 1 - CLIP_FIRST] |= halving_clipped[3];
  end

  always_ff @(posedge clk) begin
    clip_line[0] <= clip_in[0];
    for (int j = 1; j < CLIP_LENGTH; j++)
      clip_line[j] <= clip_line[j-1] | clip_in[j];
  end

  // BUTTERFLY COUNTS
  // Each count restarts when the frame start reaches its butterfly, so a cut frame leaves the ones ahead intact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_count_1 <= 8'd0;
      second_count_1 <= 7'd0;
      first_count_2 <= 6'd0;
      second_count_2 <= 5'd0;
      first_count_3 <= 4'd0;
      second_count_3 <= 3'd0;
      first_count_4 <= 2'd0;
      second_count_4 <= 1'b0;
    end else begin
      first_count_1 <= in_frame_start ? 8'd0 : first_count_1 + 8'd1;
      second_count_1 <= marks_middle[0] ? 7'd0 : second_count_1 + 7'd1;
      first_count_2 <= marks_line[STAGE_2_FIRST - 1 - LINE_FIRST][0] ? 6'd0 : first_count_2 + 6'd1;
      second_count_2 <= marks_line[STAGE_2_SECOND - 1 - LINE_FIRST][0] ? 5'd0 : second_count_2 + 5'd1;
      first_count_3 <= marks_line[STAGE_3_FIRST - 1 - LINE_FIRST][0] ? 4'd0 : first_count_3 + 4'd1;
      second_count_3 <= marks_line[STAGE_3_SECOND - 1 - LINE_FIRST][0] ? 3'd0 : second_count_3 + 3'd1;
      first_count_4 <= marks_line[STAGE_4_FIRST - 1 - LINE_FIRST][0] ? 2'd0 : first_count_4 + 2'd1;
      second_count_4 <= marks_line[STAGE_4_SECOND - 1 - LINE_FIRST][0] ? 1'b0 : ~second_count_4;
    end
  end

  assign first_sum = {first_count_4[1], first_count_3[3], first_count_2[5], first_count_1[7]};
  assign first_rotate = {&first_count_4[1:0], &first_count_3[3:2], &first_count_2[5:4], &first_count_1[7:6]};
  assign second_sum = {second_count_4, second_count_3[2], second_count_2[4], second_count_1[6]};

  // TWIDDLE ADDRESSES
  // Each address leads the product's data by one cycle for the ROM register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_1_address <= 8'd0;
      twiddle_2_address <= 6'd0;
      twiddle_3_address <= 4'd0;
      cross_position <= 8'd0;
    end else begin
      twiddle_1_address <= marks_second_out[0] ? 8'd0 : twiddle_1_address + 8'd1;
      twiddle_2_address <= marks_line[STAGE_2_OUT - 2 - LINE_FIRST][0] ? 6'd0 : twiddle_2_address + 6'd1;
      twiddle_3_address <= marks_line[STAGE_3_OUT - 2 - LINE_FIRST][0] ? 4'd0 : twiddle_3_address + 4'd1;
      cross_position <= marks_line[LANE_OUT - 2 - LINE_FIRST][0] ? 8'd0 : cross_position + 8'd1;
    end
  end

  assign cross_bin = {<<{cross_position}};

  // SETTLING AFTER RESET
  // The marks and the long delays hold no reset, so the output marks wait one latency after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= 9'd0;
    else if (!settled)
      settle_count <= settle_count + 9'd1;
  end

  assign settled = settle_count == 9'(OUTPUT);

  // OUTPUT MARKS AND BIN
  assign out_frame_start = marks_line[LINE_LENGTH-1][0] & settled;
  assign out_frame_end = marks_line[LINE_LENGTH-1][1] & settled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_position <= 8'd0;
    else
      out_position <= marks_line[LINE_LENGTH-2][0] ? 8'd0 : out_position + 8'd1;
  end

  assign out_bin = {<<{out_position}};

  // FRAME INFORMATION
  // Frame ends are at least one frame apart and the latency is under two frames, so two slots suffice. Bit 3 of
  // the output also takes the saturation marks of the frame's output interval.
  logic clip_now;
  logic frame_clipped;

  assign clip_now = clip_line[CLIP_LENGTH-1] | cross_clipped;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_clipped <= 1'b0;
    else if (out_frame_start)
      frame_clipped <= clip_now;
    else
      frame_clipped <= frame_clipped | clip_now;
  end

  always_ff @(posedge clk) begin
    if (in_frame_end)
      info_slots[info_write] <= in_frame_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= 1'b0;
      info_read <= 1'b0;
    end else begin
      info_write <= info_write ^ in_frame_end;
      info_read <= info_read ^ out_frame_end;
    end
  end

  assign out_frame_info = out_frame_end ? info_slots[info_read] | {4'd0, frame_clipped | clip_now, 3'd0} : 8'd0;

endmodule
