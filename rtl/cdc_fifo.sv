// Two-clock flop FIFO with Gray pointers.
module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 2,
  parameter bit REGISTERED_OUTPUT = 1'b1
) (
  input  logic             write_clk,
  input  logic             test_enable,
  input  logic             write_flush,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  input  logic             read_clk,
  input  logic             read_sync_clk,
  input  logic             read_flush,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             read_pending
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] storage;            // each entry written on a gated clock of its own
  /* verilator lint_on MULTIDRIVEN */
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] full_difference;
  logic                     full;
  logic                     write_accept;
  logic                     storage_empty;
  logic                     output_valid;
  logic                     read_load;

  // WRITE SIDE
  assign full_difference = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};
  assign full = (write_gray ^ read_gray_synced) == full_difference;
  assign write_ready = !full && !write_flush;
  assign write_accept = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE GATES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write_accept && write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i);

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[i] <= write_data;
    end
  end

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk      (write_clk),
      .async_in (read_gray[i]),
      .sync_out (read_gray_synced[i])
    );
  end

  // READ SIDE
  // The write pointer is synchronized on the ungated clock of the read domain, so that
  // read_pending can wake a stopped read clock.
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk      (read_sync_clk),
      .async_in (write_gray[i]),
      .sync_out (write_gray_synced[i])
    );
  end

  assign storage_empty = write_gray_synced == read_gray;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // OUTPUT
  // The registered output keeps the crossing path short for a fast reader, and adds a word
  // to the depth.
  if (REGISTERED_OUTPUT) begin : g_registered
    assign read_load = !storage_empty && (!output_valid || read_pop);

    always_ff @(posedge read_clk) begin
      if (read_flush) begin
        output_valid <= 1'b0;
      end else if (read_load) begin
        output_valid <= 1'b1;
      end else if (read_pop) begin
        output_valid <= 1'b0;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_load) begin
        read_data <= storage[read_binary[DEPTH_LOG2-1:0]];
      end
    end
  end else begin : g_direct
    assign read_load = read_pop;
    assign output_valid = !storage_empty;
    assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];
  end

  assign read_valid = output_valid && !read_flush;
  assign read_pending = output_valid || !storage_empty;

endmodule
