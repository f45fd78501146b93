// Chain of kit delay cells that holds back one signal.
module delay_line #(
  parameter int STAGES = 1
) (
  input  logic in,
  output logic out
);

  if (STAGES == 0) begin : g_bypass
    assign out = in;
  end else begin : g_chain
    logic [STAGES:0] tap;

    assign tap[0] = in;

    for (genvar index = 0; index < STAGES; index++) begin : g_stage
      sg13g2_dlygate4sd3_1 u_delay (
        .A(tap[index]),
        .X(tap[index+1])
      );
    end

    assign out = tap[STAGES];
  end

endmodule
