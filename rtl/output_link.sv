// DDR output stage: half-word registers, DDR multiplexers, delay lines and the forwarded clock.
module output_link #(
  parameter int DATA_DELAY_STAGES = 8
) (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic [15:0] out_data_pad,
  output logic        out_valid_pad,
  output logic        out_clk_pad
);

  // HALF-WORD REGISTERS
  // Each half changes only while the other one is shown: the high half is
  // loaded on the falling edge, half a cycle after the packer offers the word.
  logic [16:0] high_half;   // {valid, word[31:16]}
  logic [16:0] low_half;    // {valid, word[15:0]}

  always_ff @(negedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else begin
      high_half <= word_valid ? {1'b1, word[31:16]} : '0;
    end
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= word_valid ? {1'b1, word[15:0]} : '0;
    end
  end

  // DDR LANES
  logic [16:0] lane;

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_lane
    logic muxed;

    ddr_mux u_ddr (
      .clk      (clk_link),
      .high_data(high_half[bit_index]),
      .low_data (low_half[bit_index]),
      .out      (muxed)
    );

    delay_line #(
      .STAGES(DATA_DELAY_STAGES)
    ) u_delay (
      .in (muxed),
      .out(lane[bit_index])
    );
  end

  assign out_data_pad = lane[15:0];
  assign out_valid_pad = lane[16];

  // FORWARDED CLOCK
  ddr_mux u_clock_ddr (
    .clk      (clk_link),
    .high_data(1'b1),
    .low_data (1'b0),
    .out      (out_clk_pad)
  );

endmodule
