// Record packer with bit 0 of the held idle count stuck at 1, as sign-off's mutant 105.
module record_packer_idle_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_ready,
  input  logic [1:0]  rd_available,
  output logic [1:0]  rd_take,
  input  logic [1:0]  rd_valid,
  input  logic [23:0] rd_rec0,
  input  logic [23:0] rd_rec1,
  output logic        word_valid,
  output logic [31:0] word
);

  // The buffer holds up to 16 bytes, most significant first. Bytes past the
  // fill level are kept at all ones, so a fill only has to move the level.
  localparam int FILL_DELAY = 16;   // empty link cycles before a partial word is filled

  logic         ready_sample;
  logic [127:0] buffer;
  logic [4:0]   fill;          // bytes held
  logic [1:0]   taken;         // records taken in the last cycle, not yet at rd_valid
  logic [4:0]   idle_count;    // cycles with the FIFO empty

  // READY SAMPLING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
    end else begin
      ready_sample <= out_ready;
    end
  end

  // SEND
  logic        send;
  logic [127:0] kept;
  logic [4:0]  kept_fill;

  assign send = ready_sample & (fill >= 5'd4);
  assign word_valid = send;
  assign word = buffer[127:96];
  assign kept = send ? {buffer[95:0], {32{1'b1}}} : buffer;
  assign kept_fill = send ? fill - 5'd4 : fill;

  // APPEND
  logic [47:0] incoming;
  logic [4:0]  incoming_bytes;
  logic [127:0] gap;
  logic [127:0] merged;
  logic [4:0]  merged_fill;

  assign incoming = {rd_valid[0] ? rd_rec0 : {24{1'b1}}, rd_valid[1] ? rd_rec1 : {24{1'b1}}};
  assign incoming_bytes = rd_valid[1] ? 5'd6 : (rd_valid[0] ? 5'd3 : 5'd0);
  assign gap = {~incoming, 80'd0} >> {kept_fill, 3'd0};
  assign merged = kept & ~gap;
  assign merged_fill = kept_fill + incoming_bytes;

  // FILL
  logic       empty;
  logic       pad;
  logic [4:0] fill_next;

  assign empty = (rd_available == 2'b00) & (taken == 2'b00) & (rd_valid == 2'b00);
  assign pad = empty & (idle_count == 5'(FILL_DELAY)) & (merged_fill[1:0] != 2'b00);
  assign fill_next = pad ? {merged_fill[4:2] + 3'd1, 2'b00} : merged_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer     <= {128{1'b1}};
      fill       <= '0;
      taken      <= '0;
      idle_count <= '0;
    end else begin
      buffer <= merged;
      fill   <= fill_next;
      taken  <= rd_take;
      if (!empty) begin
        idle_count <= '0;
      end else if (idle_count != 5'(FILL_DELAY)) begin
        idle_count <= idle_count + 5'd1;
      end else begin
        idle_count <= {idle_count[4:1], 1'b1};
      end
    end
  end

  // FIFO READ
  // Records taken now are appended two cycles later, after those taken in the
  // last cycle, whether or not words leave, so all of them must fit beside the
  // level the buffer reaches in this cycle. Sixteen bytes keep one word a
  // cycle going with the two cycles of read latency.
  logic [4:0] taken_bytes;
  logic [4:0] committed;

  assign taken_bytes = taken[1] ? 5'd6 : (taken[0] ? 5'd3 : 5'd0);
  assign committed = fill_next + taken_bytes;
  assign rd_take[0] = rd_available[0] & (committed <= 5'd13);
  assign rd_take[1] = rd_available[1] & (committed <= 5'd10);

endmodule
