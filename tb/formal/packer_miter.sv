module packer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_ready,
  input  logic [1:0]  rd_available,
  input  logic [1:0]  rd_valid,
  input  logic [23:0] rd_rec0,
  input  logic [23:0] rd_rec1
);

  logic [1:0]  take_rtl;
  logic [1:0]  take_mutant;
  logic        valid_rtl;
  logic        valid_mutant;
  logic [31:0] word_rtl;
  logic [31:0] word_mutant;

  record_packer u_rtl (
    .clk, .rst_n, .out_ready, .rd_available, .rd_valid, .rd_rec0, .rd_rec1,
    .rd_take (take_rtl), .word_valid (valid_rtl), .word (word_rtl)
  );

  record_packer_idle_hold u_mutant (
    .clk, .rst_n, .out_ready, .rd_available, .rd_valid, .rd_rec0, .rd_rec1,
    .rd_take (take_mutant), .word_valid (valid_mutant), .word (word_mutant)
  );

  // Inputs are free in every cycle, FIFO handshake included, so the proof
  // covers more than the FIFO can drive.
  initial assume (!rst_n);

  always @* begin
    if (rst_n) assert (take_rtl == take_mutant && valid_rtl == valid_mutant && word_rtl == word_mutant);
  end

endmodule
