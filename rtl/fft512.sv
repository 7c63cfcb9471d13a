// 512-point complex FFT of IF-A plus j IF-B, built from two SDF lanes on even and odd samples and a cross stage.
module fft512 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_frame_start,
  input  logic               in_frame_end,
  input  logic [7:0]         in_frame_info,
  input  logic signed [11:0] in_a0,
  input  logic signed [11:0] in_b0,
  input  logic signed [11:0] in_a1,
  input  logic signed [11:0] in_b1,
  output logic               out_frame_start,
  output logic               out_frame_end,
  output logic [7:0]         out_frame_info,
  output logic [7:0]         out_bin,
  output logic signed [15:0] out_lo_re,
  output logic signed [15:0] out_lo_im,
  output logic signed [15:0] out_hi_re,
  output logic signed [15:0] out_hi_im
);

  logic signed [11:0] even_re;
  logic signed [11:0] even_im;
  logic signed [11:0] odd_re;
  logic signed [11:0] odd_im;
  logic [6:0]         write_address;
  logic [6:0]         read_address;
  logic [1:0]         marks_first_in;
  logic [1:0]         marks_first_out;
  logic [1:0]         marks_second_in;
  logic [1:0]         marks_second_out;
  logic [3:0]         first_sum;
  logic [3:0]         first_rotate;
  logic [3:0]         second_sum;
  logic [7:0]         twiddle_1_address;
  logic [5:0]         twiddle_2_address;
  logic [3:0]         twiddle_3_address;
  logic [7:0]         cross_bin;
  logic signed [15:0] twiddle_1_re;
  logic signed [15:0] twiddle_1_im;
  logic signed [15:0] twiddle_2_re;
  logic signed [15:0] twiddle_2_im;
  logic signed [15:0] twiddle_3_re;
  logic signed [15:0] twiddle_3_im;
  logic signed [15:0] cross_re;
  logic signed [15:0] cross_im;
  logic signed [15:0] lane_even_re;
  logic signed [15:0] lane_even_im;
  logic signed [15:0] lane_odd_re;
  logic signed [15:0] lane_odd_im;
  logic [2:0]         even_product_clipped;
  logic [3:0]         even_halving_clipped;
  logic [2:0]         odd_product_clipped;
  logic [3:0]         odd_halving_clipped;
  logic [2:0]         product_clipped;
  logic [3:0]         halving_clipped;
  logic               cross_clipped;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    even_re <= in_a0;
    even_im <= in_b0;
    odd_re <= in_a1;
    odd_im <= in_b1;
  end

  // CONTROL
  fft_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_frame_start    (in_frame_start),
    .in_frame_end      (in_frame_end),
    .in_frame_info     (in_frame_info),
    .write_address     (write_address),
    .read_address      (read_address),
    .marks_first_in    (marks_first_in),
    .marks_first_out   (marks_first_out),
    .marks_second_in   (marks_second_in),
    .marks_second_out  (marks_second_out),
    .product_clipped   (product_clipped),
    .halving_clipped   (halving_clipped),
    .cross_clipped     (cross_clipped),
    .first_sum         (first_sum),
    .first_rotate      (first_rotate),
    .second_sum        (second_sum),
    .twiddle_1_address (twiddle_1_address),
    .twiddle_2_address (twiddle_2_address),
    .twiddle_3_address (twiddle_3_address),
    .cross_bin         (cross_bin),
    .out_frame_start   (out_frame_start),
    .out_frame_end     (out_frame_end),
    .out_frame_info    (out_frame_info),
    .out_bin           (out_bin)
  );

  // TWIDDLE ROMS
  // Both lanes run in lockstep and share each table.
  fft_twiddle_256 u_twiddle_1 (
    .clk        (clk),
    .address    (twiddle_1_address),
    .twiddle_re (twiddle_1_re),
    .twiddle_im (twiddle_1_im)
  );

  fft_twiddle_64 u_twiddle_2 (
    .clk        (clk),
    .address    (twiddle_2_address),
    .twiddle_re (twiddle_2_re),
    .twiddle_im (twiddle_2_im)
  );

  fft_twiddle_16 u_twiddle_3 (
    .clk        (clk),
    .address    (twiddle_3_address),
    .twiddle_re (twiddle_3_re),
    .twiddle_im (twiddle_3_im)
  );

  fft_twiddle_512 u_twiddle_cross (
    .clk        (clk),
    .address    (cross_bin),
    .twiddle_re (cross_re),
    .twiddle_im (cross_im)
  );

  // LANES
  // Lane E carries the frame marks in the spare bits of its long delays.
  fft_lane u_lane_even (
    .clk              (clk),
    .write_address    (write_address),
    .read_address     (read_address),
    .first_sum        (first_sum),
    .first_rotate     (first_rotate),
    .second_sum       (second_sum),
    .twiddle_1_re     (twiddle_1_re),
    .twiddle_1_im     (twiddle_1_im),
    .twiddle_2_re     (twiddle_2_re),
    .twiddle_2_im     (twiddle_2_im),
    .twiddle_3_re     (twiddle_3_re),
    .twiddle_3_im     (twiddle_3_im),
    .marks_first_in   (marks_first_in),
    .marks_first_out  (marks_first_out),
    .marks_second_in  (marks_second_in),
    .marks_second_out (marks_second_out),
    .in_re            (even_re),
    .in_im            (even_im),
    .out_re           (lane_even_re),
    .out_im           (lane_even_im),
    .product_clipped  (even_product_clipped),
    .halving_clipped  (even_halving_clipped)
  );

  fft_lane u_lane_odd (
    .clk              (clk),
    .write_address    (write_address),
    .read_address     (read_address),
    .first_sum        (first_sum),
    .first_rotate     (first_rotate),
    .second_sum       (second_sum),
    .twiddle_1_re     (twiddle_1_re),
    .twiddle_1_im     (twiddle_1_im),
    .twiddle_2_re     (twiddle_2_re),
    .twiddle_2_im     (twiddle_2_im),
    .twiddle_3_re     (twiddle_3_re),
    .twiddle_3_im     (twiddle_3_im),
    .marks_first_in   (2'b00),
    .marks_first_out  (),
    .marks_second_in  (2'b00),
    .marks_second_out (),
    .in_re            (odd_re),
    .in_im            (odd_im),
    .out_re           (lane_odd_re),
    .out_im           (lane_odd_im),
    .product_clipped  (odd_product_clipped),
    .halving_clipped  (odd_halving_clipped)
  );

  // The lanes run in lockstep, so their saturation marks belong to the same points
  assign product_clipped = even_product_clipped | odd_product_clipped;
  assign halving_clipped = even_halving_clipped | odd_halving_clipped;

  // CROSS STAGE
  fft_cross_stage u_cross (
    .clk        (clk),
    .even_re    (lane_even_re),
    .even_im    (lane_even_im),
    .odd_re     (lane_odd_re),
    .odd_im     (lane_odd_im),
    .twiddle_re (cross_re),
    .twiddle_im (cross_im),
    .low_re     (out_lo_re),
    .low_im     (out_lo_im),
    .high_re    (out_hi_re),
    .high_im    (out_hi_im),
    .clipped    (cross_clipped)
  );

endmodule
