// Reset sequencing for one clock domain: own, hit-path and pointer resets.
module reset_controller #(
  parameter int POINTER_DELAY = 12,
  parameter int OTHER_STAGES = 2,
  parameter bit HOLD_LEAD = 1     // 1: this side asks for the hold, 0: it answers
) (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_reset_n,
  input  logic own_reset_n,      // raw pad reset of this domain
  input  logic other_reset_n,    // raw pad reset of the other domain
  input  logic hold,             // holds the path, e.g. BIST active
  input  logic handshake_in,     // the other side's handshake_out, asynchronous
  output logic handshake_out,    // leading side: request, answering side: answer
  output logic own_rst_n,
  output logic path_rst_n,
  output logic ptr_rst_n,
  output logic core_rst_n_sync   // other domain's reset, synchronized
);

  // SCAN BYPASS
  logic own_clear_n;
  logic other_clear_n;

  reset_mux u_own_clear_mux (
    .reset0_n(own_reset_n),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (own_clear_n)
  );

  reset_mux u_other_clear_mux (
    .reset0_n(other_reset_n),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (other_clear_n)
  );

  // SYNCHRONIZERS
  logic own_released;
  logic other_released;
  logic other_view;
  logic handshake_seen;

  synchronizer #(
    .STAGES(2)
  ) u_own_sync (
    .clk  (clk),
    .rst_n(own_clear_n),
    .d    (1'b1),
    .q    (own_released)
  );

  // The other reset is taken as data, so it asserts on a clock edge here.
  synchronizer #(
    .STAGES(OTHER_STAGES)
  ) u_other_sync (
    .clk  (clk),
    .rst_n(own_clear_n),
    .d    (other_reset_n),
    .q    (other_released)
  );

  synchronizer #(
    .STAGES(2)
  ) u_other_view_sync (
    .clk  (clk),
    .rst_n(other_clear_n),
    .d    (1'b1),
    .q    (other_view)
  );

  synchronizer #(
    .STAGES(2)
  ) u_handshake_sync (
    .clk  (clk),
    .rst_n(own_clear_n),
    .d    (handshake_in),
    .q    (handshake_seen)
  );

  // HOLD HANDSHAKE
  // A pad reset reaches both domains on its own, and its minimum length
  // covers the pointer delays. A hold has no minimum length, so the leading
  // side raises a request for every hold and keeps its pointers until the
  // answering side reports that its path is in reset and its pointers are
  // cleared. The request falls once the hold has gone and this side's
  // pointers are cleared too, so the answering side releases after this one.
  // A new request waits until the last answer has gone. While a pad reset is
  // seen, the pointers clear on the delay alone.
  logic path_flop;
  logic pointer_flop;
  logic pads_released;
  logic path_hold;
  logic pointer_wait;
  logic handshake_next;

  assign pads_released = own_released & other_released;

  if (HOLD_LEAD) begin : g_lead
    assign path_hold    = hold | handshake_out;
    assign pointer_wait = pads_released & ~(handshake_out & handshake_seen);

    // The request also rises for a hold that has already gone, while the
    // path is in reset with its pointers not yet cleared.
    always_comb begin
      if (handshake_out) begin
        handshake_next = hold | ~handshake_seen | pointer_flop;
      end else begin
        handshake_next = pads_released & ~handshake_seen & (hold | (~path_flop & pointer_flop));
      end
    end
  end else begin : g_answer
    assign path_hold      = hold | handshake_seen;
    assign pointer_wait   = 1'b0;
    assign handshake_next = handshake_seen & ~pointer_flop;
  end

  always_ff @(posedge clk or negedge own_clear_n) begin
    if (!own_clear_n) begin
      handshake_out <= 1'b0;
    end else begin
      handshake_out <= handshake_next;
    end
  end

  // PATH RESET
  logic path_next;

  // Release waits until the pointers have been cleared, so a short request still clears them.
  assign path_next = pads_released & ~path_hold & (path_flop | ~pointer_flop);

  always_ff @(posedge clk or negedge own_clear_n) begin
    if (!own_clear_n) begin
      path_flop <= 1'b0;
    end else begin
      path_flop <= path_next;
    end
  end

  // POINTER RESET
  // These flops have no reset, because the pointer reset must trail the path
  // reset by POINTER_DELAY cycles even for the own reset. The chain fills with
  // known values in that time. Once asserted it stays until the path releases.
  logic [POINTER_DELAY-2:0] path_history;

  always_ff @(posedge clk) begin
    path_history[0] <= path_flop;
    for (int index = 1; index < POINTER_DELAY - 1; index++) begin
      path_history[index] <= path_history[index-1];
    end
    pointer_flop <= path_next | path_flop | (|path_history) | (pointer_flop & pointer_wait);
  end

  // OUTPUTS
  reset_mux u_own_mux (
    .reset0_n(own_released),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (own_rst_n)
  );

  reset_mux u_path_mux (
    .reset0_n(path_flop),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (path_rst_n)
  );

  reset_mux u_pointer_mux (
    .reset0_n(pointer_flop),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (ptr_rst_n)
  );

  reset_mux u_core_view_mux (
    .reset0_n(other_view),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (core_rst_n_sync)
  );

endmodule
