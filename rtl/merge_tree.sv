// Merge tree: three levels of merge nodes over the eight window heads.
module merge_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   leaf_valid,
  input  logic [279:0] leaf_item,    // group g at [35*g +: 35]
  input  logic [7:0]   leaf_clear,
  output logic [7:0]   leaf_ready,   // leaf g is taken this cycle
  output logic         out_valid,
  output logic [34:0]  out_item,
  input  logic         out_ready,
  output logic         empty,        // no item held in any node
  output logic [13:0]  held_valid,   // node k's buffer entries at [2*k +: 2]
  output logic [223:0] held_time
);

  // LEAF LEVEL
  logic [3:0]   pair_valid;
  logic [139:0] pair_item;
  logic [3:0]   pair_clear;
  logic [3:0]   pair_ready;

  for (genvar node = 0; node < 4; node++) begin : g_pair
    merge_node u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_valid   (leaf_valid[2*node]),
      .a_item    (leaf_item[35*(2*node) +: 35]),
      .a_clear   (leaf_clear[2*node]),
      .a_ready   (leaf_ready[2*node]),
      .b_valid   (leaf_valid[2*node+1]),
      .b_item    (leaf_item[35*(2*node+1) +: 35]),
      .b_clear   (leaf_clear[2*node+1]),
      .b_ready   (leaf_ready[2*node+1]),
      .out_valid (pair_valid[node]),
      .out_item  (pair_item[35*node +: 35]),
      .out_clear (pair_clear[node]),
      .out_ready (pair_ready[node]),
      .held_valid(held_valid[2*node +: 2]),
      .held_time (held_time[32*node +: 32])
    );
  end

  // MIDDLE LEVEL
  logic [1:0]  quad_valid;
  logic [69:0] quad_item;
  logic [1:0]  quad_clear;
  logic [1:0]  quad_ready;

  for (genvar node = 0; node < 2; node++) begin : g_quad
    merge_node u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_valid   (pair_valid[2*node]),
      .a_item    (pair_item[35*(2*node) +: 35]),
      .a_clear   (pair_clear[2*node]),
      .a_ready   (pair_ready[2*node]),
      .b_valid   (pair_valid[2*node+1]),
      .b_item    (pair_item[35*(2*node+1) +: 35]),
      .b_clear   (pair_clear[2*node+1]),
      .b_ready   (pair_ready[2*node+1]),
      .out_valid (quad_valid[node]),
      .out_item  (quad_item[35*node +: 35]),
      .out_clear (quad_clear[node]),
      .out_ready (quad_ready[node]),
      .held_valid(held_valid[2*(node+4) +: 2]),
      .held_time (held_time[32*(node+4) +: 32])
    );
  end

  // ROOT
  merge_node u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (quad_valid[0]),
    .a_item    (quad_item[34:0]),
    .a_clear   (quad_clear[0]),
    .a_ready   (quad_ready[0]),
    .b_valid   (quad_valid[1]),
    .b_item    (quad_item[69:35]),
    .b_clear   (quad_clear[1]),
    .b_ready   (quad_ready[1]),
    .out_valid (out_valid),
    .out_item  (out_item),
    .out_clear (),
    .out_ready (out_ready),
    .held_valid(held_valid[13:12]),
    .held_time (held_time[223:192])
  );

  assign empty = ~|{pair_valid, quad_valid, out_valid};

endmodule
