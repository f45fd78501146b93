// Handshake crossing for a multi-bit value held stable while it is taken over.
module value_bridge #(
  parameter int WIDTH = 16,
  parameter int DST_STAGES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  output logic [WIDTH-1:0] src_held,    // the value now on its way
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;

  // SOURCE
  assign src_held = held;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held    <= '0;
      request <= 1'b0;
    end else if (acknowledge_seen == request) begin
      held    <= src_value;
      request <= ~request;
    end
  end

  synchronizer #(
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // DESTINATION
  synchronizer #(
    .STAGES(DST_STAGES)
  ) u_request_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // The acknowledge copies the request it answers, so a reset on either side
  // alone ends in a fresh load instead of a stuck handshake.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_value   <= '0;
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      dst_value   <= held;
      acknowledge <= request_seen;
    end
  end

endmodule
