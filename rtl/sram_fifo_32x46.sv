// 32x46 two-clock register file for an ADC FIFO, with port registers on each side.
module sram_fifo_32x46 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data     // three read cycles after the request
);

  logic        write_enable_q;
  logic [4:0]  write_address_q;
  logic [45:0] write_data_q;
  logic        read_enable_q;
  logic [4:0]  read_address_q;
  logic [45:0] macro_data;

  // WRITE PORT REGISTERS
  always_ff @(posedge write_clk) begin
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // READ PORT REGISTERS
  always_ff @(posedge read_clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    read_data <= macro_data;
  end

  fakeregfile_32x46 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_address_q),
    .ren_in    (read_enable_q),
    .wdata_in  (write_data_q),
    .waddr_in  (write_address_q),
    .wen_in    (write_enable_q),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
