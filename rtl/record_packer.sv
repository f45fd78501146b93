// Record packer that fills 32-bit link words with 24-bit records and pads idle partial words.
module record_packer (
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

  // The buffer holds up to 12 bytes, most significant first. Bytes past the
  // fill level are kept at all ones, so a fill only has to move the level.
  localparam int FILL_DELAY = 16;   // empty link cycles before a partial word is filled

  logic        ready_sample;
  logic [95:0] buffer;
  logic [3:0]  fill;          // bytes held
  logic [4:0]  idle_count;    // cycles with the FIFO empty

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
  logic [95:0] kept;
  logic [3:0]  kept_fill;

  assign send = ready_sample & (fill >= 4'd4);
  assign word_valid = send;
  assign word = buffer[95:64];
  assign kept = send ? {buffer[63:0], {32{1'b1}}} : buffer;
  assign kept_fill = send ? fill - 4'd4 : fill;

  // APPEND
  logic [47:0] incoming;
  logic [3:0]  incoming_bytes;
  logic [95:0] gap;
  logic [95:0] merged;
  logic [3:0]  merged_fill;

  assign incoming = {rd_valid[0] ? rd_rec0 : {24{1'b1}}, rd_valid[1] ? rd_rec1 : {24{1'b1}}};
  assign incoming_bytes = rd_valid[1] ? 4'd6 : (rd_valid[0] ? 4'd3 : 4'd0);
  assign gap = {~incoming, 48'd0} >> {kept_fill, 3'd0};
  assign merged = kept & ~gap;
  assign merged_fill = kept_fill + incoming_bytes;

  // FILL
  logic       empty;
  logic       pad;
  logic [3:0] fill_next;

  assign empty = (rd_available == 2'b00) & (rd_valid == 2'b00);
  assign pad = empty & (idle_count == 5'(FILL_DELAY)) & (merged_fill[1:0] != 2'b00);
  assign fill_next = pad ? {merged_fill[3:2] + 2'd1, 2'b00} : merged_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer     <= {96{1'b1}};
      fill       <= '0;
      idle_count <= '0;
    end else begin
      buffer <= merged;
      fill   <= fill_next;
      if (!empty) begin
        idle_count <= '0;
      end else if (idle_count != 5'(FILL_DELAY)) begin
        idle_count <= idle_count + 5'd1;
      end
    end
  end

  // FIFO READ
  // Records taken now are appended next cycle whether or not a word leaves,
  // so they must fit beside the level the buffer reaches in this cycle.
  assign rd_take[0] = rd_available[0] & (fill_next <= 4'd9);
  assign rd_take[1] = rd_available[1] & (fill_next <= 4'd6);

endmodule
