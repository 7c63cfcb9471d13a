// One 256-point radix-2^2 SDF lane, natural order in and bit-reversed order out.
module fft_lane (
  input  logic               clk,
  input  logic [6:0]         write_address,     // long delays
  input  logic [6:0]         read_address,
  input  logic [3:0]         first_sum,         // BF-I of stages 1 to 4
  input  logic [3:0]         first_rotate,
  input  logic [3:0]         second_sum,        // BF-II of stages 1 to 4
  input  logic signed [15:0] twiddle_1_re,
  input  logic signed [15:0] twiddle_1_im,
  input  logic signed [15:0] twiddle_2_re,
  input  logic signed [15:0] twiddle_2_im,
  input  logic signed [15:0] twiddle_3_re,
  input  logic signed [15:0] twiddle_3_im,
  input  logic [1:0]         marks_first_in,    // frame marks sharing the long delays
  output logic [1:0]         marks_first_out,
  input  logic [1:0]         marks_second_in,
  output logic [1:0]         marks_second_out,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [2:0]         product_clipped,   // twiddle products after stages 1 to 3
  output logic [3:0]         halving_clipped    // BF-I and BF-II of stage 3, then of stage 4
);

  logic signed [12:0] first_1_re;
  logic signed [12:0] first_1_im;
  logic signed [12:0] first_1_write_re;
  logic signed [12:0] first_1_write_im;
  logic signed [12:0] first_1_delay_re;
  logic signed [12:0] first_1_delay_im;
  logic signed [13:0] second_1_re;
  logic signed [13:0] second_1_im;
  logic signed [13:0] second_1_write_re;
  logic signed [13:0] second_1_write_im;
  logic signed [13:0] second_1_delay_re;
  logic signed [13:0] second_1_delay_im;
  logic signed [13:0] twiddled_1_re;
  logic signed [13:0] twiddled_1_im;

  logic signed [14:0] first_2_re;
  logic signed [14:0] first_2_im;
  logic signed [14:0] first_2_write_re;
  logic signed [14:0] first_2_write_im;
  logic signed [14:0] first_2_delay_re;
  logic signed [14:0] first_2_delay_im;
  logic signed [15:0] second_2_re;
  logic signed [15:0] second_2_im;
  logic signed [15:0] second_2_write_re;
  logic signed [15:0] second_2_write_im;
  logic signed [15:0] second_2_delay_re;
  logic signed [15:0] second_2_delay_im;
  logic signed [15:0] twiddled_2_re;
  logic signed [15:0] twiddled_2_im;

  logic signed [15:0] first_3_re;
  logic signed [15:0] first_3_im;
  logic signed [15:0] first_3_write_re;
  logic signed [15:0] first_3_write_im;
  logic signed [15:0] first_3_delay_re;
  logic signed [15:0] first_3_delay_im;
  logic signed [15:0] second_3_re;
  logic signed [15:0] second_3_im;
  logic signed [15:0] second_3_write_re;
  logic signed [15:0] second_3_write_im;
  logic signed [15:0] second_3_delay_re;
  logic signed [15:0] second_3_delay_im;
  logic signed [15:0] twiddled_3_re;
  logic signed [15:0] twiddled_3_im;

  logic signed [15:0] first_4_re;
  logic signed [15:0] first_4_im;
  logic signed [15:0] first_4_write_re;
  logic signed [15:0] first_4_write_im;
  logic signed [15:0] first_4_delay_re;
  logic signed [15:0] first_4_delay_im;
  logic signed [15:0] second_4_write_re;
  logic signed [15:0] second_4_write_im;

  // STAGE 1
  // The write register of each butterfly is the first cycle of its delay, so a delay of D words keeps D - 1 more.
  fft_butterfly #(.WIDTH(12), .SCALE(0)) u_first_1 (
    .clk      (clk),
    .sum      (first_sum[0]),
    .rotate   (first_rotate[0]),
    .in_re    (in_re),
    .in_im    (in_im),
    .delay_re (first_1_delay_re),
    .delay_im (first_1_delay_im),
    .out_re   (first_1_re),
    .out_im   (first_1_im),
    .write_re (first_1_write_re),
    .write_im (first_1_write_im),
    .clipped  ()
  );

  fft_delay_ram #(.WIDTH(28)) u_first_1_delay (
    .clk           (clk),
    .write_address (write_address),
    .read_address  (read_address),
    .data_in       ({marks_first_in, first_1_write_re, first_1_write_im}),
    .data_out      ({marks_first_out, first_1_delay_re, first_1_delay_im})
  );

  fft_butterfly #(.WIDTH(13), .SCALE(0)) u_second_1 (
    .clk      (clk),
    .sum      (second_sum[0]),
    .rotate   (1'b0),
    .in_re    (first_1_re),
    .in_im    (first_1_im),
    .delay_re (second_1_delay_re),
    .delay_im (second_1_delay_im),
    .out_re   (second_1_re),
    .out_im   (second_1_im),
    .write_re (second_1_write_re),
    .write_im (second_1_write_im),
    .clipped  ()
  );

  // The 64-word delay takes the lower half of its register file
  fft_delay_ram #(.WIDTH(30)) u_second_1_delay (
    .clk           (clk),
    .write_address ({1'b0, write_address[5:0]}),
    .read_address  ({1'b0, read_address[5:0]}),
    .data_in       ({marks_second_in, second_1_write_re, second_1_write_im}),
    .data_out      ({marks_second_out, second_1_delay_re, second_1_delay_im})
  );

  fft_twiddle_mult #(.WIDTH(14)) u_twiddle_1 (
    .clk        (clk),
    .in_re      (second_1_re),
    .in_im      (second_1_im),
    .twiddle_re (twiddle_1_re),
    .twiddle_im (twiddle_1_im),
    .out_re     (twiddled_1_re),
    .out_im     (twiddled_1_im),
    .clipped    (product_clipped[0])
  );

  // STAGE 2
  fft_butterfly #(.WIDTH(14), .SCALE(0)) u_first_2 (
    .clk      (clk),
    .sum      (first_sum[1]),
    .rotate   (first_rotate[1]),
    .in_re    (twiddled_1_re),
    .in_im    (twiddled_1_im),
    .delay_re (first_2_delay_re),
    .delay_im (first_2_delay_im),
    .out_re   (first_2_re),
    .out_im   (first_2_im),
    .write_re (first_2_write_re),
    .write_im (first_2_write_im),
    .clipped  ()
  );

  fft_delay_flops #(.WIDTH(30), .DEPTH(31)) u_first_2_delay (
    .clk      (clk),
    .data_in  ({first_2_write_re, first_2_write_im}),
    .data_out ({first_2_delay_re, first_2_delay_im})
  );

  fft_butterfly #(.WIDTH(15), .SCALE(0)) u_second_2 (
    .clk      (clk),
    .sum      (second_sum[1]),
    .rotate   (1'b0),
    .in_re    (first_2_re),
    .in_im    (first_2_im),
    .delay_re (second_2_delay_re),
    .delay_im (second_2_delay_im),
    .out_re   (second_2_re),
    .out_im   (second_2_im),
    .write_re (second_2_write_re),
    .write_im (second_2_write_im),
    .clipped  ()
  );

  fft_delay_flops #(.WIDTH(32), .DEPTH(15)) u_second_2_delay (
    .clk      (clk),
    .data_in  ({second_2_write_re, second_2_write_im}),
    .data_out ({second_2_delay_re, second_2_delay_im})
  );

  fft_twiddle_mult #(.WIDTH(16)) u_twiddle_2 (
    .clk        (clk),
    .in_re      (second_2_re),
    .in_im      (second_2_im),
    .twiddle_re (twiddle_2_re),
    .twiddle_im (twiddle_2_im),
    .out_re     (twiddled_2_re),
    .out_im     (twiddled_2_im),
    .clipped    (product_clipped[1])
  );

  // STAGE 3
  fft_butterfly #(.WIDTH(16), .SCALE(1)) u_first_3 (
    .clk      (clk),
    .sum      (first_sum[2]),
    .rotate   (first_rotate[2]),
    .in_re    (twiddled_2_re),
    .in_im    (twiddled_2_im),
    .delay_re (first_3_delay_re),
    .delay_im (first_3_delay_im),
    .out_re   (first_3_re),
    .out_im   (first_3_im),
    .write_re (first_3_write_re),
    .write_im (first_3_write_im),
    .clipped  (halving_clipped[0])
  );

  fft_delay_flops #(.WIDTH(32), .DEPTH(7)) u_first_3_delay (
    .clk      (clk),
    .data_in  ({first_3_write_re, first_3_write_im}),
    .data_out ({first_3_delay_re, first_3_delay_im})
  );

  fft_butterfly #(.WIDTH(16), .SCALE(1)) u_second_3 (
    .clk      (clk),
    .sum      (second_sum[2]),
    .rotate   (1'b0),
    .in_re    (first_3_re),
    .in_im    (first_3_im),
    .delay_re (second_3_delay_re),
    .delay_im (second_3_delay_im),
    .out_re   (second_3_re),
    .out_im   (second_3_im),
    .write_re (second_3_write_re),
    .write_im (second_3_write_im),
    .clipped  (halving_clipped[1])
  );

  fft_delay_flops #(.WIDTH(32), .DEPTH(3)) u_second_3_delay (
    .clk      (clk),
    .data_in  ({second_3_write_re, second_3_write_im}),
    .data_out ({second_3_delay_re, second_3_delay_im})
  );

  fft_twiddle_mult #(.WIDTH(16)) u_twiddle_3 (
    .clk        (clk),
    .in_re      (second_3_re),
    .in_im      (second_3_im),
    .twiddle_re (twiddle_3_re),
    .twiddle_im (twiddle_3_im),
    .out_re     (twiddled_3_re),
    .out_im     (twiddled_3_im),
    .clipped    (product_clipped[2])
  );

  // STAGE 4
  fft_butterfly #(.WIDTH(16), .SCALE(1)) u_first_4 (
    .clk      (clk),
    .sum      (first_sum[3]),
    .rotate   (first_rotate[3]),
    .in_re    (twiddled_3_re),
    .in_im    (twiddled_3_im),
    .delay_re (first_4_delay_re),
    .delay_im (first_4_delay_im),
    .out_re   (first_4_re),
    .out_im   (first_4_im),
    .write_re (first_4_write_re),
    .write_im (first_4_write_im),
    .clipped  (halving_clipped[2])
  );

  fft_delay_flops #(.WIDTH(32), .DEPTH(1)) u_first_4_delay (
    .clk      (clk),
    .data_in  ({first_4_write_re, first_4_write_im}),
    .data_out ({first_4_delay_re, first_4_delay_im})
  );

  // The one-word delay of the last BF-II is its own write register
  fft_butterfly #(.WIDTH(16), .SCALE(1)) u_second_4 (
    .clk      (clk),
    .sum      (second_sum[3]),
    .rotate   (1'b0),
    .in_re    (first_4_re),
    .in_im    (first_4_im),
    .delay_re (second_4_write_re),
    .delay_im (second_4_write_im),
    .out_re   (out_re),
    .out_im   (out_im),
    .write_re (second_4_write_re),
    .write_im (second_4_write_im),
    .clipped  (halving_clipped[3])
  );

endmodule
