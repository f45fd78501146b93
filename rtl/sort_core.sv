// Sort core: reorder windows, merge tree and delta coder of the core-side hit path.
module sort_core #(parameter int WINDOW_DEPTH = 8) (
  input  logic         clk,             // clk_core
  input  logic         rst_n,           // core hit-path reset
  input  logic [7:0]   q_empty,         // per group: queue empty (core view, registered)
  output logic [7:0]   q_rd_en,         // per group: read one hit (only when q_empty is low)
  input  logic [7:0]   q_rd_valid,      // per group: captured hit valid, the second cycle after q_rd_en
  input  logic [255:0] q_rd_data,       // group g at [32*g +: 32]
  input  logic [13:0]  lateness,
  input  logic [15:0]  r_time,          // chip-wide reference R in the core
  input  logic         r_valid,
  input  logic         flush_request,   // toggle from the link side: idle flush
  output logic [1:0]   fifo_wr_valid,   // bit 0: rec0 written, bit 1: rec1 written (rec1 only with rec0)
  output logic [23:0]  fifo_wr_rec0,    // earlier record
  output logic [23:0]  fifo_wr_rec1,
  input  logic         fifo_room,       // the output FIFO has at least two free entries (registered)
  input  logic [7:0]   q_idle,          // per group: queue empty, no read in flight, nothing captured
  input  logic [23:0]  q_taken,         // per group: block of the oldest entry not yet in its window
  input  logic         round_request,   // toggle from the link side: span floor round
  output logic [15:0]  floor_time,      // span floor answer, for the guard on the link side
  output logic         floor_valid,
  output logic [7:0]   consumed,
  output logic [23:0]  taken_block,
  output logic         round_answer,
  output logic         flush_acknowledge, // toggle back with the floor once the path has drained
  output logic [7:0]   forced_event,    // one-cycle pulses
  output logic         late_event,
  output logic         escape_event,    // an escape record of subtype 0, 1 or 2 was written
  output logic [7:0]   latency_max,     // largest queue-read to FIFO-write latency seen
  input  logic         latency_clear,   // one-cycle pulse; clears latency_max (a new figure in the same cycle is kept)
  output logic         path_empty       // windows, in-flight reads, tree and coder all empty
);

  // IDLE FLUSH
  // A flush lasts from the request until the path has drained. The acknowledge
  // changes on the same edge as the coder drops B and crosses in the same
  // bundle as the floor, so every answer the link side takes after it was made
  // from a drained path. Outside a flush an invalid R holds every head, as
  // after a reset.
  logic drained;
  logic flush;

  assign flush = flush_request ^ flush_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_acknowledge <= 1'b0;
    end else if (flush && drained) begin
      flush_acknowledge <= flush_request;
    end
  end

  // CORE REFERENCE
  // R from the link side trails the queue pointers by several link cycles. The
  // core therefore also advances its own copy with the timestamp of a hit that
  // has just been read: that hit was accepted, so R on the link side is at least
  // as new, and every hit accepted in the same or an earlier link cycle is
  // already visible in its queue. One read a cycle is taken (the lowest group);
  // the others are covered when the crossed R arrives. Every window judges
  // against this one value, as the clear rule needs. The three compares run side
  // by side to keep the path one adder deep. They are modular, which is safe
  // because the span guard keeps every held hit and R less than 2^15 ahead of
  // its floor, so a late arrival read from a queue never counts as newer than R.
  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    logic signed [15:0] difference;
    difference = first - second;
    return difference < 0;
  endfunction

  logic        read_any;
  logic [15:0] read_time;
  logic [15:0] reference_time;
  logic        reference_valid;
  logic        held_valid;
  logic        held_older_than_link;
  logic        held_older_than_read;
  logic        link_older_than_read;
  logic        take_link;
  logic        take_read;

  always_comb begin
    read_any  = 1'b0;
    read_time = '0;
    for (int group = 7; group >= 0; group--) begin
      if (q_rd_valid[group]) begin
        read_any  = 1'b1;
        read_time = q_rd_data[32*group+16 +: 16];
      end
    end
  end

  assign held_valid           = reference_valid & ~flush;
  assign held_older_than_link = older(reference_time, r_time);
  assign held_older_than_read = older(reference_time, read_time);
  assign link_older_than_read = older(r_time, read_time);

  assign take_read = read_any & ~flush
                   & (~held_valid | held_older_than_read)
                   & (~r_valid | link_older_than_read);
  assign take_link = r_valid & ~take_read & (~held_valid | held_older_than_link);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_time  <= '0;
      reference_valid <= 1'b0;
    end else begin
      reference_valid <= held_valid | r_valid | (read_any & ~flush);
      if (take_read) begin
        reference_time <= read_time;
      end else if (take_link) begin
        reference_time <= r_time;
      end
    end
  end

  // WINDOWS
  logic [7:0]   head_valid;
  logic [279:0] head_item;
  logic [7:0]   head_pop;
  logic [7:0]   group_clear;
  logic [7:0]   window_empty;
  logic [7:0]   head_held;
  logic [127:0] head_time;

  for (genvar group = 0; group < 8; group++) begin : g_window
    reorder_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH),
      .GROUP        (3'(group))
    ) u_window (
      .clk          (clk),
      .rst_n        (rst_n),
      .q_empty      (q_empty[group]),
      .q_rd_en      (q_rd_en[group]),
      .q_rd_valid   (q_rd_valid[group]),
      .q_rd_data    (q_rd_data[32*group +: 32]),
      .lateness     (lateness),
      .r_time       (reference_time),
      .r_valid      (reference_valid),
      .flush        (flush),
      .head_valid   (head_valid[group]),
      .head_item    (head_item[35*group +: 35]),
      .head_pop     (head_pop[group]),
      .clear        (group_clear[group]),
      .empty        (window_empty[group]),
      .head_held    (head_held[group]),
      .forced_event (forced_event[group])
    );

    assign head_time[16*group +: 16] = head_item[35*group+19 +: 16];
  end

  // MERGE TREE
  logic        root_valid;
  logic [34:0] root_item;
  logic        root_ready;
  logic        tree_empty;
  logic [13:0]  tree_held;
  logic [223:0] tree_time;

  merge_tree u_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_valid (head_valid),
    .leaf_item  (head_item),
    .leaf_clear (group_clear),
    .leaf_ready (head_pop),
    .out_valid  (root_valid),
    .out_item   (root_item),
    .out_ready  (root_ready),
    .empty      (tree_empty),
    .held_valid (tree_held),
    .held_time  (tree_time)
  );

  // CODER
  // The reference is dropped only once every queue is empty too, that of a
  // disabled group included, because a hit still in a queue may have been
  // accepted against B.
  assign path_empty = &window_empty & tree_empty & ~|fifo_wr_valid;
  assign drained    = path_empty & &q_empty;

  logic [15:0] b_time;
  logic        b_valid;

  delta_coder u_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (root_valid),
    .in_item      (root_item),
    .in_ready     (root_ready),
    .rec_valid    (fifo_wr_valid),
    .rec0         (fifo_wr_rec0),
    .rec1         (fifo_wr_rec1),
    .fifo_room    (fifo_room),
    .path_empty   (drained),
    .flush        (flush),
    .ref_time     (b_time),
    .ref_valid    (b_valid),
    .late_event   (late_event),
    .escape_event (escape_event)
  );

  // SPAN FLOOR
  span_floor u_floor (
    .clk          (clk),
    .rst_n        (rst_n),
    .r_time       (reference_time),
    .r_valid      (reference_valid),
    .flush        (flush),
    .b_time       (b_time),
    .b_valid      (b_valid),
    .head_held    (head_held),
    .head_time    (head_time),
    .tree_held    (tree_held),
    .tree_time    (tree_time),
    .queue_idle   (q_idle),
    .queue_taken  (q_taken),
    .round_request(round_request),
    .floor_time   (floor_time),
    .floor_valid  (floor_valid),
    .consumed     (consumed),
    .taken_block  (taken_block),
    .round_answer (round_answer)
  );

  // LATENCY
  latency_monitor u_latency (
    .clk           (clk),
    .rst_n         (rst_n),
    .queue_read    (|q_rd_en),
    .path_empty    (path_empty),
    .fifo_write    (fifo_wr_valid[0]),
    .latency_clear (latency_clear),
    .latency_max   (latency_max)
  );

  // ORDER CHECK
  // A late record is only allowed after an exception that may reorder hits: a
  // forced release, a pop during a flush, a hit arriving behind R - LATENESS, or
  // a new LATENESS. The exception is forgotten when the coder drops its
  // reference. This logic feeds nothing but the assertion.

  logic [15:0] threshold;
  logic [7:0]  arrived_late;
  logic        exception;
  logic        exception_seen;
  logic [13:0] lateness_before;

  assign threshold = reference_time - {2'b00, lateness};

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      arrived_late[group] = q_rd_valid[group] & older(q_rd_data[32*group+16 +: 16], threshold);
    end
  end

  assign exception = |forced_event | (|head_pop & flush) | |arrived_late | (lateness != lateness_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exception_seen  <= 1'b0;
      lateness_before <= '0;
    end else begin
      exception_seen  <= (exception | exception_seen) & ~(drained & flush);
      lateness_before <= lateness;

      assert (!late_event || exception_seen) else $error("tree output out of order");
    end
  end

endmodule
