// Merge node: passes on the older of two children's items through a two-entry buffer.
module merge_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_valid,
  input  logic [34:0] a_item,
  input  logic        a_clear,
  output logic        a_ready,      // a's item is taken this cycle
  input  logic        b_valid,
  input  logic [34:0] b_item,
  input  logic        b_clear,
  output logic        b_ready,
  output logic        out_valid,
  output logic [34:0] out_item,
  output logic        out_clear,
  input  logic        out_ready,    // the parent takes out_item this cycle
  output logic [1:0]  held_valid,   // buffer entries, for the span floor
  output logic [31:0] held_time
);

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    logic signed [15:0] difference;
    difference = first - second;
    return difference < 0;
  endfunction

  logic [34:0] first_item;          // output side of the buffer
  logic [34:0] second_item;
  logic        first_full;
  logic        second_full;

  // SELECT
  // Space comes from a register alone: the buffer takes an item only while its
  // second entry is free, whatever the parent does in the same cycle.
  logic space;
  logic b_is_older;
  logic take;

  assign space      = ~second_full;
  assign b_is_older = older(b_item[34:19], a_item[34:19]);

  always_comb begin
    a_ready = 1'b0;
    b_ready = 1'b0;
    if (space) begin
      if (a_valid && b_valid) begin
        a_ready = ~b_is_older;
        b_ready = b_is_older;
      end else begin
        a_ready = a_valid & b_clear;
        b_ready = b_valid & a_clear;
      end
    end
  end

  assign take      = a_ready | b_ready;
  assign out_valid = first_full;
  assign out_item  = first_item;
  assign out_clear = ~first_full & a_clear & b_clear;

  assign held_valid = {second_full, first_full};
  assign held_time  = {second_item[34:19], first_item[34:19]};

  // BUFFER
  logic [34:0] taken_item;
  logic        pop;

  assign taken_item = b_ready ? b_item : a_item;
  assign pop        = first_full & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_item  <= '0;
      second_item <= '0;
      first_full  <= 1'b0;
      second_full <= 1'b0;
    end else begin
      if (pop) begin
        if (second_full) begin
          first_item  <= second_item;
          second_full <= 1'b0;
        end else begin
          first_item <= taken_item;
          first_full <= take;
        end
      end else if (take) begin
        if (first_full) begin
          second_item <= taken_item;
          second_full <= 1'b1;
        end else begin
          first_item <= taken_item;
          first_full <= 1'b1;
        end
      end

      assert (!(a_ready && b_ready)) else $error("both children taken");
      assert (!second_full || first_full) else $error("buffer has a gap");
    end
  end

endmodule
