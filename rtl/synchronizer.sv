// Flip-flop chain that brings a signal into this clock domain.
module synchronizer #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit HAS_RESET = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= {STAGES{RESET_VALUE}};
      end else begin
        stage[0] <= d;
        for (int index = 1; index < STAGES; index++) begin
          stage[index] <= stage[index-1];
        end
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
