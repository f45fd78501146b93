// Output pad select between the functional signal and the end of a scan chain.
module scan_port (
  input  logic functional,
  input  logic test_mode,
  output logic out
);

  // The tie cell stands in for the chain's last flip-flop. Scan stitching
  // rewires its net, so both cells are instantiated to survive synthesis.
  logic scan_out;

  sg13g2_tielo u_scan_tie (
    .L_LO(scan_out)
  );

  sg13g2_mux2_2 u_scan_mux (
    .A0(functional),
    .A1(scan_out),
    .S (test_mode),
    .X (out)
  );

endmodule
