// Span floor: a lower bound of every timestamp the core holds, answered to each round of the link side.
module span_floor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  r_time,          // core reference
  input  logic         r_valid,
  input  logic         flush,
  input  logic [15:0]  b_time,          // coder reference
  input  logic         b_valid,
  input  logic [7:0]   head_held,
  input  logic [127:0] head_time,       // group g at [16*g +: 16]
  input  logic [13:0]  tree_held,
  input  logic [223:0] tree_time,
  input  logic [7:0]   queue_idle,      // queue empty, no read in flight and nothing captured
  input  logic [23:0]  queue_taken,     // per queue: block of the oldest entry not yet in its window
  input  logic         round_request,   // toggle from the link side, crossed with R
  output logic [15:0]  floor_time,
  output logic         floor_valid,
  output logic [7:0]   consumed,        // per queue: every hit it showed at the round before is in the core
  output logic [23:0]  taken_block,     // queue_taken at the snapshot
  output logic         round_answer     // the round that floor_time answers
);

  localparam int CANDIDATES = 24;

  // ROUND ARRIVAL
  // Every hit that a queue showed at a round has entered its window, where the
  // snapshot sees it, once that queue has been idle since. The next round's
  // answer says which queues have.
  logic       round_seen;
  logic       arrival;
  logic [7:0] waiting;
  logic [7:0] consumed_now;
  logic [7:0] consumed_held;

  assign arrival      = round_request != round_seen;
  assign consumed_now = arrival ? ~waiting : consumed_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_seen    <= 1'b0;
      consumed_held <= '0;
      waiting       <= '0;
    end else begin
      round_seen    <= round_request;
      consumed_held <= consumed_now;
      waiting       <= arrival ? 8'hFF : waiting & ~queue_idle;
    end
  end

  // SNAPSHOT
  // Each held timestamp becomes its distance behind R, counted in steps of 1,024
  // ticks and rounded up, so the floor can only come out lower than exact.
  // One ahead of R (a read of a higher group in the same cycle) cannot be the
  // oldest and is left out. R - 2^14 always takes part, so the floor is at
  // least 2^14 behind R.
  logic [CANDIDATES-2:0] held;
  logic [CANDIDATES-2:0][15:0] held_time;
  logic [CANDIDATES-1:0][5:0] distance;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      held[group]      = head_held[group];
      held_time[group] = head_time[16*group +: 16];
    end
    for (int entry = 0; entry < 14; entry++) begin
      held[8+entry]      = tree_held[entry];
      held_time[8+entry] = tree_time[16*entry +: 16];
    end
    held[22]      = b_valid;
    held_time[22] = b_time;
  end

  always_comb begin
    for (int index = 0; index < CANDIDATES - 1; index++) begin
      logic [5:0] behind;
      behind          = r_time[15:10] - held_time[index][15:10];
      distance[index] = (held[index] && !behind[5]) ? behind + 6'd1 : '0;
    end
    distance[CANDIDATES-1] = 6'd16;
  end

  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    return (second > first) ? second : first;
  endfunction

  // FIRST STAGE
  // Twenty-four distances to six.
  logic [5:0][5:0] stage_distance;
  logic [15:0]     stage_time;
  logic            stage_valid;
  logic            stage_round;
  logic [7:0]      stage_consumed;
  logic [23:0]     stage_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_distance <= '0;
      stage_time     <= '0;
      stage_valid    <= 1'b0;
      stage_round    <= 1'b0;
      stage_consumed <= '0;
      stage_taken    <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        stage_distance[index] <= larger(larger(distance[4*index], distance[4*index+1]),
                                        larger(distance[4*index+2], distance[4*index+3]));
      end
      stage_time     <= r_time;
      stage_valid    <= r_valid & ~flush;
      stage_round    <= round_request;
      stage_consumed <= consumed_now;
      stage_taken    <= queue_taken;
    end
  end

  // ANSWER
  logic [5:0] oldest;

  assign oldest = larger(larger(larger(stage_distance[0], stage_distance[1]), stage_distance[2]),
                         larger(larger(stage_distance[3], stage_distance[4]), stage_distance[5]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_time   <= '0;
      floor_valid  <= 1'b0;
      consumed     <= '0;
      taken_block  <= '0;
      round_answer <= 1'b0;
    end else begin
      floor_time   <= stage_time - {oldest, 10'd0};
      floor_valid  <= stage_valid;
      consumed     <= stage_consumed;
      taken_block  <= stage_taken;
      round_answer <= stage_round;
    end
  end

  // CHECKS
  // The oldest distance again by a plain search, a cycle behind the snapshot
  // as the tree's result is. This logic feeds nothing but the assertion.
  logic [5:0] search_oldest;
  logic [5:0] search_before;

  always_comb begin
    search_oldest = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (distance[index] > search_oldest) begin
        search_oldest = distance[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_before <= '0;
    end else begin
      search_before <= search_oldest;
      assert (oldest == search_before) else $error("span floor above a held timestamp");
    end
  end

endmodule
