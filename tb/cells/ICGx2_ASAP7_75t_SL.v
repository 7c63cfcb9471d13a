// Behavioural integrated clock gate for simulation: enable latched while the clock is low.
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
