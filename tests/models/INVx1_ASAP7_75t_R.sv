// Behavioural stand-in for the kit inverter in our own simulations, never in a sign-off file list.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
