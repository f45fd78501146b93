// Reorder window: keeps one group's hits sorted by timestamp and decides when its head may leave.
module reorder_window #(
  parameter int         WINDOW_DEPTH = 8,
  parameter logic [2:0] GROUP        = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_empty,
  output logic        q_rd_en,
  input  logic        q_rd_valid,
  input  logic [31:0] q_rd_data,
  input  logic [13:0] lateness,
  input  logic [15:0] r_time,
  input  logic        r_valid,
  input  logic        flush,        // idle flush in progress, every head releasable
  output logic        head_valid,
  output logic [34:0] head_item,
  input  logic        head_pop,
  output logic        clear,
  output logic        empty,        // no hit held and no read in flight
  output logic        head_held,    // the window holds a hit, releasable or not
  output logic        forced_event
);

  localparam int DEPTH = WINDOW_DEPTH;

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    logic signed [15:0] difference;
    difference = first - second;
    return difference < 0;
  endfunction

  logic [31:0]      hits [DEPTH];
  logic [DEPTH-1:0] occupied;       // thermometer, entry 0 is the head
  logic             head_passed;    // head passed the R test one cycle ago

  // R TEST
  // Only the entry that will be the head next cycle is tested, straight from the
  // current R, so that a head is held for at most one cycle after R becomes valid.
  // The test (R - LATENESS) - t >= 0 agrees with R - t >= LATENESS while the hit
  // lies less than 2^15 - LATENESS ahead of R. The three terms are reduced
  // carry-save to keep the test one adder deep.
  function automatic logic passes(input logic [15:0] reference, input logic [13:0] late,
                                  input logic [15:0] time_stamp);
    logic [15:0]        minus_late;
    logic [15:0]        minus_time;
    logic [15:0]        sum;
    logic [14:0]        carry;
    logic signed [16:0] margin;
    minus_late = ~{2'b00, late};
    minus_time = ~time_stamp;
    sum        = reference ^ minus_late ^ minus_time;
    carry      = (reference[14:0] & minus_late[14:0]) | (reference[14:0] & minus_time[14:0])
               | (minus_late[14:0] & minus_time[14:0]);
    margin     = {sum, 1'b1} + {carry, 2'b11};
    return margin >= 0;
  endfunction

  // A hit whose top six bits lie 1 to 31 steps of 1,024 ticks ahead of R's is
  // held back outright. Before the span guard's first answer after a reset or
  // flush, R in the core can be a late hit read first, and a held hit up to
  // 2^15 ahead of it would wrap the test above.
  function automatic logic ahead(input logic [15:0] reference, input logic [15:0] time_stamp);
    logic [5:0] difference;
    difference = time_stamp[15:10] - reference[15:10];
    return !difference[5] && difference != 6'd0;
  endfunction

  logic test_head;
  logic test_second;
  logic test_incoming;

  assign test_head     = r_valid & passes(r_time, lateness, hits[0][31:16]) & ~ahead(r_time, hits[0][31:16]);
  assign test_second   = r_valid & passes(r_time, lateness, hits[1][31:16]) & ~ahead(r_time, hits[1][31:16]);
  assign test_incoming = r_valid & passes(r_time, lateness, q_rd_data[31:16]) & ~ahead(r_time, q_rd_data[31:16]);

  // QUEUE READS
  // At most one read is outstanding, so q_empty has caught up with the last read
  // by the time the next one is issued.
  logic read_issued;
  logic read_arriving;
  logic in_flight;
  logic room;

  assign in_flight = read_issued | read_arriving;
  assign room      = read_arriving ? ~occupied[DEPTH-2] : ~occupied[DEPTH-1];
  assign q_rd_en   = ~q_empty & ~read_issued & room;

  // RELEASE
  logic full;
  logic head_in_time;

  assign full         = occupied[DEPTH-1];
  assign head_in_time = head_passed | flush;

  always_comb begin
    if (full) begin
      head_valid = head_in_time | ~q_empty;
    end else begin
      head_valid = occupied[0] & head_in_time & q_empty & ~in_flight;
    end
  end

  assign head_item = {hits[0], GROUP};
  assign clear     = ~in_flight & ~head_valid & q_empty;
  assign empty     = ~occupied[0] & ~in_flight;
  assign head_held = occupied[0];

  // INSERT POSITION
  // A hit goes behind every entry that is not younger, so equal timestamps keep
  // their arrival order.
  logic [DEPTH-1:0] stays_ahead;
  logic [DEPTH-1:0] insert_here;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stays_ahead[i] = occupied[i] & ~older(q_rd_data[31:16], hits[i][31:16]);
    end
    insert_here[0] = ~stays_ahead[0];
    for (int i = 1; i < DEPTH; i++) begin
      insert_here[i] = stays_ahead[i-1] & ~stays_ahead[i];
    end
  end

  // NEXT ENTRIES
  // An insert only comes while a read is in flight, and a pop never does, so the
  // two never meet in one cycle.
  logic [31:0]      hits_next [DEPTH];
  logic [DEPTH-1:0] occupied_next;
  logic             head_passed_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hits_next[i] = hits[i];
    end

    if (q_rd_valid) begin
      if (insert_here[0]) begin
        hits_next[0] = q_rd_data;
      end
      for (int i = 1; i < DEPTH; i++) begin
        if (insert_here[i]) begin
          hits_next[i] = q_rd_data;
        end else if (!stays_ahead[i]) begin
          hits_next[i] = hits[i-1];
        end
      end
    end else if (head_pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        hits_next[i] = hits[i+1];
      end
    end

    if (q_rd_valid) begin
      occupied_next    = {occupied[DEPTH-2:0], 1'b1};
      head_passed_next = insert_here[0] ? test_incoming : test_head;
    end else if (head_pop) begin
      occupied_next    = {1'b0, occupied[DEPTH-1:1]};
      head_passed_next = test_second;
    end else begin
      occupied_next    = occupied;
      head_passed_next = test_head;
    end
  end

  // CHECKS
  logic [DEPTH-2:0] sorted;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      sorted[i] = ~occupied[i+1] | ~older(hits[i+1][31:16], hits[i][31:16]);
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        hits[i] <= '0;
      end
      occupied      <= '0;
      head_passed   <= 1'b0;
      read_issued   <= 1'b0;
      read_arriving <= 1'b0;
      forced_event  <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        hits[i] <= hits_next[i];
      end
      occupied      <= occupied_next;
      head_passed   <= head_passed_next;
      read_issued   <= q_rd_en;
      read_arriving <= read_issued;
      forced_event  <= head_pop & full & ~q_empty;

      assert (&sorted) else $error("window out of order");
      assert (occupied == (occupied & {occupied[DEPTH-2:0], 1'b1})) else $error("window has a gap");
      assert (!q_rd_en || (!read_issued && !q_empty)) else $error("second read outstanding");
      assert (q_rd_valid == read_arriving) else $error("queue data without a read");
      assert (!q_rd_valid || !full) else $error("insert into a full window");
      assert (!head_pop || head_valid) else $error("pop without a releasable head");
    end
  end

endmodule
