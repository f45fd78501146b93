// Glitch-free test clock switch of the SRAMs' link-side clock pins.

// GATE
// One for each memory: an integrated clock gate on each clock, taken from
// the clock net at the memory, and an OR of the two gated clocks. Each gate's
// latch takes its enable only while its clock is low, so a side that stops
// does so after a falling edge and a side that starts does so with a whole
// pulse. In scan mode both gates pass, and both sides then carry clk_core.
module clock_switch_gate (
  input  logic clk_link,         // the link clock at this memory
  input  logic clk_core,         // the core clock at this memory
  input  logic link_run,         // shared, link domain
  input  logic core_run,         // shared, core domain
  input  logic test_mode,
  output logic clk_out
);

  logic link_gated;
  logic core_gated;

  sg13g2_slgcp_1 u_link_gate (
    .CLK (clk_link),
    .GATE(link_run),
    .SCE (test_mode),
    .GCLK(link_gated)
  );

  sg13g2_slgcp_1 u_core_gate (
    .CLK (clk_core),
    .GATE(core_run),
    .SCE (test_mode),
    .GCLK(core_gated)
  );

  sg13g2_or2_2 u_join (
    .A(link_gated),
    .B(core_gated),
    .X(clk_out)
  );

endmodule

// CONTROL
// Shared by the ten memories. A side starts only once the other has stopped
// and that has been seen through a two-flop synchronizer of the starting
// side's clock. The request to the link side changes only once the link
// side has answered the last one, so that no request is in flight when the
// core side starts, however the select moves. A reset clears the request
// and the select, and the core side stops on its next edge; the
// synchronizers, the link side's answer and the core's run register have no
// reset, so that no enable changes at a gate's latch other than on its own
// clock.
module clock_switch_control (
  input  logic clk_core,
  input  logic clk_link,
  input  logic rst_n,            // core register reset
  input  logic select,           // core domain: 1 puts every memory on clk_core
  output logic link_run,         // to every memory's link gate
  output logic core_run,         // to every memory's core gate
  output logic busy              // core domain: the link side stopped or stopping
);

  // LINK SIDE
  logic link_request;            // core domain: the link side must stop
  logic link_stop;

  synchronizer #(
    .STAGES   (2),
    .WIDTH    (1),
    .HAS_RESET(0)
  ) u_request_sync (
    .clk  (clk_link),
    .rst_n(1'b1),
    .d    (link_request),
    .q    (link_stop)
  );

  assign link_run = !link_stop;

  // The link gates' latches take a new enable only while clk_link is low, so
  // the answer leaves one rising edge after the synchronizer's output. A
  // clk_link stopped high before the falling edge between then holds the
  // answer, and the switch waits with the link gates still passing.
  logic link_gate_closed;        // link domain: the link gates have taken the stop

  always_ff @(posedge clk_link) begin
    link_gate_closed <= link_stop;
  end

  // CORE SIDE
  logic link_stopped;            // the link side's answer in the core

  synchronizer #(
    .STAGES   (2),
    .WIDTH    (1),
    .HAS_RESET(0)
  ) u_answer_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (link_gate_closed),
    .q    (link_stopped)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      link_request <= 1'b0;
    end else if (link_stopped == link_request) begin
      link_request <= select || core_run;
    end
  end

  always_ff @(posedge clk_core) begin
    core_run <= select && link_request && link_stopped;
  end

  assign busy = link_request || link_stopped;

endmodule
