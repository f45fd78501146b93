// Delta coder: turns the sorted hits into delta and escape records.
module delta_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [34:0] in_item,
  output logic        in_ready,
  output logic [1:0]  rec_valid,    // bit 1 only with bit 0
  output logic [23:0] rec0,         // earlier record
  output logic [23:0] rec1,
  input  logic        fifo_room,
  input  logic        path_empty,
  input  logic        flush,        // idle flush in progress
  output logic [15:0] ref_time,
  output logic        ref_valid,
  output logic        late_event,
  output logic        escape_event
);

  localparam logic [4:0]  ESCAPE       = 5'd31;
  localparam logic [2:0]  FIRST        = 3'd0;
  localparam logic [2:0]  LATE         = 3'd1;
  localparam logic [2:0]  LONG_STEP    = 3'd2;

  logic [15:0] time_stamp;
  logic [2:0]  group;
  logic [15:0] pixel_tot;
  logic [15:0] step;
  logic        accept;

  assign time_stamp = in_item[34:19];
  assign pixel_tot  = in_item[18:3];
  assign group      = in_item[2:0];
  assign step       = time_stamp - ref_time;
  assign in_ready   = fifo_room;
  assign accept     = in_valid & in_ready;

  // CASES
  logic        escape;
  logic [2:0]  subtype;
  logic [23:0] delta_record;

  always_comb begin
    escape  = 1'b1;
    subtype = LONG_STEP;
    if (!ref_valid) begin
      subtype = FIRST;
    end else if (step[15]) begin
      subtype = LATE;
    end else if (step[15:5] == '0 && step[4:0] != 5'd31) begin
      escape = 1'b0;
    end
    delta_record = {escape ? 5'd0 : step[4:0], group, pixel_tot};
  end

  // RECORDS AND REFERENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid    <= 2'b00;
      rec0         <= '0;
      rec1         <= '0;
      ref_time     <= '0;
      ref_valid    <= 1'b0;
      late_event   <= 1'b0;
      escape_event <= 1'b0;
    end else begin
      rec_valid    <= {accept & escape, accept};
      late_event   <= accept & escape & (subtype == LATE);
      escape_event <= accept & escape;
      if (accept) begin
        rec0      <= escape ? {ESCAPE, subtype, time_stamp} : delta_record;
        rec1      <= delta_record;
        ref_time  <= time_stamp;
        ref_valid <= 1'b1;
      end else if (flush && path_empty) begin
        ref_valid <= 1'b0;
      end

      assert (fifo_room || !accept) else $error("record written without room");
    end
  end

endmodule
