// Chain of registers that delays a word by a fixed number of cycles.
module fft_delay_flops #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_chain
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= data_in;
      for (int i = 1; i < DEPTH; i++)
        stages[i] <= stages[i-1];
    end

    assign data_out = stages[DEPTH-1];
  end

endmodule
