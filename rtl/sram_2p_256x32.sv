// Two-port 256 x 32 SRAM macro with its test clock switch and BIST hookup.
module sram_2p_256x32 #(
  parameter LINK_PORT = "A"
) (
  input  logic        clk_a,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        clk_b,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        clk_core,
  input  logic        link_run,          // clock switch, shared, link domain
  input  logic        core_run,          // clock switch, shared, core domain
  input  logic        test_mode,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  // TEST CLOCK SWITCH
  // The link-side pin passes a glitch-free switch between the link clock and
  // clk_core (clock_switch.sv).
  logic clock_a;
  logic clock_b;

  if (LINK_PORT == "A") begin : g_link_a
    clock_switch_gate u_switch (
      .clk_link (clk_a),
      .clk_core (clk_core),
      .link_run (link_run),
      .core_run (core_run),
      .test_mode(test_mode),
      .clk_out  (clock_a)
    );
    assign clock_b = clk_b;
  end else begin : g_link_b
    clock_switch_gate u_switch (
      .clk_link (clk_b),
      .clk_core (clk_core),
      .link_run (link_run),
      .core_run (core_run),
      .test_mode(test_mode),
      .clk_out  (clock_b)
    );
    assign clock_a = clk_a;
  end

  // While the memory's BIST enables are high its link-side pin must follow
  // clk_core, so that the memory's own BIST clock mux switches between two
  // copies of it. Checked in every bench run: a pulse in every clk_core cycle.
  logic        link_side_clock;
  int unsigned link_side_pulses = 0;
  int unsigned link_side_seen = 0;

  assign link_side_clock = LINK_PORT == "A" ? clock_a : clock_b;

  always_ff @(posedge link_side_clock) begin
    link_side_pulses <= link_side_pulses + 1;
  end

  always_ff @(negedge clk_core) begin
    link_side_seen <= link_side_pulses;
    if (bist_enable && $past(bist_enable)) begin
      assert (link_side_pulses != link_side_seen) else $error("SRAM link-side clock stands still in BIST");
    end
  end

  // MACRO
  logic [31:0] data_a;
  logic [31:0] data_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_memory (
    .A_CLK      (clock_a),
    .A_MEN      (a_men & ~bist_hold),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_addr),
    .A_DIN      (a_din),
    .A_DLY      (1'b1),
    .A_DOUT     (data_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk_core),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clock_b),
    .B_MEN      (b_men & ~bist_hold),
    .B_WEN      (b_wen),
    .B_REN      (b_ren & ~bist_hold),
    .B_ADDR     (b_addr),
    .B_DIN      (b_din),
    .B_DLY      (1'b1),
    .B_DOUT     (data_b),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk_core),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (bist_men),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN ({32{1'b0}}),
    .B_BIST_BM  ({32{1'b1}})
  );

  // READ CAPTURE
  // A link-side B port registers its read data at the pins on its own clock,
  // so the clock to output stays inside one domain when BIST moves the port
  // onto clk_core. The BIST controller still takes B_DOUT straight.
  if (LINK_PORT == "B") begin : g_capture_b
    logic [31:0] read_data;

    always_ff @(posedge clock_b) begin
      read_data <= data_b;
    end

    assign b_dout = read_data;
  end else begin : g_direct_b
    assign b_dout = data_b;
  end

  assign a_dout = data_a;
  assign bist_dout = data_b;

endmodule
