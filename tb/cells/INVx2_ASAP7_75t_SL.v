// Behavioural inverter for simulation.
module INVx2_ASAP7_75t_SL (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
