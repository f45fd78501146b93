// Chain of kit delay cells that holds back one signal.
module delay_line #(
  parameter int STAGES = 1,        // sg13g2_dlygate4sd3_1, about 0.6 ns slow
  parameter int HALF_STAGES = 0,   // sg13g2_dlygate4sd2_1, about half a stage
  parameter int FINE_STAGES = 0,   // sg13g2_dlygate4sd1_1, about a third of a stage
  parameter int GATE_STAGES = 0    // sg13g2_mux2_1 held on A0, about a quarter of a stage
) (
  input  logic in,
  output logic out
);

  localparam int LENGTH = STAGES + HALF_STAGES + FINE_STAGES + GATE_STAGES;

  if (LENGTH == 0) begin : g_bypass
    assign out = in;
  end else begin : g_chain
    logic [LENGTH:0] tap;

    assign tap[0] = in;

    for (genvar index = 0; index < LENGTH; index++) begin : g_stage
      if (index < STAGES) begin : g_full
        sg13g2_dlygate4sd3_1 u_delay (
          .A(tap[index]),
          .X(tap[index+1])
        );
      end else if (index < STAGES + HALF_STAGES) begin : g_half
        sg13g2_dlygate4sd2_1 u_delay (
          .A(tap[index]),
          .X(tap[index+1])
        );
      end else if (index < STAGES + HALF_STAGES + FINE_STAGES) begin : g_fine
        sg13g2_dlygate4sd1_1 u_delay (
          .A(tap[index]),
          .X(tap[index+1])
        );
      end else begin : g_gate
        // Timing repair takes delay cells off data paths as buffers, which
        // a multiplexer is not, so a line in front of registers' loads
        // survives placement only in this form.
        sg13g2_mux2_1 u_delay (
          .A0(tap[index]),
          .A1(1'b0),
          .S (1'b0),
          .X (tap[index+1])
        );
      end
    end

    assign out = tap[LENGTH];
  end

endmodule
