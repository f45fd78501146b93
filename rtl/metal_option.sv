// One bit that a change of the metal and via layers alone can set.
module metal_option #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // A tie-low and a tie-high cell sit side by side in the base layers, and
  // the bit's net is joined to one of them in metal. Flipping the bit moves
  // that joint on Metal1 and its vias, so both cells stay whatever the value.
  logic low;
  logic high;

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  assign value = VALUE ? high : low;

endmodule
