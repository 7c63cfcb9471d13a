// Complex x + rnd(w z, 14), saturated to 16 bits, in two pipeline stages.
module weighted_sum (
  input  logic               clk,
  input  logic signed [15:0] weight_re,    // Q2.14
  input  logic signed [15:0] weight_im,
  input  logic signed [15:0] z_re,
  input  logic signed [15:0] z_im,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  output logic signed [15:0] sum_re,       // two cycles after the inputs
  output logic signed [15:0] sum_im,
  output logic               clipped       // a part of the sum saturated, with the sum
);

  // Each weight splits into a signed upper byte and an unsigned lower byte, so that the first stage forms
  // 8x16 products only and the second stage joins them.
  logic signed [7:0]  weight_re_high;
  logic signed [8:0]  weight_re_low;
  logic signed [7:0]  weight_im_high;
  logic signed [8:0]  weight_im_low;

  assign weight_re_high = weight_re[15:8];
  assign weight_re_low = {1'b0, weight_re[7:0]};
  assign weight_im_high = weight_im[15:8];
  assign weight_im_low = {1'b0, weight_im[7:0]};

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [24:0] re_high;
  logic signed [25:0] re_low;
  logic signed [24:0] im_high;
  logic signed [25:0] im_low;
  logic signed [15:0] x_re_q;
  logic signed [15:0] x_im_q;

  always_ff @(posedge clk) begin
    re_high <= weight_re_high * z_re - weight_im_high * z_im;
    re_low <= weight_re_low * z_re - weight_im_low * z_im;
    im_high <= weight_re_high * z_im + weight_im_high * z_re;
    im_low <= weight_re_low * z_im + weight_im_low * z_re;
    x_re_q <= x_re;
    x_im_q <= x_im;
  end

  // STAGE 2: JOIN, ROUND, ADD, SATURATE
  function automatic logic signed [19:0] join_part(input logic signed [24:0] high, input logic signed [25:0] low,
                                                    input logic signed [15:0] x);
    logic signed [33:0] total;
    total = (34'(high) <<< 8) + 34'(low) + (34'(x) <<< 14) + 34'sd8192;
    join_part = 20'(total >>> 14);
  endfunction

  function automatic logic signed [15:0] clip(input logic signed [19:0] rounded);
    if (rounded > 20'sd32767)
      clip = 16'sh7fff;
    else if (rounded < -20'sd32768)
      clip = 16'sh8000;
    else
      clip = rounded[15:0];
  endfunction

  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;

  assign rounded_re = join_part(re_high, re_low, x_re_q);
  assign rounded_im = join_part(im_high, im_low, x_im_q);

  // Each part's mark is registered on its own, which keeps the OR of the two off the sums' path.
  logic re_clipped;
  logic im_clipped;

  always_ff @(posedge clk) begin
    sum_re <= clip(rounded_re);
    sum_im <= clip(rounded_im);
    re_clipped <= rounded_re > 20'sd32767 || rounded_re < -20'sd32768;
    im_clipped <= rounded_im > 20'sd32767 || rounded_im < -20'sd32768;
  end

  assign clipped = re_clipped | im_clipped;

endmodule
