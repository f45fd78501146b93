// Front-end port receiver that assembles a 32-bit hit from eight nibbles.
module port_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [3:0]  port_data,
  input  logic        port_strobe,
  output logic        hit_valid,
  output logic [31:0] hit_data,
  output logic        framing_event
);

  // PAD SAMPLING
  logic [3:0] data_sample;
  logic       strobe_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_sample   <= '0;
      strobe_sample <= 1'b0;
    end else begin
      data_sample   <= port_data;
      strobe_sample <= port_strobe;
    end
  end

  // ASSEMBLY
  logic        receiving;   // a hit has started and is not complete
  logic [2:0]  count;       // nibbles held in the shift register
  logic [27:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      count     <= '0;
      shift     <= '0;
    end else if (!enable) begin
      receiving <= 1'b0;
    end else if (strobe_sample) begin
      receiving <= 1'b1;
      count     <= 3'd1;
      shift     <= {shift[23:0], data_sample};
    end else if (receiving) begin
      receiving <= (count != 3'd7);
      count     <= count + 3'd1;
      shift     <= {shift[23:0], data_sample};
    end
  end

  // OUTPUTS
  assign hit_valid = enable & receiving & ~strobe_sample & (count == 3'd7);
  assign hit_data = {shift, data_sample};
  assign framing_event = enable & receiving & strobe_sample;

endmodule
