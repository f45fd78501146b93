// Chip-wide reference R on the link side, with the span guard and idle detection.
module reference_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   hit_valid,
  input  logic [255:0] hit_data,
  input  logic [7:0]   queue_full,
  input  logic [15:0]  b_time,
  input  logic         b_valid,
  input  logic         flush_acknowledge,    // toggle from the core, crossed with B
  input  logic [15:0]  idle_timeout,
  output logic [7:0]   wr_valid,
  output logic [255:0] wr_data,
  output logic [7:0]   hit_event,
  output logic [7:0]   drop_event,
  output logic [15:0]  r_time,
  output logic         r_valid,
  output logic         flush_request         // toggle to the core, crossed with R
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
  // G never moves back, so a late hit coded last cannot reopen the span. While
  // G is invalid the first hit that can be written (lowest group) stands in for
  // it, and hits of the same cycle are judged against that hit. The window is
  // 2^14 behind G but only 2^13 ahead of it, because G can still move up to
  // 2^13 while a hit accepted at its lower edge is held.
  logic [7:0]  writable;
  logic [15:0] first_time;
  logic [15:0] guard_time;
  logic        guard_valid;
  logic [15:0] guard_base;
  logic [7:0]  in_span;
  logic [7:0]  accept;

  assign writable = hit_valid & ~queue_full;

  always_comb begin
    first_time = '0;
    for (int group = 7; group >= 0; group--) begin
      if (writable[group]) begin
        first_time = hit_data[32*group+16 +: 16];
      end
    end
  end

  assign guard_base = guard_valid ? guard_time : first_time;

  for (genvar group = 0; group < 8; group++) begin : g_guard
    logic [15:0] distance;
    assign distance = hit_data[32*group+16 +: 16] - guard_base;
    assign in_span[group] = (distance < 16'd8192) | (distance >= 16'd49152);
  end

  assign accept = writable & in_span & {8{~flush_pending}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_time  <= '0;
      guard_valid <= 1'b0;
    end else if (flush_pending) begin
      guard_valid <= 1'b0;
    end else if (!guard_valid) begin
      if (|accept) begin
        guard_time  <= first_time;
        guard_valid <= 1'b1;
      end
    end else if (b_valid && $signed(b_time - guard_time) > 0) begin
      guard_time <= b_time;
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
