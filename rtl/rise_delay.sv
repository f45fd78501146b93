// Copy of a clock whose rising edge comes late and whose falling edge comes early.
module rise_delay #(
  parameter int PAIRS = 0,         // four-input pairs, about 0.27 ns of skew each at the slow corner
  parameter int SHORT_PAIRS = 0    // two-input pairs, about 0.07 ns
) (
  input  logic clk,
  output logic out
);

  // CLOCK COPY
  // The copy is a DDR multiplexer, so that its select hangs on the DDR
  // leaf of the clock tree beside the others.
  localparam int LENGTH = PAIRS + SHORT_PAIRS;

  logic [LENGTH:0] tap;

  ddr_mux u_copy (
    .clk      (clk),
    .high_data(1'b1),
    .low_data (1'b0),
    .out      (tap[0])
  );

  // SKEWED PAIRS
  // Each pair is a NAND, whose output falls through NMOS in series, and a
  // NOR, whose output rises through PMOS in series. A rising edge thus takes
  // the slow arc of both cells and a falling edge the fast one. Only one
  // input of each cell switches and the others are tied, so timing sees
  // exactly one arc for each edge and needs no exception. Two-input pairs
  // trim the skew in smaller steps.
  for (genvar index = 0; index < LENGTH; index++) begin : g_pair
    logic middle;

    if (index < PAIRS) begin : g_long
      sg13g2_nand4_1 u_nand (
        .A(tap[index]),
        .B(1'b1),
        .C(1'b1),
        .D(1'b1),
        .Y(middle)
      );

      sg13g2_nor4_1 u_nor (
        .A(middle),
        .B(1'b0),
        .C(1'b0),
        .D(1'b0),
        .Y(tap[index+1])
      );
    end else begin : g_short
      sg13g2_nand2_1 u_nand (
        .A(tap[index]),
        .B(1'b1),
        .Y(middle)
      );

      sg13g2_nor2_1 u_nor (
        .A(middle),
        .B(1'b0),
        .Y(tap[index+1])
      );
    end
  end

  assign out = tap[LENGTH];

endmodule
