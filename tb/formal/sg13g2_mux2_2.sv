// Function of the kit's 2:1 mux cell, which the prover cannot read from the kit's model.
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
