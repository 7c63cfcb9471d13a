// Complex product by a twiddle factor, rounded off 14 fraction bits and saturated to the input width.
module fft_twiddle_mult #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic signed [15:0]      twiddle_re,
  input  logic signed [15:0]      twiddle_im,
  output logic signed [WIDTH-1:0] out_re,           // two cycles after the inputs
  output logic signed [WIDTH-1:0] out_im,
  output logic                    clipped           // a part of the product saturated, three cycles after the inputs
);

  localparam int PART = WIDTH + 10;
  localparam int FULL = WIDTH + 18;
  localparam logic signed [WIDTH+1:0] MAXIMUM = (WIDTH+2)'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [WIDTH+1:0] MINIMUM = (WIDTH+2)'(-(2 ** (WIDTH - 1)));

  logic signed [PART-1:0]  low_re;                  // twiddle bits 7:0, taken as unsigned
  logic signed [PART-1:0]  low_im;
  logic signed [PART-1:0]  high_re;                 // twiddle bits 15:8
  logic signed [PART-1:0]  high_im;
  logic signed [PART-1:0]  real_low;
  logic signed [PART-1:0]  real_high;
  logic signed [PART-1:0]  imag_low;
  logic signed [PART-1:0]  imag_high;
  logic signed [FULL-1:0]  real_sum;
  logic signed [FULL-1:0]  imag_sum;
  logic signed [WIDTH+1:0] rounded_re;
  logic signed [WIDTH+1:0] rounded_im;

  // PARTIAL PRODUCTS
  assign low_re = PART'($signed({1'b0, twiddle_re[7:0]}));
  assign low_im = PART'($signed({1'b0, twiddle_im[7:0]}));
  assign high_re = PART'($signed(twiddle_re[15:8]));
  assign high_im = PART'($signed(twiddle_im[15:8]));

  always_ff @(posedge clk) begin
    real_low <= PART'(in_re) * low_re - PART'(in_im) * low_im;
    real_high <= PART'(in_re) * high_re - PART'(in_im) * high_im;
    imag_low <= PART'(in_re) * low_im + PART'(in_im) * low_re;
    imag_high <= PART'(in_re) * high_im + PART'(in_im) * high_re;
  end

  // ROUNDED SUM
  assign real_sum = (FULL'(real_high) <<< 8) + FULL'(real_low) + FULL'(8192);
  assign imag_sum = (FULL'(imag_high) <<< 8) + FULL'(imag_low) + FULL'(8192);

  always_ff @(posedge clk) begin
    rounded_re <= real_sum[WIDTH+15:14];
    rounded_im <= imag_sum[WIDTH+15:14];
  end

  // SATURATION
  function automatic logic signed [WIDTH-1:0] clip(input logic signed [WIDTH+1:0] value);
    if (value > MAXIMUM)
      return MAXIMUM[WIDTH-1:0];
    else if (value < MINIMUM)
      return MINIMUM[WIDTH-1:0];
    else
      return value[WIDTH-1:0];
  endfunction

  assign out_re = clip(rounded_re);
  assign out_im = clip(rounded_im);

  // SATURATION MARK
  // The mark takes a register of its own and stays off the path into the next butterfly.
  always_ff @(posedge clk) begin
    clipped <= rounded_re > MAXIMUM || rounded_re < MINIMUM || rounded_im > MAXIMUM || rounded_im < MINIMUM;
  end

endmodule
