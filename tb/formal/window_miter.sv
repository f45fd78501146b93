module window_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_empty,
  input  logic        q_rd_valid,
  input  logic [31:0] q_rd_data,
  input  logic [13:0] lateness,
  input  logic [15:0] r_time,
  input  logic        r_valid,
  input  logic        flush,
  input  logic        head_pop
);

  logic        rd_en_rtl,   rd_en_mutant;
  logic        valid_rtl,   valid_mutant;
  logic [34:0] item_rtl,    item_mutant;
  logic        clear_rtl,   clear_mutant;
  logic        empty_rtl,   empty_mutant;
  logic        forced_rtl,  forced_mutant;

  reorder_window #(.WINDOW_DEPTH(5), .GROUP(3'd5)) u_rtl (
    .clk, .rst_n, .q_empty, .q_rd_en(rd_en_rtl), .q_rd_valid, .q_rd_data, .lateness, .r_time, .r_valid,
    .flush, .head_valid(valid_rtl), .head_item(item_rtl), .head_pop, .clear(clear_rtl), .empty(empty_rtl),
    .forced_event(forced_rtl)
  );

  reorder_window_mutant #(.WINDOW_DEPTH(5), .GROUP(3'd5)) u_mutant (
    .clk, .rst_n, .q_empty, .q_rd_en(rd_en_mutant), .q_rd_valid, .q_rd_data, .lateness, .r_time, .r_valid,
    .flush, .head_valid(valid_mutant), .head_item(item_mutant), .head_pop, .clear(clear_mutant),
    .empty(empty_mutant), .forced_event(forced_mutant)
  );

  // Every input is free in every cycle, so the proof covers more than the
  // queue and the tree can drive.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always @* begin
    if (first_cycle) assume (!rst_n);
  end

  always @* begin
    if (rst_n)
      assert (rd_en_rtl == rd_en_mutant && valid_rtl == valid_mutant && item_rtl == item_mutant
              && clear_rtl == clear_mutant && empty_rtl == empty_mutant && forced_rtl == forced_mutant);
  end

endmodule
