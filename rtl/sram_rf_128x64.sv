// 128x64 register file with one read and one write port and their port registers.
//
// With GATED set, each port's macro clock and port registers run only in the cycles that use them, as in
// sram_sp_256x64: the request loads the port's address (and write data and mask) through its port gate, the
// registered request opens the macro clock gate of its port, and the read request delayed once more opens the gate
// of read_data. The macro holds its output in a cycle without ren, so a removed edge equals a disabled cycle. Each
// gate passes every edge while test_enable is high.
module sram_rf_128x64 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,    // three cycles after the request
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        read_enable_q;
  logic        read_enable_qq;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic [63:0] macro_data;
  logic        read_port_clk;
  logic        read_clk;
  logic        data_clk;
  logic        write_port_clk;
  logic        write_clk;

  // CLOCK GATES
  if (GATED) begin : g_gated
    clock_gate u_read_port_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (test_enable),
      .gated_clk   (read_port_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable_q),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_enable_qq),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    clock_gate u_write_port_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_port_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable_q),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );
  end else begin : g_free
    assign read_port_clk = clk;
    assign read_clk = clk;
    assign data_clk = clk;
    assign write_port_clk = clk;
    assign write_clk = clk;
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    read_enable_q <= read_enable;
    read_enable_qq <= read_enable_q;
    write_enable_q <= write_enable;
  end

  always_ff @(posedge read_port_clk) begin
    read_address_q <= read_address;
  end

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

  always_ff @(posedge write_port_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_address_q),
    .ren_in    (read_enable_q),
    .wdata_in  (write_data_q),
    .waddr_in  (write_address_q),
    .wen_in    (write_enable_q),
    .wmask_in  (write_mask_q),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

`ifndef SYNTHESIS
  // MACRO CLOCK CHECK
  // Each port's enable and the parity of its macro clock edges are taken at each rising edge of clk and read at the
  // falling edge, where neither changes. An unchanged parity means the gate removed that edge.
  if (GATED) begin : g_clock_check
    logic read_request;     // ren_in at the last edge of clk
    logic write_request;    // wen_in at the last edge of clk
    logic read_parity;      // flips at each read clock edge
    logic write_parity;     // flips at each write clock edge
    logic read_parity_before;
    logic write_parity_before;

    // Known start, so that the parities compare in four states
    initial begin
      read_request = 1'b0;
      write_request = 1'b0;
      read_parity = 1'b0;
      write_parity = 1'b0;
    end

    always @(posedge read_clk)
      read_parity <= !read_parity;

    always @(posedge write_clk)
      write_parity <= !write_parity;

    always @(posedge clk) begin
      read_request <= read_enable_q;
      write_request <= write_enable_q;
      read_parity_before <= read_parity;
      write_parity_before <= write_parity;
    end

    always @(negedge clk) begin
      if (read_request && read_parity == read_parity_before)
        $fatal(1, "%m: ren_in is high at an edge that the read clock gate removed");
      if (write_request && write_parity == write_parity_before)
        $fatal(1, "%m: wen_in is high at an edge that the write clock gate removed");
    end
  end
`endif

endmodule
