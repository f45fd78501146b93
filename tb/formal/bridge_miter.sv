module bridge_miter (
  input  logic        core_clock,
  input  logic        link_clock,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        test_mode,
  input  logic        bist_active,
  input  logic [23:0] link_event
);

  // RESETS AS IN THE CHIP
  logic core_rst_n;
  logic link_core_rst_n;
  logic hold_request;
  logic hold_answer;

  reset_controller #(
    .POINTER_DELAY(12),
    .HOLD_LEAD    (1)
  ) u_core_reset (
    .clk            (core_clock),
    .test_mode      (test_mode),
    .scan_reset_n   (rst_core_n),
    .own_reset_n    (rst_core_n),
    .other_reset_n  (rst_link_n),
    .hold           (bist_active),
    .handshake_in   (hold_answer),
    .handshake_out  (hold_request),
    .own_rst_n      (core_rst_n),
    .path_rst_n     (),
    .ptr_rst_n      (),
    .core_rst_n_sync()
  );

  reset_controller #(
    .POINTER_DELAY(4),
    .HOLD_LEAD    (0)
  ) u_link_reset (
    .clk            (link_clock),
    .test_mode      (test_mode),
    .scan_reset_n   (rst_core_n),
    .own_reset_n    (rst_link_n),
    .other_reset_n  (rst_core_n),
    .hold           (1'b0),
    .handshake_in   (hold_request),
    .handshake_out  (hold_answer),
    .own_rst_n      (),
    .path_rst_n     (),
    .ptr_rst_n      (),
    .core_rst_n_sync(link_core_rst_n)
  );

  // BRIDGES
  logic [23:0] event_rtl;
  logic [23:0] event_mutant;

  event_bridge #(
    .COUNT(24)
  ) u_rtl (
    .src_clk  (link_clock),
    .src_rst_n(link_core_rst_n),
    .src_event(link_event),
    .dst_clk  (core_clock),
    .dst_rst_n(core_rst_n),
    .dst_event(event_rtl)
  );

`ifdef HOLD_COPY
  event_bridge_history_hold #(
`else
  event_bridge_history_free #(
`endif
    .COUNT(24)
  ) u_mutant (
    .src_clk  (link_clock),
    .src_rst_n(link_core_rst_n),
    .src_event(link_event),
    .dst_clk  (core_clock),
    .dst_rst_n(core_rst_n),
    .dst_event(event_mutant)
  );

  // PROPERTY
  // Clocks, the link reset, BIST requests and events are free in every step.
  // Only the counters in the register file read the events, and they are
  // held by core_rst_n, so the outputs are compared only with it high.
  initial assume (!rst_core_n);

  // Scan mode takes core_rst_n straight from the pad, with no edge inside it.
`ifdef SCAN_MODE
  always @* assume (test_mode);
`else
  always @* assume (!test_mode);
`endif

  always @* begin
    if (core_rst_n) assert (event_rtl == event_mutant);
  end

endmodule
