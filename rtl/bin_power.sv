// Power re^2 + im^2 of one complex bin in two pipeline stages.
module bin_power (
  input  logic               clk,
  input  logic signed [15:0] value_re,
  input  logic signed [15:0] value_im,
  output logic [31:0]        power      // two cycles after the inputs, at most 2^31
);

  // With v = 256 h + l (h signed, l unsigned), v^2 = 2^16 h^2 + 2^9 h l + l^2. The first stage forms the
  // 8-bit squares and products of both parts, the second adds them up.
  logic signed [7:0] re_high;
  logic signed [8:0] re_low;
  logic signed [7:0] im_high;
  logic signed [8:0] im_low;

  assign re_high = value_re[15:8];
  assign re_low = {1'b0, value_re[7:0]};
  assign im_high = value_im[15:8];
  assign im_low = {1'b0, value_im[7:0]};

  // STAGE 1: SQUARES AND CROSS PRODUCTS
  logic [15:0]        high_squares;
  logic signed [16:0] cross_products;
  logic [16:0]        low_squares;

  always_ff @(posedge clk) begin
    high_squares <= 16'(re_high * re_high) + 16'(im_high * im_high);
    cross_products <= re_high * re_low + im_high * im_low;
    low_squares <= 17'(re_low * re_low) + 17'(im_low * im_low);
  end

  // STAGE 2: SUM
  // Modulo 2^32, which holds every power.
  logic [31:0] cross_term;

  assign cross_term = {{6{cross_products[16]}}, cross_products, 9'd0};

  always_ff @(posedge clk) begin
    power <= {high_squares, 16'd0} + cross_term + {15'd0, low_squares};
  end

endmodule
