// Reset sequencing for one clock domain: own, hit-path and pointer resets.
module reset_controller #(
  parameter int POINTER_DELAY = 12,
  parameter int OTHER_STAGES = 2
) (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_reset_n,
  input  logic own_reset_n,      // raw pad reset of this domain
  input  logic other_reset_n,    // raw pad reset of the other domain
  input  logic hold,             // synchronized request, e.g. BIST active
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

  // PATH RESET
  logic path_flop;
  logic path_next;
  logic pointer_flop;

  // Release waits until the pointers have been cleared, so a short request still clears them.
  assign path_next = own_released & other_released & ~hold & (path_flop | ~pointer_flop);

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
  // known values in that time.
  logic [POINTER_DELAY-2:0] path_history;

  always_ff @(posedge clk) begin
    path_history[0] <= path_flop;
    for (int index = 1; index < POINTER_DELAY - 1; index++) begin
      path_history[index] <= path_history[index-1];
    end
    pointer_flop <= path_next | path_flop | (|path_history);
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
