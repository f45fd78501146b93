// Output record FIFO in two SRAM banks between the core and link clocks.
module output_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_ptr_rst_n,
  input  logic [1:0]  wr_valid,        // bit 1 only with bit 0
  input  logic [23:0] wr_rec0,         // earlier record
  input  logic [23:0] wr_rec1,
  output logic        room,            // at least four free entries
  output logic [9:0]  level,
  output logic        empty_core,
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        link_ptr_rst_n,
  output logic [1:0]  rd_available,    // bit 0: one record can be taken, bit 1: two
  input  logic [1:0]  rd_take,         // bit 1 only with bit 0
  output logic [1:0]  rd_valid,        // records taken two cycles before
  output logic [23:0] rd_rec0,
  output logic [23:0] rd_rec1,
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
  output logic [31:0] bist_dout_0,
  output logic [31:0] bist_dout_1
);

  // Record k lives in bank k mod 2. Each bank has its own pointer pair, and a
  // pointer moves by at most one a cycle, so its Gray code crosses safely.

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

  logic [1:0][8:0]  write_pointer;
  logic [1:0][8:0]  write_gray;
  logic [1:0][8:0]  read_pointer;
  logic [1:0][8:0]  read_gray;
  logic [1:0]       write;
  logic [1:0][23:0] write_record;
  logic [1:0]       read;
  logic [1:0][31:0] memory_data;

  // WRITE SIDE
  logic write_bank;   // bank of the next record

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_bank == bank[0]) begin
        write[bank]        = wr_valid[0];
        write_record[bank] = wr_rec0;
      end else begin
        write[bank]        = wr_valid[1];
        write_record[bank] = wr_rec1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_ptr_rst_n) begin
    if (!core_ptr_rst_n) begin
      write_bank    <= 1'b0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_bank <= write_bank ^ (wr_valid == 2'b01);
      for (int bank = 0; bank < 2; bank++) begin
        write_pointer[bank] <= write_pointer[bank] + {8'd0, write[bank]};
        write_gray[bank]    <= to_gray(write_pointer[bank] + {8'd0, write[bank]});
      end
    end
  end

  // CORE VIEW OF THE FILL
  logic [1:0][8:0] read_gray_core;
  logic [1:0][8:0] read_pointer_core;
  logic [1:0][8:0] used;
  logic [1:0][8:0] used_held;
  logic [1:0]      bank_room;

  synchronizer #(
    .STAGES(2),
    .WIDTH (18)
  ) u_read_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  // Room is counted after this cycle's writes. Two free entries in each bank
  // cover the two cycles of writes that a registered room flag lets through.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      used[bank]      = write_pointer[bank] - read_pointer_core[bank];
      bank_room[bank] = used[bank] <= (write[bank] ? 9'd253 : 9'd254);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer_core <= '0;
      used_held         <= '0;
      room              <= 1'b0;
      level             <= '0;
      empty_core        <= 1'b1;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read_pointer_core[bank] <= to_binary(read_gray_core[bank]);
      end
      used_held  <= used;
      room       <= &bank_room;
      level      <= {1'b0, used_held[0]} + {1'b0, used_held[1]};
      empty_core <= used_held == '0;
    end
  end

  // READ SIDE
  logic            read_bank;   // bank of the next record
  logic            first_bank;  // bank of rd_rec0
  logic [1:0][8:0] write_gray_link;
  logic [1:0]      filled;
  logic [1:0]      take;

  synchronizer #(
    .STAGES(2),
    .WIDTH (18)
  ) u_write_sync (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (write_gray),
    .q    (write_gray_link)
  );

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      filled[bank] = read_gray[bank] != write_gray_link[bank];
    end
    rd_available[0] = filled[read_bank];
    rd_available[1] = filled[read_bank] & filled[~read_bank];
    take = rd_take & rd_available;
    for (int bank = 0; bank < 2; bank++) begin
      read[bank] = (read_bank == bank[0]) ? take[0] : take[1];
    end
  end

  always_ff @(posedge clk_link or negedge link_ptr_rst_n) begin
    if (!link_ptr_rst_n) begin
      read_bank    <= 1'b0;
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_bank <= read_bank ^ (take == 2'b01);
      for (int bank = 0; bank < 2; bank++) begin
        read_pointer[bank] <= read_pointer[bank] + {8'd0, read[bank]};
        read_gray[bank]    <= to_gray(read_pointer[bank] + {8'd0, read[bank]});
      end
    end
  end

  // Read data leaves the banks' capture registers two edges after the take.
  logic [1:0] read_issued;
  logic       read_issued_bank;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_issued      <= '0;
      read_issued_bank <= 1'b0;
      rd_valid         <= '0;
      first_bank       <= 1'b0;
    end else begin
      read_issued      <= take;
      read_issued_bank <= read_bank;
      rd_valid         <= read_issued;
      first_bank       <= read_issued_bank;
    end
  end

  assign rd_rec0 = memory_data[first_bank][23:0];
  assign rd_rec1 = memory_data[~first_bank][23:0];

  // MEMORIES
  sram_2p_256x32 #(
    .LINK_PORT("B")
  ) u_bank0 (
    .clk_a            (clk_core),
    .a_men            (write[0]),
    .a_wen            (write[0]),
    .a_ren            (1'b0),
    .a_addr           (write_pointer[0][7:0]),
    .a_din            ({8'd0, write_record[0]}),
    .a_dout           (),
    .clk_b            (clk_link),
    .b_men            (read[0]),
    .b_wen            (1'b0),
    .b_ren            (read[0]),
    .b_addr           (read_pointer[0][7:0]),
    .b_din            ('0),
    .b_dout           (memory_data[0]),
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
    .bist_dout        (bist_dout_0)
  );

  sram_2p_256x32 #(
    .LINK_PORT("B")
  ) u_bank1 (
    .clk_a            (clk_core),
    .a_men            (write[1]),
    .a_wen            (write[1]),
    .a_ren            (1'b0),
    .a_addr           (write_pointer[1][7:0]),
    .a_din            ({8'd0, write_record[1]}),
    .a_dout           (),
    .clk_b            (clk_link),
    .b_men            (read[1]),
    .b_wen            (1'b0),
    .b_ren            (read[1]),
    .b_addr           (read_pointer[1][7:0]),
    .b_din            ('0),
    .b_dout           (memory_data[1]),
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
    .bist_dout        (bist_dout_1)
  );

endmodule
