// Latch-based clock gate from the kit, with a scan test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_gate (
    .GATE(enable),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(clk_out)
  );

endmodule
