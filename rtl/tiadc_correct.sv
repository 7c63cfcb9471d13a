// Interleave correction of one IF: gain and offset per sub-ADC, then sub-ADC 1 against sub-ADC 0.
module tiadc_correct #(
  parameter int TAPS = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        gain0,
  input  logic [15:0]        gain1,
  input  logic signed [11:0] offset0,
  input  logic signed [11:0] offset1,
  input  logic signed [15:0] coef_bw,
  input  logic signed [15:0] coef_skew,
  input  logic               in_real,
  input  logic               in_frame_start,
  input  logic               in_frame_end,
  input  logic [7:0]         in_frame_info,
  input  logic signed [7:0]  in_x0,
  input  logic signed [7:0]  in_x1,
  output logic               out_real,
  output logic               out_frame_start,
  output logic               out_frame_end,
  output logic [7:0]         out_frame_info,
  output logic signed [11:0] out_y0,
  output logic signed [11:0] out_y1
);

  // FIR GEOMETRY
  localparam int HALF = (TAPS - 1) / 2;
  localparam int AHEAD = (HALF + 1) / 2;      // pairs after the centre pair in the window
  localparam int BEHIND = HALF / 2;           // pairs before it
  localparam int LINE = AHEAD + 4;            // pairs held until the output stage
  localparam int LATENCY = AHEAD + 7;
  localparam int TAP_DIGITS = 10;

  // TAPS
  // Taps are rounded to the nearest integer with halves away from zero, as (2a + b) / 2b on magnitudes
  function automatic int first_tap(int m);
    int magnitude;
    magnitude = (128 + m) / (2 * m);
    return (m % 2 == 1) ? -magnitude : magnitude;
  endfunction

  function automatic int second_tap(int m);
    int magnitude;
    int total;
    if (m == 0) begin
      total = 0;
      for (int i = 1; i <= HALF; i++) begin
        magnitude = (256 + i * i) / (2 * i * i);
        total += (i % 2 == 1) ? magnitude : -magnitude;
      end
      return -2 * total;
    end
    magnitude = (256 + m * m) / (2 * m * m);
    return (m % 2 == 1) ? magnitude : -magnitude;
  endfunction

  function automatic int tap(bit second, int m);
    if (second) begin
      return second_tap(m);
    end
    if (m == 0) begin
      return 0;
    end
    return first_tap(m);
  endfunction

  // Canonical signed digit of a tap at one bit position, -1, 0 or 1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = (value < 0) ? -value : value;
    digit = 0;
    for (int b = 0; b <= position; b++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - rest % 4;
      rest = (rest - digit) / 2;
    end
    return (value < 0) ? -digit : digit;
  endfunction

  // Terms of each FIR are split in two equal groups, one register each, to cut the adder tree
  function automatic int digits_before(bit second, int m, int position);
    int count;
    count = 0;
    for (int i = 0; i <= HALF; i++) begin
      for (int b = 0; b < TAP_DIGITS; b++) begin
        if ((i < m || (i == m && b < position)) && csd_digit(tap(second, i), b) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int term_group(bit second, int m, int position);
    return (2 * digits_before(second, m, position) < digits_before(second, HALF + 1, 0)) ? 0 : 1;
  endfunction

  // Signed width that holds -bound .. bound
  function automatic int width_for(int bound);
    int width;
    width = 1;
    while ((1 << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  function automatic int tap_sum(bit second);
    int total;
    total = 0;
    for (int m = 0; m <= HALF; m++) begin
      total += (m == 0 ? 1 : 2) * (tap(second, m) < 0 ? -tap(second, m) : tap(second, m));
    end
    return total;
  endfunction

  localparam int FIRST_WIDTH = width_for(2048 * tap_sum(1'b0));
  localparam int SECOND_WIDTH = width_for(2048 * tap_sum(1'b1));
  localparam int SUM_WIDTH = (16 + SECOND_WIDTH > 33 ? 16 + SECOND_WIDTH : 33) + 2;

  // Adding 2^20 - 1 before the floor turns v1 - floor((s + 2^20) / 2^21) into a single sum
  localparam logic signed [SUM_WIDTH-1:0] ROUND_DOWN = (1 <<< 20) - 1;

  // REAL FLAG AFTER RESET
  // The FIR window of the first pairs after reset reaches into samples taken before it, so those pairs are
  // passed as not real and no estimator integrates a term built on them
  logic [BEHIND-1:0] warm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm <= '0;
    end else begin
      warm[0] <= 1'b1;
      for (int i = 1; i < BEHIND; i++) begin
        warm[i] <= warm[i - 1];
      end
    end
  end

  // FLAGS
  logic [LATENCY-1:0] real_pipe;
  logic [LATENCY-1:0] start_pipe;
  logic [LATENCY-1:0] end_pipe;
  logic [7:0]         info_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_pipe <= '0;
      start_pipe <= '0;
      end_pipe <= '0;
    end else begin
      real_pipe <= {real_pipe[LATENCY-2:0], in_real & warm[BEHIND-1]};
      start_pipe <= {start_pipe[LATENCY-2:0], in_frame_start};
      end_pipe <= {end_pipe[LATENCY-2:0], in_frame_end};
    end
  end

  always_ff @(posedge clk) begin
    info_pipe[0] <= in_frame_info;
    for (int i = 1; i < LATENCY; i++) begin
      info_pipe[i] <= info_pipe[i - 1];
    end
  end

  assign out_real = real_pipe[LATENCY-1];
  assign out_frame_start = start_pipe[LATENCY-1];
  assign out_frame_end = end_pipe[LATENCY-1];

  // OFFSET
  // The gains are registered beside the offsets, so that each pair is corrected with a gain and an offset of
  // one write
  logic signed [12:0] unbiased0;
  logic signed [12:0] unbiased1;
  logic [15:0]        pair_gain0;
  logic [15:0]        pair_gain1;

  always_ff @(posedge clk) begin
    unbiased0 <= (13'(in_x0) <<< 4) - 13'(offset0);
    unbiased1 <= (13'(in_x1) <<< 4) - 13'(offset1);
    pair_gain0 <= gain0;
    pair_gain1 <= gain1;
  end

  // GAIN
  // The gain is split in bytes so that each stage holds one 13 x 8 product
  logic signed [20:0] gain_high0;
  logic signed [20:0] gain_low0;
  logic signed [20:0] gain_high1;
  logic signed [20:0] gain_low1;

  always_ff @(posedge clk) begin
    gain_high0 <= unbiased0 * signed'({1'b0, pair_gain0[15:8]});
    gain_low0 <= unbiased0 * signed'({1'b0, pair_gain0[7:0]});
    gain_high1 <= unbiased1 * signed'({1'b0, pair_gain1[15:8]});
    gain_low1 <= unbiased1 * signed'({1'b0, pair_gain1[7:0]});
  end

  // ROUND AND SATURATE
  logic signed [28:0] product0;
  logic signed [28:0] product1;
  logic signed [14:0] rounded0;
  logic signed [14:0] rounded1;
  logic signed [11:0] level0;
  logic signed [11:0] level1;

  assign product0 = (29'(gain_high0) <<< 8) + 29'(gain_low0) + 29'sd8192;
  assign product1 = (29'(gain_high1) <<< 8) + 29'(gain_low1) + 29'sd8192;
  assign rounded0 = product0[28:14];
  assign rounded1 = product1[28:14];

  always_comb begin
    level0 = rounded0[11:0];
    if (rounded0 > 15'sd2047) begin
      level0 = 12'sh7ff;
    end else if (rounded0 < -15'sd2048) begin
      level0 = 12'sh800;
    end
    level1 = rounded1[11:0];
    if (rounded1 > 15'sd2047) begin
      level1 = 12'sh7ff;
    end else if (rounded1 < -15'sd2048) begin
      level1 = 12'sh800;
    end
  end

  // DELAY LINE
  // Full-rate samples, newest first: history[2j] is v1 and history[2j+1] is v0 of the pair j cycles back
  logic signed [11:0] history [2 * LINE];

  always_ff @(posedge clk) begin
    history[0] <= level1;
    history[1] <= level0;
    for (int i = 2; i < 2 * LINE; i++) begin
      history[i] <= history[i - 2];
    end
  end

  // Saturation marks of the gain stage, one register per sub-ADC and then their OR, which run beside the samples
  logic [1:0]      level_marks;
  logic [LINE-2:0] level_history;

  always_ff @(posedge clk) begin
    level_marks[0] <= rounded0 > 15'sd2047 || rounded0 < -15'sd2048;
    level_marks[1] <= rounded1 > 15'sd2047 || rounded1 < -15'sd2048;
    level_history <= {level_history[LINE-3:0], |level_marks};
  end

  // FIR TERMS
  // z[2c+1+s] of the centre pair c is history[2 * AHEAD - s]
  logic signed [12:0] first_pre [HALF + 1];
  logic signed [12:0] second_pre [HALF + 1];

  always_comb begin
    first_pre[0] = '0;
    second_pre[0] = 13'(history[2 * AHEAD]);
    for (int m = 1; m <= HALF; m++) begin
      first_pre[m] = 13'(history[2 * AHEAD + m]) - 13'(history[2 * AHEAD - m]);
      second_pre[m] = 13'(history[2 * AHEAD + m]) + 13'(history[2 * AHEAD - m]);
    end
  end

  // Each tap is a sum of shifted pre-added samples, one per nonzero canonical signed digit
  logic signed [FIRST_WIDTH-1:0]  first_terms [2][HALF + 1][TAP_DIGITS];
  logic signed [SECOND_WIDTH-1:0] second_terms [2][HALF + 1][TAP_DIGITS];

  for (genvar m = 0; m <= HALF; m++) begin : g_tap
    for (genvar b = 0; b < TAP_DIGITS; b++) begin : g_digit
      localparam int FIRST_DIGIT = csd_digit(tap(1'b0, m), b);
      localparam int SECOND_DIGIT = csd_digit(tap(1'b1, m), b);
      localparam int FIRST_GROUP = term_group(1'b0, m, b);
      localparam int SECOND_GROUP = term_group(1'b1, m, b);

      for (genvar g = 0; g < 2; g++) begin : g_group
        if (FIRST_DIGIT == 0 || FIRST_GROUP != g) begin : g_first_none
          assign first_terms[g][m][b] = '0;
        end else if (FIRST_DIGIT > 0) begin : g_first_add
          assign first_terms[g][m][b] = FIRST_WIDTH'(first_pre[m]) <<< b;
        end else begin : g_first_subtract
          assign first_terms[g][m][b] = -(FIRST_WIDTH'(first_pre[m]) <<< b);
        end
        if (SECOND_DIGIT == 0 || SECOND_GROUP != g) begin : g_second_none
          assign second_terms[g][m][b] = '0;
        end else if (SECOND_DIGIT > 0) begin : g_second_add
          assign second_terms[g][m][b] = SECOND_WIDTH'(second_pre[m]) <<< b;
        end else begin : g_second_subtract
          assign second_terms[g][m][b] = -(SECOND_WIDTH'(second_pre[m]) <<< b);
        end
      end
    end
  end

  logic signed [FIRST_WIDTH-1:0]  first_term_sum [2];
  logic signed [SECOND_WIDTH-1:0] second_term_sum [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      first_term_sum[g] = '0;
      second_term_sum[g] = '0;
      for (int m = 0; m <= HALF; m++) begin
        for (int b = 0; b < TAP_DIGITS; b++) begin
          first_term_sum[g] += first_terms[g][m][b];
          second_term_sum[g] += second_terms[g][m][b];
        end
      end
    end
  end

  // FIR GROUPS
  logic signed [FIRST_WIDTH-1:0]  first_part [2];
  logic signed [SECOND_WIDTH-1:0] second_part [2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      first_part[g] <= first_term_sum[g];
      second_part[g] <= second_term_sum[g];
    end
  end

  // FIR OUTPUTS
  logic signed [FIRST_WIDTH-1:0]  first_derivative;
  logic signed [SECOND_WIDTH-1:0] second_derivative;

  always_ff @(posedge clk) begin
    first_derivative <= first_part[0] + first_part[1];
    second_derivative <= second_part[0] + second_part[1];
  end

  // PRODUCTS
  // Each coefficient is split in a signed upper and an unsigned lower byte, and the four partial products are
  // summed in the correction stage. The coefficients come straight from the estimators' registers, so a step
  // is used in the next cycle.
  logic signed [SECOND_WIDTH+7:0] bandwidth_high;
  logic signed [SECOND_WIDTH+7:0] bandwidth_low;
  logic signed [FIRST_WIDTH+7:0]  skew_high;
  logic signed [FIRST_WIDTH+7:0]  skew_low;

  always_ff @(posedge clk) begin
    bandwidth_high <= signed'(coef_bw[15:8]) * second_derivative;
    bandwidth_low <= signed'({1'b0, coef_bw[7:0]}) * second_derivative;
    skew_high <= signed'(coef_skew[15:8]) * first_derivative;
    skew_low <= signed'({1'b0, coef_skew[7:0]}) * first_derivative;
  end

  // CORRECTION
  logic signed [SUM_WIDTH-1:0]    corrected_sum;
  logic signed [SUM_WIDTH-22:0]   corrected;
  logic signed [11:0]             centre_v1;
  logic signed [11:0]             centre_v0;

  assign centre_v1 = history[2 * AHEAD + 6];
  assign centre_v0 = history[2 * AHEAD + 7];
  assign corrected_sum = (SUM_WIDTH'(centre_v1) <<< 21)
                       - (SUM_WIDTH'(bandwidth_high) <<< 8)
                       - SUM_WIDTH'(bandwidth_low)
                       - (SUM_WIDTH'(skew_high) <<< 8)
                       - SUM_WIDTH'(skew_low)
                       + ROUND_DOWN;
  assign corrected = corrected_sum[SUM_WIDTH-1:21];

  localparam logic signed [SUM_WIDTH-22:0] CORRECTED_MAX = 2047;
  localparam logic signed [SUM_WIDTH-22:0] CORRECTED_MIN = -2048;

  always_ff @(posedge clk) begin
    out_y0 <= centre_v0;
    if (corrected > CORRECTED_MAX) begin
      out_y1 <= 12'sh7ff;
    end else if (corrected < CORRECTED_MIN) begin
      out_y1 <= 12'sh800;
    end else begin
      out_y1 <= corrected[11:0];
    end
  end

  // SATURATION MARK
  // A real pair is marked when its gain stage or its corrected sample clipped. Bit 3 of the frame information
  // holds the marks since the frame start, the output pair's included, and is complete at the frame end.
  // The two comparisons of the corrected sample are registered apart, which keeps their OR off its path.
  logic centre_clipped;
  logic corrected_high;
  logic corrected_low;
  logic pair_clipped;
  logic frame_clipped;
  logic frame_clipped_now;

  always_ff @(posedge clk) begin
    centre_clipped <= level_history[LINE-2];
    corrected_high <= corrected > CORRECTED_MAX;
    corrected_low <= corrected < CORRECTED_MIN;
  end

  assign pair_clipped = out_real & (centre_clipped | corrected_high | corrected_low);
  assign frame_clipped_now = pair_clipped | (frame_clipped & !out_frame_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_clipped <= 1'b0;
    end else begin
      frame_clipped <= frame_clipped_now;
    end
  end

  assign out_frame_info = {info_pipe[LATENCY-1][7:4], info_pipe[LATENCY-1][3] | frame_clipped_now,
                           info_pipe[LATENCY-1][2:0]};

endmodule
