// Raw sample capture of both IFs into two single-port buffers, with their link read port.
module raw_capture (
  input  logic        clk,                      // memory branch
  input  logic        rst_n,
  input  logic        test_enable,              // opens the clock gates in shift
  input  logic        capture_start,
  input  logic        in_real,
  input  logic [1:0]  in_pair_phase,            // pair count modulo 4
  input  logic [7:0]  in_a0,
  input  logic [7:0]  in_a1,
  input  logic [7:0]  in_b0,
  input  logic [7:0]  in_b1,
  input  logic        capture_request,
  input  logic        capture_select,           // 0 IF-A, 1 IF-B
  input  logic [7:0]  capture_address,
  output logic        capture_read_valid,
  output logic [63:0] capture_read_data,
  output logic        capture_busy
);

  // CAPTURE CONTROL
  // Capture begins on a pair whose count is a multiple of 4, and pairs without samples are skipped
  logic       started;
  logic [1:0] slot;
  logic [7:0] word_address;
  logic       take;
  logic       write_word;

  assign take = capture_busy & in_real & (started | in_pair_phase == 2'd0);
  assign write_word = take & (slot == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      started <= 1'b0;
      slot <= '0;
      word_address <= '0;
    end else if (!capture_busy) begin
      capture_busy <= capture_start;
      started <= 1'b0;
      slot <= '0;
      word_address <= '0;
    end else if (take) begin
      started <= 1'b1;
      slot <= slot + 2'd1;
      if (write_word) begin
        word_address <= word_address + 8'd1;
        capture_busy <= word_address != 8'd255;
      end
    end
  end

  // WORD ASSEMBLY
  // Pair j of a word sits in bits 16j+15:16j, sample 1 of the pair in the upper byte
  logic [47:0] word_a;
  logic [47:0] word_b;
  logic        word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take && slot == 2'd0) begin
      word_a[15:0] <= {in_a1, in_a0};
      word_b[15:0] <= {in_b1, in_b0};
    end
    if (take && slot == 2'd1) begin
      word_a[31:16] <= {in_a1, in_a0};
      word_b[31:16] <= {in_b1, in_b0};
    end
    if (take && slot == 2'd2) begin
      word_a[47:32] <= {in_a1, in_a0};
      word_b[47:32] <= {in_b1, in_b0};
    end
  end

  // BUFFERS
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic [7:0]  address;

  assign address = write_word ? word_address : capture_address;

  sram_sp_256x64 #(.GATED(1'b1)) u_buffer_a (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (write_word | (capture_request & ~capture_select)),
    .write      (write_word),
    .address    (address),
    .write_data ({in_a1, in_a0, word_a}),
    .read_data  (read_data_a)
  );

  sram_sp_256x64 #(.GATED(1'b1)) u_buffer_b (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (write_word | (capture_request & capture_select)),
    .write      (write_word),
    .address    (address),
    .write_data ({in_b1, in_b0, word_b}),
    .read_data  (read_data_b)
  );

  // READ RESPONSE
  logic [2:0] request_delay;
  logic [2:0] select_delay;
  logic       read_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delay <= '0;
      capture_read_valid <= 1'b0;
    end else begin
      request_delay <= {request_delay[1:0], capture_request};
      capture_read_valid <= request_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    select_delay <= {select_delay[1:0], capture_select};
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (request_delay[2]),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    capture_read_data <= select_delay[2] ? read_data_b : read_data_a;
  end

endmodule
