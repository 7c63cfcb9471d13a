`timescale 1ns / 1ps

// Prints the rising edges of an ADC port's write branch clock, for a bench build outside the sign-off bench.
module write_clock_probe (
  input logic write_clk
);

  bit printing;

  initial begin
    printing = $test$plusargs("write_edges");
    if (printing)
      $display("WRITE_PROBE %m");
  end

  always @(posedge write_clk) begin
    if (printing)
      $display("WRITE_EDGE %m %0.3f", $realtime);
  end

endmodule

bind adc_rx write_clock_probe u_write_clock_probe (.write_clk (write_clk));
