// Pairs FFT bins k and 512 - k through two ping-pong buffers and gives the spectra of IF-A and IF-B.
module real_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_frame_start,
  input  logic               in_frame_end,
  input  logic [7:0]         in_frame_info,
  input  logic [7:0]         in_bin,
  input  logic signed [15:0] in_lo_re,
  input  logic signed [15:0] in_lo_im,
  input  logic signed [15:0] in_hi_re,
  input  logic signed [15:0] in_hi_im,
  output logic               out_valid,
  output logic               out_frame_start,
  output logic               out_frame_end,
  output logic [7:0]         out_frame_info,
  output logic [7:0]         out_bin,
  output logic signed [15:0] out_a_re,
  output logic signed [15:0] out_a_im,
  output logic signed [15:0] out_b_re,
  output logic signed [15:0] out_b_im
);

  // Output position p carries bin 0, 128, 1, 255, 2, 254, ..., 127, 129, which is also the buffer read order
  function automatic logic [7:0] bin_at(input logic [7:0] position);
    logic [7:0] half;
    half = {1'b0, position[7:1]};
    if (!position[0])
      bin_at = half;
    else if (half == 8'd0)
      bin_at = 8'd128;
    else
      bin_at = 8'd0 - half;
  endfunction

  // sat(rnd(x + y, 1), 16), with y negated for a difference
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] x, input logic signed [15:0] y,
                                                  input logic subtract);
    logic signed [17:0] total;
    logic signed [16:0] rounded;
    if (subtract)
      total = 18'(x) - 18'(y) + 18'sd1;
    else
      total = 18'(x) + 18'(y) + 18'sd1;
    rounded = 17'(total >>> 1);
    if (rounded > 17'sd32767)
      half_sum = 16'sh7fff;
    else
      half_sum = rounded[15:0];
  endfunction

  // WRITE SIDE
  logic writing;                  // between a frame start and its end
  logic write_bank;
  logic write_now;
  logic commit;
  logic [7:0] committed_info;

  assign write_now = in_frame_start | writing;
  assign commit = in_frame_end & writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      if (in_frame_start)
        writing <= 1'b1;
      else if (in_frame_end)
        writing <= 1'b0;
      if (commit)
        write_bank <= !write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (commit)
      committed_info <= in_frame_info;
  end

  // READ SIDE
  logic       reading;
  logic       read_bank;
  logic [7:0] read_index;
  logic [7:0] read_address;

  assign read_address = bin_at(read_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      read_index <= 8'd0;
    end else if (commit) begin
      reading <= 1'b1;
      read_bank <= write_bank;
      read_index <= 8'd0;
    end else if (reading) begin
      read_index <= read_index + 8'd1;
      if (read_index == 8'd255)
        reading <= 1'b0;
    end
  end

  // BUFFERS
  // The writer and the reader never use the same buffer, because a buffer is read only after its commit and the
  // next commit is a whole frame later.
  logic [63:0] write_word;
  logic [63:0] read_data [2];

  assign write_word = {in_hi_im, in_hi_re, in_lo_im, in_lo_re};

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = write_now && write_bank == 1'(i);
    assign read_here = reading && read_bank == 1'(i);

    sram_sp_256x64 u_buffer (
      .clk         (clk),
      .test_enable (1'b0),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (write_here ? in_bin : read_address),
      .write_data (write_word),
      .read_data  (read_data[i])
    );
  end

  // READ DATA
  // Words arrive three cycles after their read. When word_now is word n + 1, word_q holds word n and word_qq the
  // upper half of word n - 1.
  logic [2:0]  bank_delay;
  logic [63:0] word_now;
  logic [63:0] word_q;
  logic [31:0] word_qq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_delay <= 3'd0;
    else
      bank_delay <= {bank_delay[1:0], read_bank};
  end

  assign word_now = bank_delay[2] ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    word_q <= word_now;
    word_qq <= word_q[63:32];
  end

  // OUTPUT SEQUENCE
  // Output n is formed when word n + 1 arrives, five cycles after the commit for n = 0. The partner of output n is
  // decoded a cycle ahead: X itself for bin 0, the upper half of the same word for bin 128, and otherwise the upper
  // half of the next word for k < 128 and of the previous word for k > 128.
  logic [3:0] commit_delay;
  logic       split_active;
  logic [7:0] split_index;
  logic       partner_self;
  logic       partner_upper;
  logic       partner_next;
  logic       partner_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_delay <= 4'd0;
      split_active <= 1'b0;
      split_index <= 8'd0;
      partner_self <= 1'b0;
      partner_upper <= 1'b0;
      partner_next <= 1'b0;
      partner_previous <= 1'b0;
    end else begin
      commit_delay <= {commit_delay[2:0], commit};
      if (commit_delay[3]) begin
        split_active <= 1'b1;
        split_index <= 8'd0;
        partner_self <= 1'b1;
        partner_upper <= 1'b0;
        partner_next <= 1'b0;
        partner_previous <= 1'b0;
      end else if (split_active) begin
        split_index <= split_index + 8'd1;
        if (split_index == 8'd255)
          split_active <= 1'b0;
        partner_self <= 1'b0;
        partner_upper <= partner_self;
        partner_next <= partner_upper | partner_previous;
        partner_previous <= partner_next;
      end
    end
  end

  // PAIRING
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [31:0]        y_word;

  assign x_re = word_q[15:0];
  assign x_im = word_q[31:16];
  assign y_word = ({32{partner_self}} & word_q[31:0]) | ({32{partner_upper}} & word_q[63:32])
                | ({32{partner_next}} & word_now[63:32]) | ({32{partner_previous}} & word_qq);
  assign y_re = y_word[15:0];
  assign y_im = y_word[31:16];

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      out_frame_end <= 1'b0;
      out_bin <= 8'd0;
    end else begin
      out_valid <= split_active;
      out_frame_start <= split_active && split_index == 8'd0;
      out_frame_end <= split_active && split_index == 8'd255;
      out_bin <= bin_at(split_index);
    end
  end

  always_ff @(posedge clk) begin
    if (split_active && split_index == 8'd0)
      out_frame_info <= committed_info;
    out_a_re <= half_sum(x_re, y_re, 1'b0);
    out_a_im <= half_sum(x_im, y_im, 1'b1);
    out_b_re <= half_sum(x_im, y_im, 1'b0);
    out_b_im <= half_sum(y_re, x_re, 1'b1);
  end

endmodule
