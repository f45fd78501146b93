// Hit queue of one group, a two-port SRAM between the link and core clocks.
module hit_queue (
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        link_ptr_rst_n,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        full,
  output logic [2:0]  write_block,  // block of the next entry written, with the wrap bit
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_ptr_rst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        empty,
  output logic        idle,         // core view: empty, no read in flight and nothing captured
  output logic [2:0]  taken_block,  // block of the oldest entry not yet in the window, with the wrap bit
  input  logic        link_run,
  input  logic        core_run,
  input  logic        test_mode,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  function automatic logic [8:0] to_gray(logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] to_binary(logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  read_pointer;
  logic [8:0]  read_gray;
  logic        read;
  logic [31:0] memory_data;

  // WRITE POINTER
  logic [8:0] write_next;

  assign write_next  = write_pointer + {8'd0, wr_valid};
  assign write_block = write_next[8:6];

  always_ff @(posedge clk_link or negedge link_ptr_rst_n) begin
    if (!link_ptr_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  // FULL
  // Full at 255 entries counted with this cycle's write, which leaves room for
  // the write that the tracker has already accepted.
  logic [8:0] read_gray_link;
  logic [8:0] read_pointer_link;
  logic [8:0] used_link;

  synchronizer #(
    .STAGES(2),
    .WIDTH (9)
  ) u_read_sync (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (read_gray),
    .q    (read_gray_link)
  );

  assign used_link = write_next - read_pointer_link;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_pointer_link <= '0;
      full              <= 1'b0;
    end else begin
      read_pointer_link <= to_binary(read_gray_link);
      full              <= used_link >= 9'd255;
    end
  end

  // READ POINTER
  logic [8:0] read_next;
  logic [8:0] write_gray_core;

  assign read = rd_en & ~empty;
  assign read_next = read_pointer + {8'd0, read};

  always_ff @(posedge clk_core or negedge core_ptr_rst_n) begin
    if (!core_ptr_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
    end
  end

  synchronizer #(
    .STAGES(2),
    .WIDTH (9)
  ) u_write_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_core)
  );

  // EMPTY AND CAPTURE
  // The memory's read port gives its data late in the cycle after the read,
  // so rd_data takes it on every edge, with no load enable in front of the
  // register. It is used only while rd_valid is high, the cycle after the
  // read, and the memory holds its output between reads.
  logic read_pending;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      empty        <= 1'b1;
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
      rd_data      <= '0;
    end else begin
      empty        <= to_gray(read_next) == write_gray_core;
      read_pending <= read;
      rd_valid     <= read_pending;
      rd_data      <= memory_data;
    end
  end

  // IDLE
  // With the queue empty and no read pending or captured, every hit that the
  // core saw written before this cycle has entered its window.
  assign idle = empty & ~read_pending & ~rd_valid;

  // TAKEN ENTRIES
  // Reads still pending or captured have not reached the window.
  logic [8:0] taken_pointer;

  assign taken_pointer = read_pointer - {8'd0, read_pending} - {8'd0, rd_valid};
  assign taken_block   = taken_pointer[8:6];

  // MEMORY
  sram_2p_256x32 #(
    .LINK_PORT("A")
  ) u_sram (
    .clk_a            (clk_link),
    .a_men            (wr_valid),
    .a_wen            (wr_valid),
    .a_ren            (1'b0),
    .a_addr           (write_pointer[7:0]),
    .a_din            (wr_data),
    .a_dout           (),
    .clk_b            (clk_core),
    .b_men            (read),
    .b_wen            (1'b0),
    .b_ren            (read),
    .b_addr           (read_pointer[7:0]),
    .b_din            ('0),
    .b_dout           (memory_data),
    .clk_core         (clk_core),
    .link_run         (link_run),
    .core_run         (core_run),
    .test_mode        (test_mode),
    .bist_hold        (bist_hold),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_dout        (bist_dout)
  );

endmodule
