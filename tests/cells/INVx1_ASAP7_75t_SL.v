// Simulation model of a kit cell that the RTL instantiates.
module INVx1_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
