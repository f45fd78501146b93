// Chip-wide reference R on the link side, with the span guard and idle detection.
module reference_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   hit_valid,
  input  logic [255:0] hit_data,
  input  logic [7:0]   queue_full,
  input  logic [15:0]  floor_time,           // the core's span floor answer
  input  logic         floor_valid,
  input  logic [7:0]   consumed,             // per queue: idle since the round before
  input  logic [23:0]  taken_block,          // per queue: block of the oldest entry not taken in
  input  logic         round_answer,
  input  logic [23:0]  write_block,          // per queue: block of the next entry written
  input  logic         flush_acknowledge,    // toggle from the core, crossed with the floor
  input  logic [15:0]  idle_timeout,
  output logic [7:0]   wr_valid,
  output logic [255:0] wr_data,
  output logic [7:0]   hit_event,
  output logic [7:0]   drop_event,
  output logic [15:0]  r_time,
  output logic         r_valid,
  output logic         flush_request,        // toggle to the core, crossed with R
  output logic         round_request         // toggle to the core, crossed with R
);

  // Candidates are {valid, timestamp}. Of two valid ones the later in modular
  // order wins, and a tie keeps the second.
  function automatic logic [16:0] newest(logic [16:0] first, logic [16:0] second);
    if (!second[16]) begin
      return first;
    end else if (!first[16]) begin
      return second;
    end else begin
      return ($signed(second[15:0] - first[15:0]) < 0) ? first : second;
    end
  endfunction

  // IDLE FLUSH
  // A flush lasts from the idle timeout until the core has drained and its
  // acknowledge, which travels with the dropped B, is back.
  logic flush_pending;

  assign flush_pending = flush_request ^ flush_acknowledge;

  // SPAN GUARD
  // Every timestamp the chip holds (hits until they are coded, B, and R on
  // both sides) lies less than 2^15 ahead of the floor F, so every compare in
  // the chip is right, and a hit is accepted only inside that span. F stays at
  // least 2^14 behind R, so a hit at most LATENESS behind R is always kept.
  // While F is invalid the newest hit that can be written sets it 2^14 below
  // itself, and the hits of that cycle are judged against it. Afterwards F
  // rises only to a value that nothing held is older than: the core's answer
  // for a round, the hits accepted in the last two rounds and those of a queue
  // that has not been idle since the round before. F and the kept minimums
  // are in steps of 1,024 ticks, rounded down, so a hit is placed against F by
  // its top six bits.
  function automatic logic [6:0] newer_step(input logic [6:0] first, input logic [6:0] second);
    logic [5:0] difference;
    difference = second[5:0] - first[5:0];
    if (!second[6]) begin
      return first;
    end else if (!first[6]) begin
      return second;
    end
    return difference[5] ? first : second;
  endfunction

  logic [7:0]      writable;
  logic [7:0][5:0] step;
  logic [3:0][6:0] newest_pair;
  logic [6:0]      newest_step;
  logic [5:0]      guard_step;      // F, in steps
  logic            guard_valid;
  logic [5:0]      guard_base;
  logic [7:0]      accept;

  logic [7:0][5:0] distance;

  assign writable = hit_valid & ~queue_full;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      step[group] = hit_data[32*group+26 +: 6];
    end
    for (int index = 0; index < 4; index++) begin
      newest_pair[index] = newer_step({writable[2*index], step[2*index]},
                                      {writable[2*index+1], step[2*index+1]});
    end
    newest_step = newer_step(newer_step(newest_pair[0], newest_pair[1]),
                             newer_step(newest_pair[2], newest_pair[3]));
  end

  assign guard_base = guard_valid ? guard_step : newest_step[5:0] - 6'd16;

  for (genvar group = 0; group < 8; group++) begin : g_guard
    assign distance[group] = step[group] - guard_base;
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      accept[group] = writable[group] & ~distance[group][5] & ~flush_pending;
    end
  end

  // ROUNDS
  // Offsets from F are kept with bit 5 set for none, so the smaller of two is
  // a plain compare. Hits accepted since the request are "since" and those of
  // the round before it "before". Each answer says which queues have been idle
  // since the round before, so that all they held then is in the core.
  function automatic logic [5:0] smaller(input logic [5:0] first, input logic [5:0] second);
    return (second < first) ? second : first;
  endfunction

  // A value behind the base (only ever by the floor's rounding) counts as at
  // the base, so that F then stays where it is.
  function automatic logic [5:0] offset(input logic present, input logic [5:0] value, input logic [5:0] base);
    logic [5:0] difference;
    difference = value - base;
    if (!present) begin
      return 6'd32;
    end
    return difference[5] ? 6'd0 : difference;
  endfunction

  logic [5:0] since_step;
  logic       since_valid;
  logic [5:0] before_step;
  logic       before_valid;
  logic       round_open;
  logic       answer;
  logic [5:0] accepted_offset;
  logic [5:0] since_offset;
  logic [5:0] recent_offset;
  logic [5:0] queued_offset;
  logic [5:0] candidate_offset;

  logic [3:0][5:0] accepted_pair;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      accepted_pair[index] = smaller(accept[2*index] ? distance[2*index] : 6'd32,
                                     accept[2*index+1] ? distance[2*index+1] : 6'd32);
    end
  end

  assign accepted_offset = smaller(smaller(accepted_pair[0], accepted_pair[1]),
                                   smaller(accepted_pair[2], accepted_pair[3]));
  assign since_offset    = smaller(offset(since_valid, since_step, guard_base), accepted_offset);
  assign recent_offset   = smaller(offset(before_valid, before_step, guard_base), since_offset);

  assign answer = round_open & (round_answer == round_request);

  // QUEUE BLOCKS
  // Each queue's entries form blocks of 64, numbered with the pointers' wrap
  // bit, so the 256 entries give eight blocks over two laps of the write
  // pointer. Each block keeps the smallest step written into it in its own
  // lap: a block that the write pointer enters again a lap later is another
  // block, and starts its own minimum while the lap before may still be
  // queued. An answer gives the block of the oldest entry that the core had
  // not taken in when it made its floor, and every block from there to the one
  // now written may still hold a queued hit; the others are cleared. A queue
  // holds at most 256 entries and takes a few more writes during a round, so
  // those blocks are at most six of the eight, each of one lap alone. A
  // queue that has not been idle since the round before adds those blocks to
  // the candidates. In a queue that has, every entry not taken in is a hit of
  // the last two rounds, so its blocks take the smallest of those instead.
  // Every block then stays at or above F, and blocks are compared by the sign
  // of their difference.
  function automatic logic [6:0] older_step(input logic [6:0] first, input logic [6:0] second);
    logic [5:0] difference;
    difference = second[5:0] - first[5:0];
    if (!second[6]) begin
      return first;
    end else if (!first[6]) begin
      return second;
    end
    return difference[5] ? second : first;
  endfunction

  logic [7:0][7:0][5:0] block_step;
  logic [7:0][7:0]      block_valid;
  logic [7:0][7:0]      block_live;
  logic [7:0][7:0]      block_base_valid;
  logic [7:0][7:0][5:0] block_base;
  logic [7:0]           block_keep;
  logic [7:0][6:0]      group_oldest;
  logic [6:0]           queued_oldest;
  logic [5:0]           recent_step;

  assign recent_step = guard_base + recent_offset;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [2:0] span;
      logic [2:0] written;
      logic [5:0] rise;
      logic       reseed;
      logic [7:0][6:0] block_queued;
      span    = write_block[3*group +: 3] - taken_block[3*group +: 3];
      written = write_block[3*group +: 3];
      reseed  = answer & consumed[group];
      for (int block = 0; block < 8; block++) begin
        logic [2:0] from_taken;
        from_taken = 3'(block) - taken_block[3*group +: 3];
        block_live[group][block]       = block_valid[group][block] & (~answer | (from_taken <= span));
        block_base_valid[group][block] = block_live[group][block] & (~reseed | ~recent_offset[5]);
        block_base[group][block]       = reseed ? recent_step : block_step[group][block];
      end
      rise = step[group] - block_base[group][written];
      block_keep[group] = block_base_valid[group][written] & ~rise[5];
      for (int block = 0; block < 8; block++) begin
        block_queued[block] = {block_live[group][block] & ~consumed[group], block_step[group][block]};
      end
      group_oldest[group] = older_step(older_step(older_step(block_queued[0], block_queued[1]),
                                                  older_step(block_queued[2], block_queued[3])),
                                       older_step(older_step(block_queued[4], block_queued[5]),
                                                  older_step(block_queued[6], block_queued[7])));
    end
    queued_oldest = older_step(older_step(older_step(group_oldest[0], group_oldest[1]),
                                          older_step(group_oldest[2], group_oldest[3])),
                               older_step(older_step(group_oldest[4], group_oldest[5]),
                                          older_step(group_oldest[6], group_oldest[7])));
  end

  assign queued_offset    = offset(queued_oldest[6], queued_oldest[5:0], guard_base);
  assign candidate_offset = smaller(smaller(offset(floor_valid, floor_time[15:10], guard_base), recent_offset),
                                    queued_offset);

  for (genvar group = 0; group < 8; group++) begin : g_block
    for (genvar block = 0; block < 8; block++) begin : g_entry
      logic write_here;

      assign write_here = accept[group] & (write_block[3*group +: 3] == 3'(block));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          block_step[group][block]  <= '0;
          block_valid[group][block] <= 1'b0;
        end else if (flush_pending) begin
          block_valid[group][block] <= 1'b0;
        end else begin
          block_valid[group][block] <= block_base_valid[group][block] | write_here;
          if (write_here && !block_keep[group]) begin
            block_step[group][block] <= step[group];
          end else begin
            block_step[group][block] <= block_base[group][block];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_step    <= '0;
      guard_valid   <= 1'b0;
      since_step    <= '0;
      since_valid   <= 1'b0;
      before_step   <= '0;
      before_valid  <= 1'b0;
      round_request <= 1'b0;
      round_open    <= 1'b0;
    end else begin
      if (!round_open || answer) begin
        round_request <= ~round_request;
        round_open    <= 1'b1;
      end

      if (flush_pending) begin
        guard_valid  <= 1'b0;
        since_valid  <= 1'b0;
        before_valid <= 1'b0;
      end else begin
        if (!guard_valid && |accept) begin
          guard_step  <= guard_base;
          guard_valid <= 1'b1;
        end

        if (!round_open || answer) begin
          before_step  <= guard_base + since_offset;
          before_valid <= ~since_offset[5];
          since_valid  <= 1'b0;
        end else begin
          since_step  <= guard_base + since_offset;
          since_valid <= ~since_offset[5];
        end

        if (answer && guard_valid && floor_valid && !candidate_offset[5]) begin
          guard_step <= guard_step + candidate_offset;
        end
      end
    end
  end

  // ROUND CHECK
  // One round at a time: the request changes only once the core has answered
  // the last one. This logic feeds nothing but the assertion.
  logic round_before;
  logic round_sent;
  logic round_answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_before   <= 1'b0;
      round_sent     <= 1'b0;
      round_answered <= 1'b0;
    end else begin
      round_before   <= round_request;
      round_answered <= round_answer == round_request;
      if (round_request != round_before) begin
        round_sent <= 1'b1;
        assert (!round_sent || round_answered) else $error("span guard round started before the last was answered");
      end
    end
  end

  // QUEUE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid   <= '0;
      drop_event <= '0;
    end else begin
      wr_valid   <= accept;
      drop_event <= hit_valid & ~accept;
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_data
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_data[32*group +: 32] <= '0;
      end else if (hit_valid[group]) begin
        wr_data[32*group +: 32] <= hit_data[32*group +: 32];
      end
    end
  end

  assign hit_event = wr_valid;

  // NEWEST OF THE CYCLE
  // One compare level a cycle. R is loaded three cycles after the queue write
  // pointers move, so it never reaches the core ahead of the hits it covers.
  logic [7:0][16:0] written;
  logic [3:0][16:0] pair;
  logic [1:0][16:0] quad;
  logic [16:0]      latest;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      written[group] = {wr_valid[group], wr_data[32*group+16 +: 16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair   <= '0;
      quad   <= '0;
      latest <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        pair[index] <= newest(written[2*index], written[2*index+1]);
      end
      for (int index = 0; index < 2; index++) begin
        quad[index] <= newest(pair[2*index], pair[2*index+1]);
      end
      latest <= newest(quad[0], quad[1]);
    end
  end

  // REFERENCE
  // The idle count restarts on the accept itself, and no flush starts in a
  // cycle with an accept, so every accepted hit holds the flush off for a full
  // IDLE_TIMEOUT. R still follows the compare tree. With an IDLE_TIMEOUT of 4
  // or less a hit can still be in the tree when the flush starts, and it then
  // leaves with the flush without moving R.
  logic [15:0] idle_count;   // link cycles since the last accept, this one included

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_time        <= '0;
      r_valid       <= 1'b0;
      idle_count    <= '0;
      flush_request <= 1'b0;
    end else begin
      if (|accept) begin
        idle_count <= 16'd1;
      end else if (idle_count != 16'hffff) begin
        idle_count <= idle_count + 16'd1;
      end

      if (latest[16] && !flush_pending) begin
        if (!r_valid || $signed(latest[15:0] - r_time) >= 0) begin
          r_time <= latest[15:0];
        end
        r_valid <= 1'b1;
      end

      if (r_valid && !(|accept) && idle_timeout != 16'd0 && idle_count >= idle_timeout) begin
        r_valid       <= 1'b0;
        flush_request <= ~flush_request;
      end
    end
  end

endmodule
