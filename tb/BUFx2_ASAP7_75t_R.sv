// simulation model of the kit buffer
module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
