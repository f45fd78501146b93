// Test mux for a reset: one kit mux cell, so that case analysis on test_mode holds.
module reset_mux (
  input  logic reset0_n,
  input  logic reset1_n,
  input  logic select,
  output logic reset_n
);

  sg13g2_mux2_2 u_mux (
    .A0(reset0_n),
    .A1(reset1_n),
    .S (select),
    .X (reset_n)
  );

endmodule
