// Single-port 256x64 SRAM with its port registers.
//
// With GATED set, the macro's clock and the port registers run only in the cycles that use them. The request loads
// the address, write and write-data registers through the port gate; enable_q loads every cycle and opens the macro
// gate for the cycle in which the macro takes the request; enable_qq opens the data gate two edges after the
// request, when read_data takes the macro's word. The macro holds its output in a cycle without ce, so a removed
// edge equals a disabled cycle, and read_data holds the same word as with a free clock. Each gate passes every
// edge while test_enable is high.
module sram_sp_256x64 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data   // three cycles after the request
);

  logic        enable_q;
  logic        enable_qq;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic        port_clk;
  logic        macro_clk;
  logic        data_clk;

  // CLOCK GATES
  if (GATED) begin : g_gated
    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (port_clk)
    );

    clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (enable_q),
      .test_enable (test_enable),
      .gated_clk   (macro_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (enable_qq),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );
  end else begin : g_free
    assign port_clk = clk;
    assign macro_clk = clk;
    assign data_clk = clk;
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    enable_q <= enable;
    enable_qq <= enable_q;
  end

  always_ff @(posedge port_clk) begin
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (macro_clk),
    .ce_in   (enable_q)
  );

`ifndef SYNTHESIS
  // MACRO CLOCK CHECK
  // ce_in and the parity of the macro's edges are taken at each rising edge of clk and read at the falling edge,
  // where neither changes. An unchanged parity means the gate removed that edge.
  if (GATED) begin : g_clock_check
    logic request;          // ce_in at the last edge of clk
    logic edge_parity;      // flips at each macro clock edge
    logic parity_before;

    // Known start, so that the parity compares in four states
    initial begin
      request = 1'b0;
      edge_parity = 1'b0;
    end

    always @(posedge macro_clk)
      edge_parity <= !edge_parity;

    always @(posedge clk) begin
      request <= enable_q;
      parity_before <= edge_parity;
    end

    always @(negedge clk)
      if (request && edge_parity == parity_before)
        $fatal(1, "%m: ce_in is high at an edge that the macro clock gate removed");
  end
`endif

endmodule
