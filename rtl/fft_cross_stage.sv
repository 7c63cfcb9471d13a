// Radix-2 stage across the lanes, giving X[k] and X[k+256] from E[k] and W512^k O[k].
module fft_cross_stage (
  input  logic               clk,
  input  logic signed [15:0] even_re,
  input  logic signed [15:0] even_im,
  input  logic signed [15:0] odd_re,
  input  logic signed [15:0] odd_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic signed [15:0] low_re,          // three cycles after the inputs
  output logic signed [15:0] low_im,
  output logic signed [15:0] high_re,
  output logic signed [15:0] high_im,
  output logic               clipped          // the product or a halved difference saturated, with the outputs
);

  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  logic signed [15:0] aligned_re;
  logic signed [15:0] aligned_im;
  logic               product_clipped;
  logic               halving_clipped;

  // ODD LANE TWIDDLE
  fft_twiddle_mult #(.WIDTH(16)) u_twiddle (
    .clk        (clk),
    .in_re      (odd_re),
    .in_im      (odd_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .out_re     (product_re),
    .out_im     (product_im),
    .clipped    (product_clipped)
  );

  // EVEN LANE ALIGNMENT
  fft_delay_flops #(.WIDTH(32), .DEPTH(2)) u_even_delay (
    .clk      (clk),
    .data_in  ({even_re, even_im}),
    .data_out ({aligned_re, aligned_im})
  );

  // BUTTERFLY
  // An SDF butterfly held in its second half adds and subtracts with the scaling of the last stages
  fft_butterfly #(.WIDTH(16), .SCALE(1)) u_butterfly (
    .clk      (clk),
    .sum      (1'b1),
    .rotate   (1'b0),
    .in_re    (product_re),
    .in_im    (product_im),
    .delay_re (aligned_re),
    .delay_im (aligned_im),
    .out_re   (low_re),
    .out_im   (low_im),
    .write_re (high_re),
    .write_im (high_im),
    .clipped  (halving_clipped)
  );

  assign clipped = product_clipped | halving_clipped;

endmodule
