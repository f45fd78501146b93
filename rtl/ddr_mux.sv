// Double data rate select that passes high_data while clk is high and low_data while it is low.
module ddr_mux (
  input  logic clk,
  input  logic high_data,
  input  logic low_data,
  output logic out
);

  sg13g2_mux2_2 u_mux (
    .A0(low_data),
    .A1(high_data),
    .S (clk),
    .X (out)
  );

endmodule
