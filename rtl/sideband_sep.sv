// Separates the upper and lower sidebands bin by bin with the weights of the active bank.
module sideband_sep (
  input  logic               clk,
  input  logic               mem_clk,
  input  logic               rst_n,
  input  logic               test_enable,      // opens the memory clock gates in shift
  input  logic               in_valid,
  input  logic               in_frame_start,
  input  logic               in_frame_end,
  input  logic [7:0]         in_frame_info,
  input  logic [7:0]         in_bin,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [15:0] in_b_re,
  input  logic signed [15:0] in_b_im,
  input  logic               bank_select,         // active bank
  input  logic               swap_pending,
  input  logic               table_request,
  input  logic               table_write,
  input  logic [7:0]         table_address,
  input  logic [63:0]        table_write_data,
  output logic               table_read_valid,    // three mem_clk cycles after the request
  output logic [63:0]        table_read_data,
  output logic               out_valid,
  output logic               out_frame_start,
  output logic               out_frame_end,
  output logic [7:0]         out_frame_info,
  output logic [7:0]         out_bin,
  output logic signed [15:0] out_usb_re,
  output logic signed [15:0] out_usb_im,
  output logic signed [15:0] out_lsb_re,
  output logic signed [15:0] out_lsb_im,
  output logic               out_clipped,         // a part of either sum saturated
  output logic               strobe_start,        // a strobe frame's first bin at the input
  output logic               slot_ahead           // a frame with samples or an alarm on its way to the integrator
);

  // BANK ROLES
  // A swap that is pending when a strobe frame's first bin is here takes effect with that bin. The integrator
  // flips bank_select at the end of the cycle, so the bin reads the other bank ahead of it.
  logic path_bank;

  assign strobe_start = in_frame_start & in_frame_info[2];
  assign path_bank = bank_select ^ (swap_pending & strobe_start);

  // FRAMES AHEAD OF THE INTEGRATOR
  // A frame with samples or an alarm may open an integration, which the integrator shows only once the frame
  // reaches it. The frame is marked from its first bin here until then, and a swap at once waits while it is marked.
  logic slot_start;
  logic slot_passing;

  assign slot_start = in_frame_start & (in_frame_info[0] | in_frame_info[1]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_passing <= 1'b0;
    else if (slot_start)
      slot_passing <= 1'b1;
    else if (out_frame_start)
      slot_passing <= 1'b0;
  end

  assign slot_ahead = slot_start | slot_passing;

  // WEIGHT BANKS
  // The data path reads the active bank at word k for bin k, and the table port always takes the other one.
  logic [63:0] bank_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic path_here;
    logic table_here;

    assign path_here = in_valid && path_bank == 1'(i);
    assign table_here = table_request && path_bank != 1'(i);

    sram_sp_256x64 #(.GATED(1'b1)) u_bank (
      .clk         (mem_clk),
      .test_enable (test_enable),
      .enable     (path_here | table_here),
      .write      (table_here & table_write),
      .address    (table_here ? table_address : in_bin),
      .write_data (table_write_data),
      .read_data  (bank_data[i])
    );
  end

  // TABLE READS
  logic [2:0] table_read_delay;
  logic [2:0] table_bank_delay;

  always_ff @(posedge mem_clk) begin
    if (!rst_n) begin
      table_read_delay <= 3'd0;
      table_bank_delay <= 3'd0;
    end else begin
      table_read_delay <= {table_read_delay[1:0], table_request & !table_write};
      table_bank_delay <= {table_bank_delay[1:0], !path_bank};
    end
  end

  assign table_read_valid = table_read_delay[2];
  assign table_read_data = table_bank_delay[2] ? bank_data[1] : bank_data[0];

  // ALIGNMENT WITH THE WEIGHTS
  // The weights are registered as they leave the bank, so the bin waits four cycles for them. Its marks follow it
  // through the two product stages as well.
  localparam int DELAY = 6;

  logic [DELAY-1:0]   valid_delay;
  logic [DELAY-1:0]   start_delay;
  logic [DELAY-1:0]   end_delay;
  logic [7:0]         info_delay [DELAY];
  logic [7:0]         bin_delay [DELAY];
  logic [2:0]         path_bank_delay;
  logic signed [15:0] a_re_delay [4];
  logic signed [15:0] a_im_delay [4];
  logic signed [15:0] b_re_delay [4];
  logic signed [15:0] b_im_delay [4];
  logic [63:0]        weights;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      start_delay <= '0;
      end_delay <= '0;
      path_bank_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], in_valid};
      start_delay <= {start_delay[DELAY-2:0], in_frame_start};
      end_delay <= {end_delay[DELAY-2:0], in_frame_end};
      path_bank_delay <= {path_bank_delay[1:0], path_bank};
    end
  end

  always_ff @(posedge clk) begin
    info_delay[0] <= in_frame_info;
    bin_delay[0] <= in_bin;
    for (int i = 1; i < DELAY; i++) begin
      info_delay[i] <= info_delay[i-1];
      bin_delay[i] <= bin_delay[i-1];
    end
    a_re_delay[0] <= in_a_re;
    a_im_delay[0] <= in_a_im;
    b_re_delay[0] <= in_b_re;
    b_im_delay[0] <= in_b_im;
    for (int i = 1; i < 4; i++) begin
      a_re_delay[i] <= a_re_delay[i-1];
      a_im_delay[i] <= a_im_delay[i-1];
      b_re_delay[i] <= b_re_delay[i-1];
      b_im_delay[i] <= b_im_delay[i-1];
    end
    weights <= path_bank_delay[2] ? bank_data[1] : bank_data[0];
  end

  // PRODUCTS
  logic usb_clipped;
  logic lsb_clipped;

  // USB = A + Wu B
  weighted_sum u_usb (
    .clk       (clk),
    .weight_re (weights[15:0]),
    .weight_im (weights[31:16]),
    .z_re      (b_re_delay[3]),
    .z_im      (b_im_delay[3]),
    .x_re      (a_re_delay[3]),
    .x_im      (a_im_delay[3]),
    .sum_re    (out_usb_re),
    .sum_im    (out_usb_im),
    .clipped   (usb_clipped)
  );

  // LSB = Wl A + B
  weighted_sum u_lsb (
    .clk       (clk),
    .weight_re (weights[47:32]),
    .weight_im (weights[63:48]),
    .z_re      (a_re_delay[3]),
    .z_im      (a_im_delay[3]),
    .x_re      (b_re_delay[3]),
    .x_im      (b_im_delay[3]),
    .sum_re    (out_lsb_re),
    .sum_im    (out_lsb_im),
    .clipped   (lsb_clipped)
  );

  assign out_clipped = usb_clipped | lsb_clipped;

  // OUTPUT MARKS
  assign out_valid = valid_delay[DELAY-1];
  assign out_frame_start = start_delay[DELAY-1];
  assign out_frame_end = end_delay[DELAY-1];
  assign out_frame_info = info_delay[DELAY-1];
  assign out_bin = bin_delay[DELAY-1];

endmodule
