// Chip-wide reference R on the link side, with the span guard and idle detection.
module reference_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   hit_valid,
  input  logic [255:0] hit_data,
  input  logic [7:0]   queue_full,
  input  logic [15:0]  floor_time,           // the core's span floor answer
  input  logic         floor_valid,
  input  logic         all_consumed,
  input  logic         round_answer,
  input  logic [15:0]  r_sent_time,          // R now crossing to the core
  input  logic         r_sent_valid,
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
  // the chip is right, and a hit is accepted only inside that span. F rises
  // only to a value that nothing held is older than: the core's answer for a
  // round, the hits that may still be queued and R on its way to the core.
  // Until the first answer F stands in 2^13 below the first hit, with a span
  // of 2^14, so that no hit lies 2^15 - LATENESS ahead of the core's R.
  // F and the kept minimums are in steps of 1,024 ticks, rounded down, so a
  // hit is placed against F by its top six bits.
  logic [7:0]  writable;
  logic [15:0] first_time;
  logic [5:0]  guard_step;      // F, in steps
  logic        guard_valid;
  logic        guard_settled;   // F has taken a core answer
  logic [5:0]  guard_base;
  logic [7:0]  in_span;
  logic [7:0]  accept;

  logic [7:0][5:0] distance;

  assign writable = hit_valid & ~queue_full;

  always_comb begin
    first_time = '0;
    for (int group = 7; group >= 0; group--) begin
      if (writable[group]) begin
        first_time = hit_data[32*group+16 +: 16];
      end
    end
  end

  assign guard_base = guard_valid ? guard_step : first_time[15:10] - 6'd8;

  for (genvar group = 0; group < 8; group++) begin : g_guard
    assign distance[group] = hit_data[32*group+26 +: 6] - guard_base;
    assign in_span[group]  = guard_settled ? ~distance[group][5] : (distance[group] < 6'd16);
  end

  assign accept = writable & in_span & {8{~flush_pending}};

  // ROUNDS
  // Offsets from a base are kept with bit 5 set for none, so the smaller of
  // two is a plain compare. Hits accepted since the request are "since", those
  // of the round before it "before", and those of earlier rounds that may
  // still be queued "queued". Each answer says whether every queue has been
  // idle since the round before, so that all they held then is in the core.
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
  logic [5:0] queued_step;
  logic       queued_valid;
  logic       round_open;
  logic       answer;
  logic [5:0] accepted_offset;
  logic [5:0] since_offset;
  logic [5:0] queued_offset;
  logic [5:0] candidate_base;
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
  assign queued_offset   = all_consumed ? offset(before_valid, before_step, guard_base)
                                        : smaller(offset(queued_valid, queued_step, guard_base),
                                                  offset(before_valid, before_step, guard_base));

  assign answer = round_open & (round_answer == round_request);

  // The first answer may set F below the stand-in, since R in the core can
  // be 2^14 behind it. Every candidate then lies less than 2^15 ahead of
  // F - 2^14.
  assign candidate_base   = guard_settled ? guard_step : guard_step - 6'd16;
  assign candidate_offset = smaller(smaller(offset(floor_valid, floor_time[15:10], candidate_base),
                                            offset(r_sent_valid, r_sent_time[15:10], candidate_base)),
                                    smaller(offset(~queued_offset[5], guard_base + queued_offset, candidate_base),
                                            offset(~since_offset[5], guard_base + since_offset, candidate_base)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_step    <= '0;
      guard_valid   <= 1'b0;
      guard_settled <= 1'b0;
      since_step    <= '0;
      since_valid   <= 1'b0;
      before_step   <= '0;
      before_valid  <= 1'b0;
      queued_step   <= '0;
      queued_valid  <= 1'b0;
      round_request <= 1'b0;
      round_open    <= 1'b0;
    end else begin
      if (!round_open || answer) begin
        round_request <= ~round_request;
        round_open    <= 1'b1;
      end

      if (flush_pending) begin
        guard_valid   <= 1'b0;
        guard_settled <= 1'b0;
        since_valid   <= 1'b0;
        before_valid  <= 1'b0;
        queued_valid  <= 1'b0;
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

        if (answer) begin
          queued_step  <= guard_base + queued_offset;
          queued_valid <= ~queued_offset[5];
          if (guard_valid && (guard_settled || floor_valid) && !candidate_offset[5]) begin
            guard_step <= candidate_base + candidate_offset;
          end
          if (guard_valid && floor_valid) begin
            guard_settled <= 1'b1;
          end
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
