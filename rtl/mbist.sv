// Memory BIST: March C- with solid patterns over all ten SRAMs in parallel.
module mbist (
  input  logic         clk,           // clk_core
  input  logic         rst_n,         // core register reset
  input  logic         scan_en,
  input  logic         bist_en,       // pad input, asynchronous

  output logic         bist_active,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [9:0]   bist_result,   // bit k: SRAM k failed

  output logic         bist_hold,
  output logic         clock_select,  // the memories' clock switch: 1 for clk_core
  input  logic         clock_on_core, // the switch has put every memory on clk_core
  output logic         bist_enable,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [31:0]  bist_din,
  input  logic [319:0] bist_dout      // SRAM k at [32*k +: 32]
);

  localparam int SRAMS = 10;

  // REQUEST
  // The clock switch moves on the synchronized request, and the sequence
  // starts only once the switch has put every memory on clk_core. The
  // controller's own select keeps the switch there until its exit sequence
  // has lowered the memories' BIST enables.
  logic request_sync;
  logic request;
  logic bist_clock_select;

  synchronizer #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .HAS_RESET   (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_en),
    .q     (request_sync)
  );

  assign clock_select = request_sync || bist_clock_select;
  assign request      = request_sync && clock_on_core;

  // SEQUENCE
  // Every change of bist_enable has four cycles of low memory enables on each
  // side, which covers more than one cycle of both clocks.
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    FINISH,
    DONE,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       wait_over;

  // March position: element 0 is up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0 and 5 down r0. second_op marks the write of a two-op element.
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       two_ops;
  logic       down;
  logic       element_end;
  logic       march_end;

  assign wait_over   = wait_count == 2'd3;
  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign down        = element >= 3'd3;
  assign element_end = (two_ops ? second_op : 1'b1) && address == (down ? 8'h00 : 8'hFF);
  assign march_end   = element_end && element == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      bist_active <= 1'b0;
      bist_hold   <= 1'b0;
      bist_clock_select <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      wait_count <= wait_count + 2'd1;

      case (state)
        IDLE: begin
          wait_count <= '0;
          if (request) begin
            state       <= ENTER;
            bist_active <= 1'b1;
            bist_hold   <= 1'b1;
          end
        end

        // The clock switch already stands on clk_core here. The select
        // rises halfway through the quiet time and keeps it there until the
        // exit sequence has lowered the memories' BIST enables.
        ENTER: begin
          if (wait_count == 2'd1) begin
            bist_clock_select <= 1'b1;
          end
          if (wait_over) begin
            state       <= SETTLE;
            bist_enable <= 1'b1;
          end
        end

        SETTLE: begin
          if (wait_over) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          wait_count <= '0;
          if (march_end) begin
            state <= FINISH;
          end
        end

        // last read, its capture and its compare
        FINISH: begin
          if (wait_count == 2'd2) begin
            state <= DONE;
          end
        end

        DONE: begin
          wait_count <= '0;
        end

        DRAIN: begin
          if (wait_over) begin
            state       <= LEAVE;
            bist_enable <= 1'b0;
          end
        end

        LEAVE: begin
          if (wait_count == 2'd1) begin
            bist_clock_select <= 1'b0;
          end
          if (wait_over) begin
            state       <= IDLE;
            bist_active <= 1'b0;
            bist_hold   <= 1'b0;
          end
        end

      endcase

      // release, also an early one
      if (!request && state inside {ENTER, SETTLE, MARCH, FINISH, DONE}) begin
        state      <= DRAIN;
        wait_count <= '0;
      end

      // bist_hold rises before the controller's select and falls after it;
      // the hold at the memories also covers the clock switch's moves. The
      // BIST timing mode relies on this and holds bist_hold high.
      assert (!bist_clock_select || bist_hold) else $error("SRAM clock on clk_core without the memory enables held");
    end
  end

  // MARCH ADDRESS AND OPERATION
  // The address runs on across element ends: up elements wrap from 255 to 0,
  // down elements from 0 to 255, and the turn from element 2 to 3 stays at 255.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
    end else if (state == SETTLE) begin
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
      bist_men  <= wait_over && request;
      bist_wen  <= wait_over && request;
      bist_ren  <= 1'b0;
    end else if (state == MARCH && request && !march_end) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
        bist_wen  <= 1'b1;
        bist_ren  <= 1'b0;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          element  <= element + 3'd1;
          bist_wen <= 1'b0;
          bist_ren <= 1'b1;
        end else begin
          bist_wen <= element == 3'd0;
          bist_ren <= element != 3'd0;
        end
        if (!(element_end && element == 3'd2)) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  assign bist_addr = address;
  assign bist_din  = {32{element[0]}};

  // READ CAPTURE
  // The SRAM's clock to output is most of a core cycle, so read data goes
  // straight into capture registers and is compared one cycle later. The
  // capture clock runs only while the march does.
  logic         capture_clock;
  logic         capture_enable;
  logic [319:0] captured;
  logic         read_issued;          // a read was sampled at the last edge
  logic         check;                // captured holds read data
  logic         expected_read;
  logic         expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      read_issued    <= 1'b0;
      check          <= 1'b0;
      expected_read  <= 1'b0;
      expected       <= 1'b0;
    end else begin
      capture_enable <= state == MARCH || state == FINISH;
      read_issued    <= bist_men && bist_ren;
      check          <= read_issued;
      expected_read  <= !element[0];
      expected       <= expected_read;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .clk_out     (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= bist_dout;
    end
  end

  // COMPARE
  logic [SRAMS-1:0] mismatch;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      mismatch[sram] = check && captured[32*sram +: 32] != {32{expected}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_result <= '0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else if (!request || state == IDLE) begin
      bist_result <= '0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      bist_result <= bist_result | mismatch;
      if (state == FINISH && wait_count == 2'd2) begin
        bist_done <= 1'b1;
        bist_fail <= |bist_result;
      end
    end
  end

endmodule
