// Counts the core edges on which a queue read meets the crossed reference R.
module reference_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        r_valid,
  input logic [15:0] r_time,
  input logic        read_any,
  input logic [15:0] read_time,
  input logic        reference_valid,
  input logic [15:0] reference_time
);

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    return $signed(first - second) < 0;
  endfunction

  longint edges = 0;
  longint reads = 0;
  longint reads_with_r = 0;         // r_valid high on the read edge
  longint reads_with_new_r = 0;     // R changed on the read edge
  longint take_differs = 0;         // take_read with link_older_than_read tied high differs
  longint value_differs = 0;        // and the reference would load an older value
  int     shown = 0;
  int     show_limit = 4;
  logic [16:0] r_before = '0;

  logic  mutant_takes_read;
  logic  takes_read;

  assign mutant_takes_read = read_any & ~flush & (~reference_valid | older(reference_time, read_time));
  assign takes_read        = mutant_takes_read & (~r_valid | older(r_time, read_time));

  always @(posedge clk) begin
    if (rst_n) begin
      edges++;
      if (read_any) reads++;
      if (read_any && r_valid) reads_with_r++;
      if (read_any && r_valid && {r_valid, r_time} != r_before) reads_with_new_r++;
      if (r_valid && mutant_takes_read && !takes_read) begin
        take_differs++;
        if (older(read_time, r_time)) begin
          value_differs++;
          if (shown < show_limit) begin
            shown++;
            $display("[%0t ps] reference probe: read %04h, R %04h (was %04h), held %04h%s",
                     $time, read_time, r_time, r_before[15:0], reference_time,
                     reference_valid ? "" : " invalid");
          end
        end
      end
    end
    r_before <= {r_valid, r_time};
  end

  initial void'($value$plusargs("probe_show=%d", show_limit));

  final begin
    $display("REFERENCE PROBE %m edges %0d reads %0d reads_with_r %0d reads_with_new_r %0d take_differs %0d value_differs %0d",
             edges, reads, reads_with_r, reads_with_new_r, take_differs, value_differs);
  end

endmodule

// A name missing from sort_core must stop the build instead of binding a new net.
`default_nettype none

bind sort_core reference_probe u_reference_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .flush           (flush),
  .r_valid         (r_valid),
  .r_time          (r_time),
  .read_any        (read_any),
  .read_time       (read_time),
  .reference_valid (reference_valid),
  .reference_time  (reference_time)
);

`default_nettype wire
