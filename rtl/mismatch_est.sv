// Background estimator of one interleave mismatch coefficient, bandwidth or skew, on the corrected stream.
module mismatch_est #(
  parameter bit SKEW = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enable,
  input  logic [31:0]        threshold,
  input  logic [15:0]        step,
  input  logic               coef_write,
  input  logic signed [15:0] coef_write_value,
  input  logic               in_real,
  input  logic signed [11:0] in_y0,
  input  logic signed [11:0] in_y1,
  output logic signed [15:0] coef
);

  localparam int BASE_WIDTH = SKEW ? 14 : 13;           // notch sums, or their differences
  localparam int SQUARE_WIDTH = 2 * BASE_WIDTH - 1;
  localparam int TERM_WIDTH = SQUARE_WIDTH + 1;

  // HISTORY
  logic signed [11:0] y0_last;
  logic signed [11:0] y1_last;
  logic               real_last;

  always_ff @(posedge clk) begin
    y0_last <= in_y0;
    y1_last <= in_y1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_last <= 1'b0;
    end else begin
      real_last <= in_real;
    end
  end

  // NOTCH
  // Both squared values come from the stream after 1 + z^-2, which cancels a tone at fs/4 before squaring
  logic signed [BASE_WIDTH-1:0] base_a;
  logic signed [BASE_WIDTH-1:0] base_b;
  logic                         base_valid;

  if (SKEW) begin : g_skew
    logic signed [11:0] y0_before;
    logic signed [11:0] y1_before;
    logic               real_before;
    logic signed [12:0] notch0;
    logic signed [12:0] notch1;
    logic signed [12:0] notch0_next;

    always_ff @(posedge clk) begin
      y0_before <= y0_last;
      y1_before <= y1_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        real_before <= 1'b0;
      end else begin
        real_before <= real_last;
      end
    end

    // Pair k is held in the last registers while pair k+1 is at the inputs
    assign notch0 = 13'(y0_last) + 13'(y0_before);
    assign notch1 = 13'(y1_last) + 13'(y1_before);
    assign notch0_next = 13'(in_y0) + 13'(y0_last);
    assign base_a = 14'(notch1) - 14'(notch0);
    assign base_b = 14'(notch0_next) - 14'(notch1);
    assign base_valid = in_real & real_last & real_before;
  end else begin : g_bandwidth
    assign base_a = 13'(in_y0) + 13'(y0_last);
    assign base_b = 13'(in_y1) + 13'(y1_last);
    assign base_valid = in_real & real_last;
  end

  // SQUARES AND DIFFERENCE
  logic signed [BASE_WIDTH-1:0] base_a_reg;
  logic signed [BASE_WIDTH-1:0] base_b_reg;
  logic [SQUARE_WIDTH-1:0]      square_a;
  logic [SQUARE_WIDTH-1:0]      square_b;
  logic signed [TERM_WIDTH-1:0] term;
  logic                         base_valid_reg;
  logic                         square_valid;
  logic                         term_valid;

  always_ff @(posedge clk) begin
    base_a_reg <= base_a;
    base_b_reg <= base_b;
    square_a <= SQUARE_WIDTH'(base_a_reg * base_a_reg);
    square_b <= SQUARE_WIDTH'(base_b_reg * base_b_reg);
    term <= signed'({1'b0, square_a}) - signed'({1'b0, square_b});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid_reg <= 1'b0;
      square_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      base_valid_reg <= base_valid;
      square_valid <= base_valid_reg;
      term_valid <= square_valid;
    end
  end

  // INTEGRATOR
  logic signed [39:0] acc;
  logic               hi;
  logic               lo;
  logic               step_now;
  logic [15:0]        decided_step;     // step of the cycle that set hi or lo
  logic signed [39:0] term_wide;
  logic signed [39:0] limit_high;
  logic signed [39:0] limit_low;

  assign step_now = hi | lo;
  assign term_wide = 40'(term);
  assign limit_high = signed'({8'b0, threshold});
  assign limit_low = -limit_high;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      acc <= '0;
      hi <= 1'b0;
      lo <= 1'b0;
    end else if (term_valid) begin
      acc <= step_now ? term_wide : acc + term_wide;
      hi <= !step_now && acc > limit_high;
      lo <= !step_now && acc < limit_low;
    end
  end

  // A step is decided against the threshold and made at the next term, so its size is taken with the decision.
  // Both then come from one register write.
  always_ff @(posedge clk) begin
    if (term_valid) begin
      decided_step <= step;
    end
  end

  // COEFFICIENT
  logic signed [17:0] coef_up;
  logic signed [17:0] coef_down;
  logic               coef_load;
  logic               coef_clk;

  assign coef_up = 18'(coef) + signed'({2'b0, decided_step});
  assign coef_down = 18'(coef) - signed'({2'b0, decided_step});
  assign coef_load = !rst_n || coef_write || (enable && term_valid && step_now);

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      coef <= '0;
    end else if (coef_write) begin
      coef <= coef_write_value;
    end else if (enable && term_valid && hi) begin
      coef <= (coef_up > 18'sd32767) ? 16'sh7fff : coef_up[15:0];
    end else if (enable && term_valid && lo) begin
      coef <= (coef_down < -18'sd32768) ? 16'sh8000 : coef_down[15:0];
    end
  end

endmodule
