// SPI slave: shifts 32-bit mode 0 frames and hands register accesses to the core.
module spi_port (
  input  logic        spi_clk,        // spi_sclk after the test clock mux
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_reset_n,

  input  logic        clk,            // clk_core
  input  logic        rst_n,          // core register reset
  output logic        reg_read,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata       // held by the register file from the third cycle after reg_read
);

  // FRAME RESET
  // spi_cs_n is timed against spi_sclk, so this is a timed asynchronous clear
  // rather than a crossing. Scan mode takes every reset from rst_core_n.
  // The frame logic has no clock while spi_cs_n is high, so a level that was
  // there from power-up clears nothing in an event-driven simulation. The core
  // therefore lifts the clear for one cycle after its reset, and the clear
  // returns with an edge. With no SPI clock running this changes nothing.
  logic frame_rst_n;
  logic frame_restart;
  logic frame_restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_restart   <= 1'b0;
      frame_restarted <= 1'b0;
    end else begin
      frame_restart   <= !frame_restarted;
      frame_restarted <= 1'b1;
    end
  end

  logic frame_clear_n;

  assign frame_clear_n = !spi_cs_n || frame_restart;

  reset_mux u_frame_reset_mux (
    .reset0_n(frame_clear_n),
    .reset1_n(scan_reset_n),
    .select  (test_mode),
    .reset_n (frame_rst_n)
  );

  // BIT COUNTER AND PHASE FLAGS
  logic [4:0] bit_count;
  logic       address_phase;          // 8 bits in
  logic       frame_full;             // 32 bits in

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count     <= '0;
      address_phase <= 1'b0;
      frame_full    <= 1'b0;
    end else if (!frame_full) begin
      bit_count <= bit_count + 5'd1;
      if (bit_count == 5'd7) begin
        address_phase <= 1'b1;
      end
      if (bit_count == 5'd31) begin
        frame_full <= 1'b1;
      end
    end
  end

  // COMMAND AND WRITE DATA
  // These registers are loaded before they are used in every frame and have
  // no clock to be reset with, so they carry no reset.
  logic [15:0] shift;
  logic [7:0]  command;               // write bit and address

  always_ff @(posedge spi_clk) begin
    if (!frame_full) begin
      shift <= {shift[14:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk) begin
    if (bit_count == 5'd7) begin
      command <= {shift[6:0], spi_mosi};
    end
  end

  // READ DATA RETURN
  logic read_valid;                   // core domain
  logic read_valid_spi;

  synchronizer #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .HAS_RESET   (1)
  ) u_read_valid_sync (
    .clk   (spi_clk),
    .rst_n (frame_rst_n),
    .d     (read_valid),
    .q     (read_valid_spi)
  );

  // MISO
  // Bit 15 goes out after the 16th rising edge and each later bit after the
  // rising edge at which the master samples the one before, so every bit is
  // held for a whole SPI period. Launching on the falling edge left only the
  // 10 ns between the master's 40% windows for two pads. Zeros are loaded
  // unless the core acknowledged the read, and the register is cleared with
  // the frame, so spi_miso is known even before the first frame.
  logic [15:0] miso_shift;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == 5'd15 && !frame_full) begin
      miso_shift <= (read_valid_spi && !command[7]) ? reg_rdata : 16'h0000;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

  // CORE SIDE FLAG SYNCHRONIZERS
  // Both synchronizers and their edge history reset to 1, so a flag that is
  // already high when the core leaves reset is never taken as a new frame.
  logic address_phase_core;
  logic frame_full_core;
  logic address_phase_seen;
  logic frame_full_seen;
  logic address_rise;
  logic frame_rise;

  synchronizer #(
    .STAGES      (2),
    .WIDTH       (2),
    .RESET_VALUE (2'b11),
    .HAS_RESET   (1)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({frame_full, address_phase}),
    .q     ({frame_full_core, address_phase_core})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_phase_seen <= 1'b1;
      frame_full_seen    <= 1'b1;
    end else begin
      address_phase_seen <= address_phase_core;
      frame_full_seen    <= frame_full_core;
    end
  end

  assign address_rise = address_phase_core && !address_phase_seen;
  assign frame_rise   = frame_full_core && !frame_full_seen;

  // CORE SIDE ACCESS
  // The command and write data are stable in the SPI domain for many core
  // cycles before the synchronized flags rise, so they are taken directly.
  logic write_pending;                // address seen in this frame, write bit set

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr      <= '0;
      reg_read      <= 1'b0;
      reg_write     <= 1'b0;
      reg_wdata     <= '0;
      write_pending <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      reg_read  <= 1'b0;
      reg_write <= 1'b0;

      if (address_rise) begin
        reg_addr      <= command[6:0];
        reg_read      <= !command[7];
        write_pending <= command[7];
      end else if (!address_phase_core) begin
        write_pending <= 1'b0;
      end

      if (frame_rise && write_pending) begin
        reg_wdata <= shift;
        reg_write <= 1'b1;
      end

      if (!address_phase_core) begin
        read_valid <= 1'b0;
      end else if (reg_read) begin
        read_valid <= 1'b1;
      end
    end
  end

endmodule
