// Feedback delay held in a 128x64 register file that is written and read every cycle.
module fft_delay_ram #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic [6:0]       write_address,
  input  logic [6:0]       read_address,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [63:0] read_word;

  sram_rf_128x64 u_ram (
    .clk           (clk),
    .test_enable   (1'b0),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_word),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    ({{(64-WIDTH){1'b0}}, data_in}),
    .write_mask    ({64{1'b1}})
  );

  assign data_out = read_word[WIDTH-1:0];

endmodule
