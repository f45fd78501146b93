// Latency monitor: measures queue-read to FIFO-write latency for hits entering an empty path.
module latency_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       queue_read,     // some window reads its queue
  input  logic       path_empty,
  input  logic       fifo_write,     // records are written this cycle
  input  logic       latency_clear,
  output logic [7:0] latency_max
);

  logic       running;
  logic [7:0] count;
  logic       done;

  assign done = running & fifo_write;

  // MEASUREMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= '0;
    end else if (!running) begin
      running <= queue_read & path_empty;
      count   <= 8'd1;
    end else begin
      running <= ~fifo_write;
      if (count != 8'hff) begin
        count <= count + 8'd1;
      end
    end
  end

  // LARGEST FIGURE
  // A clear in the cycle of a new figure keeps the new figure.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (latency_clear) begin
      latency_max <= done ? count : 8'd0;
    end else if (done && count > latency_max) begin
      latency_max <= count;
    end
  end

endmodule
