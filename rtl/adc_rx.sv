// ADC port receive side: pin capture, word count and the write side of the port's FIFO.
module adc_rx (
  input  logic        root_clk,                 // ungated ADC tree
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pin_valid,
  input  logic [31:0] pin_data,

  // CORE HANDSHAKE
  input  logic        read_flush,               // core domain
  input  logic [5:0]  read_pointer_gray,        // core domain
  output logic        stream_valid,
  output logic        write_reset,
  output logic        write_cleared,
  output logic        overflow,
  output logic [5:0]  write_pointer_gray,

  // FIFO READ PORT
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data                 // three read cycles after the request
);

  function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // PIN CAPTURE
  logic        capture_valid;
  logic [31:0] capture_data;

  always_ff @(posedge root_clk) begin
    capture_valid <= pin_valid;
    capture_data <= pin_data;
  end

  // WORD COUNT
  // Valid, its edge detector and the count ignore the port reset, so that the count stays paired with the other port
  logic [31:0] stream_data;
  logic [13:0] stream_count;

  always_ff @(posedge root_clk) begin
    stream_valid <= capture_valid;
    stream_data <= capture_data;
    if (capture_valid && stream_valid) begin
      stream_count <= stream_count + 14'd1;
    end else begin
      stream_count <= '0;
    end
  end

  // RESET AND FLUSH REQUESTS
  logic reset_seen;
  logic reset_seen_late;
  logic flush_seen;
  logic clear;

  sync_bit u_reset_seen (
    .clk      (root_clk),
    .async_in (~rst_n),
    .sync_out (reset_seen)
  );

  sync_bit u_flush_seen (
    .clk      (root_clk),
    .async_in (read_flush),
    .sync_out (flush_seen)
  );

  // The pointer clears one cycle after write_reset rises, so the core sees the flag before the pointer jumps
  always_ff @(posedge root_clk) begin
    reset_seen_late <= reset_seen;
  end

  assign write_reset = reset_seen;
  assign clear = reset_seen_late | flush_seen;

  // WRITE BRANCH CLOCK
  logic       write_clk;
  logic       gate_enable;
  logic [5:0] write_pointer;
  logic [5:0] read_gray_seen;
  logic [5:0] read_pointer_seen;

  assign read_pointer_seen = gray_to_binary(read_gray_seen);

  // The branch stays open until the core has read every word, so the last words reach the macro and the
  // synchronized read pointer is current whenever the branch starts again
  assign gate_enable = stream_valid | reset_seen | clear | write_cleared | (write_pointer != read_pointer_seen);

  clock_gate u_write_gate (
    .clk         (root_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // READ POINTER
  for (genvar i = 0; i < 6; i++) begin : g_read_pointer
    sync_bit u_sync (
      .clk      (write_clk),
      .async_in (read_pointer_gray[i]),
      .sync_out (read_gray_seen[i])
    );
  end

  // WRITE POINTER
  logic write_due;
  logic full;

  assign full = (write_pointer[5] != read_pointer_seen[5]) & (write_pointer[4:0] == read_pointer_seen[4:0]);
  assign write_due = stream_valid & ~reset_seen & ~clear & ~write_cleared & ~overflow;

  // The published pointer trails the request by one cycle, the cycle in which the macro takes the word
  always_ff @(posedge write_clk) begin
    if (clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      overflow <= 1'b0;
    end else begin
      if (write_due && !full) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (write_due && full) begin
        overflow <= 1'b1;
      end
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // CLEAR ACKNOWLEDGE
  always_ff @(posedge root_clk) begin
    write_cleared <= flush_seen & ~reset_seen & ~reset_seen_late & ~overflow & (write_pointer == '0)
                     & (write_pointer_gray == '0) & (read_gray_seen == '0);
  end

  // FIFO
  sram_fifo_32x46 u_fifo (
    .write_clk     (write_clk),
    .write_enable  (write_due & ~full),
    .write_address (write_pointer[4:0]),
    .write_data    ({stream_count, stream_data}),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
