// Butterfly of a single-path delay-feedback stage, with registered output and delay input.
module fft_butterfly #(
  parameter int WIDTH = 12,                        // input width
  parameter int SCALE = 0                          // 1 halves the sum and difference
) (
  input  logic                         clk,
  input  logic                         sum,        // second half of the block
  input  logic                         rotate,     // the difference is multiplied by -j
  input  logic signed [WIDTH-1:0]      in_re,
  input  logic signed [WIDTH-1:0]      in_im,
  input  logic signed [WIDTH-SCALE:0]  delay_re,
  input  logic signed [WIDTH-SCALE:0]  delay_im,
  output logic signed [WIDTH-SCALE:0]  out_re,
  output logic signed [WIDTH-SCALE:0]  out_im,
  output logic signed [WIDTH-SCALE:0]  write_re,
  output logic signed [WIDTH-SCALE:0]  write_im,
  output logic                         clipped     // a halved difference saturated, one cycle after the inputs
);

  localparam int OUT = WIDTH + 1 - SCALE;

  logic signed [WIDTH-1:0] early_re;               // input of the first half, back from the delay
  logic signed [WIDTH-1:0] early_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;
  logic signed [WIDTH:0]   reverse_re;
  logic signed [OUT-1:0]   total_re;
  logic signed [OUT-1:0]   total_im;
  logic signed [OUT-1:0]   part_re;
  logic signed [OUT-1:0]   part_im;
  logic signed [OUT-1:0]   turned_im;

  // SUM AND DIFFERENCE
  assign early_re = delay_re[WIDTH-1:0];
  assign early_im = delay_im[WIDTH-1:0];
  assign sum_re = (WIDTH+1)'(early_re) + (WIDTH+1)'(in_re);
  assign sum_im = (WIDTH+1)'(early_im) + (WIDTH+1)'(in_im);
  assign difference_re = (WIDTH+1)'(early_re) - (WIDTH+1)'(in_re);
  assign difference_im = (WIDTH+1)'(early_im) - (WIDTH+1)'(in_im);
  assign reverse_re = (WIDTH+1)'(in_re) - (WIDTH+1)'(early_re);

  // SCALING
  if (SCALE == 0) begin : g_grow
    assign total_re = sum_re;
    assign total_im = sum_im;
    assign part_re = difference_re;
    assign part_im = difference_im;
    assign turned_im = reverse_re;
    assign clipped = 1'b0;
  end else begin : g_halve
    localparam logic signed [WIDTH+1:0] MAXIMUM = (WIDTH+2)'(2 ** (WIDTH - 1) - 1);
    localparam logic signed [WIDTH-1:0] MINIMUM = WIDTH'(-(2 ** (WIDTH - 1)));

    function automatic logic signed [WIDTH-1:0] halve(input logic signed [WIDTH:0] value);
      logic signed [WIDTH+1:0] rounded;
      rounded = ((WIDTH+2)'(value) + (WIDTH+2)'(1)) >>> 1;
      return (rounded > MAXIMUM) ? MAXIMUM[WIDTH-1:0] : rounded[WIDTH-1:0];
    endfunction

    logic signed [WIDTH-1:0] floored_re;

    assign total_re = halve(sum_re);
    assign total_im = halve(sum_im);
    assign part_re = halve(difference_re);
    assign part_im = halve(difference_im);

    // Negating the rounded real part equals flooring its reverse, which is then kept off the most negative value
    assign floored_re = reverse_re[WIDTH:1];
    assign turned_im = (floored_re == MINIMUM) ? MINIMUM + WIDTH'(1) : floored_re;

    // Only the largest input back from the delay less the most negative one reaches past the width when halved.
    // The mark compares the two inputs and so stays off the adders.
    localparam logic signed [WIDTH-1:0] LARGEST = WIDTH'(2 ** (WIDTH - 1) - 1);

    always_ff @(posedge clk) begin
      clipped <= sum && ((early_re == LARGEST && in_re == MINIMUM) || (early_im == LARGEST && in_im == MINIMUM));
    end
  end

  // OUTPUT AND DELAY INPUT
  // The -j is applied on the way into the delay, so the first half passes the delay output unchanged. A count
  // restarted by a cut frame then cannot alter the earlier frame still leaving the delay.
  always_ff @(posedge clk) begin
    if (sum) begin
      out_re <= total_re;
      out_im <= total_im;
      write_re <= rotate ? part_im : part_re;
      write_im <= rotate ? turned_im : part_im;
    end else begin
      out_re <= delay_re;
      out_im <= delay_im;
      write_re <= OUT'(in_re);
      write_im <= OUT'(in_im);
    end
  end

endmodule
