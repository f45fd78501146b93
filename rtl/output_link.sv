// DDR output stage: half-word registers, DDR multiplexers, delay lines and the forwarded clock.
module output_link #(
  parameter int DATA_DELAY_STAGES = 5,
  parameter int DATA_HALF_STAGES = 2,
  parameter int DATA_FINE_STAGES = 3,
  parameter int SELECT_PAIRS = 3,
  parameter int SELECT_SHORT_PAIRS = 1,
  parameter int CLOCK_SHORT_PAIRS = 2,
  parameter int HIGH_HOLD_STAGES = 1,
  parameter int LOW_HOLD_STAGES = 6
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
  // The clk_link input pad is slower on its falling edge, which shortens
  // the low phase. Each lane's select therefore rises late and falls early,
  // so that the high half appears later against the low half than the
  // clock edges alone would place it. Both halves also pass a short line
  // from their registers, so that a new value reaches the multiplexer only
  // after its select has turned away and the hold at the board is kept.
  logic [16:0] lane;

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_lane
    logic select;
    logic high_late;
    logic low_late;
    logic muxed;

    rise_delay #(
      .PAIRS      (SELECT_PAIRS),
      .SHORT_PAIRS(SELECT_SHORT_PAIRS)
    ) u_select (
      .clk(clk_link),
      .out(select)
    );

    delay_line #(
      .STAGES     (0),
      .GATE_STAGES(HIGH_HOLD_STAGES)
    ) u_high_delay (
      .in (high_half[bit_index]),
      .out(high_late)
    );

    delay_line #(
      .STAGES     (0),
      .GATE_STAGES(LOW_HOLD_STAGES)
    ) u_low_delay (
      .in (low_half[bit_index]),
      .out(low_late)
    );

    ddr_mux u_ddr (
      .clk      (select),
      .high_data(high_late),
      .low_data (low_late),
      .out      (muxed)
    );

    delay_line #(
      .STAGES     (DATA_DELAY_STAGES),
      .HALF_STAGES(DATA_HALF_STAGES),
      .FINE_STAGES(DATA_FINE_STAGES)
    ) u_delay (
      .in (muxed),
      .out(lane[bit_index])
    );
  end

  assign out_data_pad = lane[15:0];
  assign out_valid_pad = lane[16];

  // FORWARDED CLOCK
  // Two short pairs hold back the rising edge of out_clk, which moves the
  // capture of the low half later against its launch. They also delay the
  // falling edge a little, by a third as much at the fast corner as at the
  // slow one.
  rise_delay #(
    .SHORT_PAIRS(CLOCK_SHORT_PAIRS)
  ) u_clock_select (
    .clk(clk_link),
    .out(out_clk_pad)
  );

endmodule
