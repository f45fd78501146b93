// Register file: configuration, status and event counters behind the SPI port.
module register_file #(
  parameter logic [7:0] BASE_REVISION  = 8'h17,
  parameter logic [3:0] METAL_REVISION = 4'h0
) (
  input  logic        clk,            // clk_core
  input  logic        rst_n,          // core register reset
  input  logic        scan_en,

  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,      // held until the next reg_read

  input  logic [7:0]  hit_event,
  input  logic [7:0]  drop_event,
  input  logic [7:0]  framing_event,
  input  logic [7:0]  forced_event,
  input  logic        late_event,
  input  logic        escape_event,
  input  logic [7:0]  latency_max,
  output logic        latency_clear,
  input  logic [9:0]  fifo_level,

  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_active,
  input  logic [9:0]  bist_result,
  input  logic        path_in_reset,

  output logic [7:0]  group_enable,
  output logic [13:0] lateness,
  output logic [15:0] idle_timeout
);

  // ADDRESS MAP
  localparam logic [6:0] ADDR_CHIP_ID      = 7'h00;
  localparam logic [6:0] ADDR_GROUP_ENABLE = 7'h01;
  localparam logic [6:0] ADDR_LATENESS     = 7'h02;
  localparam logic [6:0] ADDR_IDLE_TIMEOUT = 7'h03;
  localparam logic [6:0] ADDR_STATUS       = 7'h04;
  localparam logic [6:0] ADDR_BIST_RESULT  = 7'h05;
  localparam logic [6:0] ADDR_LATENCY      = 7'h06;
  localparam logic [6:0] ADDR_FIFO_PEAK    = 7'h07;
  localparam logic [6:0] ADDR_LATE         = 7'h08;
  localparam logic [6:0] ADDR_ESCAPES      = 7'h09;
  localparam logic [6:0] ADDR_REVISION     = 7'h0A;

  localparam logic [15:0] CHIP_ID = 16'hCA61;

  // REVISION
  // The base field is set here with each new set of base layers. The metal
  // field comes from tie pairs, so that a metal-only change can count it up.
  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_metal_revision
    metal_option #(
      .VALUE(METAL_REVISION[bit_index])
    ) u_option (
      .value(metal_revision[bit_index])
    );
  end

  logic write_group_enable;
  logic write_lateness;
  logic write_idle_timeout;
  logic clear_latency;
  logic clear_fifo_peak;
  logic clear_late;
  logic clear_escapes;

  assign write_group_enable = reg_write && reg_addr == ADDR_GROUP_ENABLE;
  assign write_lateness     = reg_write && reg_addr == ADDR_LATENESS;
  assign write_idle_timeout = reg_write && reg_addr == ADDR_IDLE_TIMEOUT;
  assign clear_latency      = reg_write && reg_addr == ADDR_LATENCY;
  assign clear_fifo_peak    = reg_write && reg_addr == ADDR_FIFO_PEAK;
  assign clear_late         = reg_write && reg_addr == ADDR_LATE;
  assign clear_escapes      = reg_write && reg_addr == ADDR_ESCAPES;

  assign latency_clear = clear_latency;

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable <= 8'hFF;
      lateness     <= 14'h0040;
      idle_timeout <= 16'h0400;
    end else begin
      if (write_group_enable) begin
        group_enable <= reg_wdata[7:0];
      end
      if (write_lateness) begin
        lateness <= reg_wdata[13:0];
      end
      if (write_idle_timeout) begin
        idle_timeout <= reg_wdata;
      end
    end
  end

  // LATENCY AND FIFO PEAK
  // The sorter's own maximum is cleared by every hit-path reset, so LATENCY
  // keeps a copy that survives rst_link_n and BIST. A figure above the copy in
  // the clearing cycle is new and is kept; the sorter keeps a figure that
  // arrives with latency_clear itself, and the copy takes it a cycle later.
  logic [7:0] latency;
  logic [9:0] fifo_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency   <= '0;
      fifo_peak <= '0;
    end else begin
      if (latency_max > latency) begin
        latency <= latency_max;
      end else if (clear_latency) begin
        latency <= '0;
      end

      if (clear_fifo_peak || fifo_level > fifo_peak) begin
        fifo_peak <= fifo_level;
      end
    end
  end

  // CORE EVENT COUNTERS
  logic [15:0] late_count;
  logic [15:0] escape_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count   <= '0;
      escape_count <= '0;
    end else begin
      if (clear_late) begin
        late_count <= {15'd0, late_event};
      end else if (late_event && late_count != 16'hFFFF) begin
        late_count <= late_count + 16'd1;
      end

      if (clear_escapes) begin
        escape_count <= {15'd0, escape_event};
      end else if (escape_event && escape_count != 16'hFFFF) begin
        escape_count <= escape_count + 16'd1;
      end
    end
  end

  // GROUP COUNTERS
  // Each group's four counters share one clock gate that opens for the
  // group's events and for any register write. The gate is also open in
  // reset, so the counters see clock edges with the reset low and start
  // cleared even where the reset arrives without an edge.
  logic [3:0][7:0] group_event;
  logic [15:0]     group_count [4][8];

  assign group_event = {forced_event, framing_event, drop_event, hit_event};

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_clock;
    logic group_active;

    assign group_active = !rst_n
                          || reg_write
                          || hit_event[group]
                          || drop_event[group]
                          || framing_event[group]
                          || forced_event[group];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_active),
      .test_enable (scan_en),
      .clk_out     (group_clock)
    );

    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      localparam logic [6:0] ADDRESS = 7'(16 + 8 * kind + group);

      logic        clear;
      logic        event_in;
      logic [15:0] count;

      assign clear    = reg_write && reg_addr == ADDRESS;
      assign event_in = group_event[kind][group];

      always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= {15'd0, event_in};
        end else if (event_in && count != 16'hFFFF) begin
          count <= count + 16'd1;
        end
      end

      assign group_count[kind][group] = count;
    end
  end

  // READ
  // A read takes three core cycles, so that no stage carries the 7-bit
  // address to every bit of every counter:
  //   1. the address is decoded once into a registered one-hot select of the
  //      32 group counters, and the other registers are selected and taken;
  //   2. each bit of the counter value is an AND-OR over the 32 counters,
  //      driven by the one-hot select;
  //   3. one 2:1 select between the counters and the other registers.
  // The address is held from reg_read until the next access, and the SPI
  // side loads reg_rdata eight SPI periods after the address arrives.
  logic [31:0] counter_select;        // one-hot, counter 8 * kind + group at address 16 + that
  logic [15:0] counter_next;
  logic [15:0] counter_value;
  logic [15:0] other_value;
  logic        counter_read;
  logic [1:2]  read_stage;
  logic [15:0] other_next;

  always_comb begin
    case (reg_addr)
      ADDR_CHIP_ID:      other_next = CHIP_ID;
      ADDR_GROUP_ENABLE: other_next = {8'd0, group_enable};
      ADDR_LATENESS:     other_next = {2'd0, lateness};
      ADDR_IDLE_TIMEOUT: other_next = idle_timeout;
      ADDR_STATUS:       other_next = {12'd0, path_in_reset, bist_active, bist_fail, bist_done};
      ADDR_BIST_RESULT:  other_next = {6'd0, bist_result};
      ADDR_LATENCY:      other_next = {8'd0, latency};
      ADDR_FIFO_PEAK:    other_next = {6'd0, fifo_peak};
      ADDR_LATE:         other_next = late_count;
      ADDR_ESCAPES:      other_next = escape_count;
      ADDR_REVISION:     other_next = {BASE_REVISION, 4'd0, metal_revision};
      default:           other_next = '0;
    endcase
  end

  always_comb begin
    counter_next = '0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int group = 0; group < 8; group++) begin
        if (counter_select[8 * kind + group]) begin
          counter_next = counter_next | group_count[kind][group];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_select <= '0;
      counter_value  <= '0;
      other_value    <= '0;
      counter_read   <= 1'b0;
      read_stage     <= '0;
      reg_rdata      <= '0;
    end else begin
      read_stage <= {reg_read, read_stage[1]};
      if (reg_read) begin
        for (int index = 0; index < 32; index++) begin
          counter_select[index] <= reg_addr == 7'(16 + index);
        end
        other_value  <= other_next;
        counter_read <= reg_addr[6:4] == 3'b001 || reg_addr[6:4] == 3'b010;
      end
      if (read_stage[1]) begin
        counter_value <= counter_next;
      end
      if (read_stage[2]) begin
        reg_rdata <= counter_read ? counter_value : other_value;
      end
    end
  end

endmodule
