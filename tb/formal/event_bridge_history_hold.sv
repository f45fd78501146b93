// Event bridge whose history register has no reset and holds while the reset is low.
module event_bridge_history_hold #(
  parameter int COUNT = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [COUNT-1:0] src_event,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [COUNT-1:0] dst_event
);

  // SOURCE TOGGLES
  logic [COUNT-1:0] toggle;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ src_event;
    end
  end

  // EDGE DETECT
  logic [COUNT-1:0] toggle_seen;
  logic [COUNT-1:0] history;

  synchronizer #(
    .STAGES(2),
    .WIDTH (COUNT)
  ) u_toggle_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (toggle),
    .q    (toggle_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst_n) begin
      history <= toggle_seen;
    end
  end

  assign dst_event = toggle_seen ^ history;

endmodule
