// Cagayan chip top: pad ring, clocks, resets and the hit path between ports and output link.
module cagayan #(
  parameter int WINDOW_DEPTH = 5,
  parameter logic [3:0] METAL_REVISION = 4'h0  // set only by a metal-only change
) (
  input  wire        clk_core,
  input  wire        clk_link,
  input  wire [3:0]  port0_data,
  input  wire        port0_strobe,
  input  wire [3:0]  port1_data,
  input  wire        port1_strobe,
  input  wire [3:0]  port2_data,
  input  wire        port2_strobe,
  input  wire [3:0]  port3_data,
  input  wire        port3_strobe,
  input  wire [3:0]  port4_data,
  input  wire        port4_strobe,
  input  wire [3:0]  port5_data,
  input  wire        port5_strobe,
  input  wire [3:0]  port6_data,
  input  wire        port6_strobe,
  input  wire [3:0]  port7_data,
  input  wire        port7_strobe,
  output wire [15:0] out_data,
  output wire        out_valid,
  output wire        out_clk,
  input  wire        out_ready,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_core_n,
  input  wire        rst_link_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_en,
  output wire        bist_done,
  output wire        bist_fail
);

  // PAD NETS
  logic            core_clock;
  logic            clk_link_p2c;
  logic [7:0][3:0] port_data;
  logic [7:0]      port_strobe;
  logic [15:0]     out_data_drive;
  logic            out_valid_drive;
  logic            out_clk_drive;
  logic            out_ready_p2c;
  logic            spi_sclk_p2c;
  logic            spi_cs_n_p2c;
  logic            spi_mosi_p2c;
  logic            spi_miso_c2p;
  logic            rst_core_n_p2c;
  logic            rst_link_n_p2c;
  logic            test_mode_p2c;
  logic            scan_en_p2c;
  logic            bist_en_p2c;
  logic            bist_done_core;
  logic            bist_fail_core;

  // Supply pins of the pads are joined by the ring in the layout.
  // verilator lint_off PINMISSING

  // PADS: WEST
  sg13g2_IOPadIn u_pad_port0_data_0 (.pad(port0_data[0]), .p2c(port_data[0][0]));
  sg13g2_IOPadIn u_pad_port0_data_1 (.pad(port0_data[1]), .p2c(port_data[0][1]));
  sg13g2_IOPadIn u_pad_port0_data_2 (.pad(port0_data[2]), .p2c(port_data[0][2]));
  sg13g2_IOPadIn u_pad_port0_data_3 (.pad(port0_data[3]), .p2c(port_data[0][3]));
  sg13g2_IOPadIn u_pad_port0_strobe (.pad(port0_strobe), .p2c(port_strobe[0]));
  sg13g2_IOPadIn u_pad_port1_data_0 (.pad(port1_data[0]), .p2c(port_data[1][0]));
  sg13g2_IOPadIn u_pad_port1_data_1 (.pad(port1_data[1]), .p2c(port_data[1][1]));
  sg13g2_IOPadIn u_pad_port1_data_2 (.pad(port1_data[2]), .p2c(port_data[1][2]));
  sg13g2_IOPadIn u_pad_port1_data_3 (.pad(port1_data[3]), .p2c(port_data[1][3]));
  sg13g2_IOPadIn u_pad_port1_strobe (.pad(port1_strobe), .p2c(port_strobe[1]));
  sg13g2_IOPadIn u_pad_port2_data_0 (.pad(port2_data[0]), .p2c(port_data[2][0]));
  sg13g2_IOPadIn u_pad_port2_data_1 (.pad(port2_data[1]), .p2c(port_data[2][1]));
  sg13g2_IOPadIn u_pad_port2_data_2 (.pad(port2_data[2]), .p2c(port_data[2][2]));
  sg13g2_IOPadIn u_pad_port2_data_3 (.pad(port2_data[3]), .p2c(port_data[2][3]));
  sg13g2_IOPadIn u_pad_port2_strobe (.pad(port2_strobe), .p2c(port_strobe[2]));
  sg13g2_IOPadIn u_pad_port3_data_0 (.pad(port3_data[0]), .p2c(port_data[3][0]));
  sg13g2_IOPadIn u_pad_port3_data_1 (.pad(port3_data[1]), .p2c(port_data[3][1]));
  sg13g2_IOPadIn u_pad_port3_data_2 (.pad(port3_data[2]), .p2c(port_data[3][2]));
  sg13g2_IOPadIn u_pad_port3_data_3 (.pad(port3_data[3]), .p2c(port_data[3][3]));
  sg13g2_IOPadIn u_pad_port3_strobe (.pad(port3_strobe), .p2c(port_strobe[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // PADS: SOUTH
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clock));
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  sg13g2_IOPadIn u_pad_port4_data_0 (.pad(port4_data[0]), .p2c(port_data[4][0]));
  sg13g2_IOPadIn u_pad_port4_data_1 (.pad(port4_data[1]), .p2c(port_data[4][1]));
  sg13g2_IOPadIn u_pad_port4_data_2 (.pad(port4_data[2]), .p2c(port_data[4][2]));
  sg13g2_IOPadIn u_pad_port4_data_3 (.pad(port4_data[3]), .p2c(port_data[4][3]));
  sg13g2_IOPadIn u_pad_port4_strobe (.pad(port4_strobe), .p2c(port_strobe[4]));
  sg13g2_IOPadIn u_pad_port5_data_0 (.pad(port5_data[0]), .p2c(port_data[5][0]));
  sg13g2_IOPadIn u_pad_port5_data_1 (.pad(port5_data[1]), .p2c(port_data[5][1]));
  sg13g2_IOPadIn u_pad_port5_data_2 (.pad(port5_data[2]), .p2c(port_data[5][2]));
  sg13g2_IOPadIn u_pad_port5_data_3 (.pad(port5_data[3]), .p2c(port_data[5][3]));
  sg13g2_IOPadIn u_pad_port5_strobe (.pad(port5_strobe), .p2c(port_strobe[5]));
  sg13g2_IOPadIn u_pad_port6_data_0 (.pad(port6_data[0]), .p2c(port_data[6][0]));
  sg13g2_IOPadIn u_pad_port6_data_1 (.pad(port6_data[1]), .p2c(port_data[6][1]));
  sg13g2_IOPadIn u_pad_port6_data_2 (.pad(port6_data[2]), .p2c(port_data[6][2]));
  sg13g2_IOPadIn u_pad_port6_data_3 (.pad(port6_data[3]), .p2c(port_data[6][3]));
  sg13g2_IOPadIn u_pad_port6_strobe (.pad(port6_strobe), .p2c(port_strobe[6]));
  sg13g2_IOPadIn u_pad_port7_data_0 (.pad(port7_data[0]), .p2c(port_data[7][0]));
  sg13g2_IOPadIn u_pad_port7_data_1 (.pad(port7_data[1]), .p2c(port_data[7][1]));
  sg13g2_IOPadIn u_pad_port7_data_2 (.pad(port7_data[2]), .p2c(port_data[7][2]));
  sg13g2_IOPadIn u_pad_port7_data_3 (.pad(port7_data[3]), .p2c(port_data[7][3]));
  sg13g2_IOPadIn u_pad_port7_strobe (.pad(port7_strobe), .p2c(port_strobe[7]));

  // PADS: EAST
  sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_drive[0]));
  sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_drive[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_drive[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_drive[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_drive[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_drive[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_drive[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_drive[7]));
  sg13g2_IOPadOut30mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_drive[8]));
  sg13g2_IOPadOut30mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_drive[9]));
  sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_drive[10]));
  sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_drive[11]));
  sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_drive[12]));
  sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_drive[13]));
  sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_drive[14]));
  sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_drive[15]));
  sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_drive));
  sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_drive));
  sg13g2_IOPadIn u_pad_out_ready (.pad(out_ready), .p2c(out_ready_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  // PADS: NORTH
  sg13g2_IOPadIn u_pad_clk_link (.pad(clk_link), .p2c(clk_link_p2c));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_p2c));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c2p));
  sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n), .p2c(rst_core_n_p2c));
  sg13g2_IOPadIn u_pad_rst_link_n (.pad(rst_link_n), .p2c(rst_link_n_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(bist_en_p2c));
  sg13g2_IOPadOut30mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut30mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();

  // CORNERS
  (* keep *) sg13g2_Corner u_corner_sw ();
  (* keep *) sg13g2_Corner u_corner_se ();
  (* keep *) sg13g2_Corner u_corner_ne ();
  (* keep *) sg13g2_Corner u_corner_nw ();

  // verilator lint_on PINMISSING

  // TEST CLOCK MUXES
  logic link_clock;
  logic spi_clock;

  clock_mux u_link_clock_mux (
    .clk0   (clk_link_p2c),
    .clk1   (core_clock),
    .select (test_mode_p2c),
    .clk_out(link_clock)
  );

  clock_mux u_spi_clock_mux (
    .clk0   (spi_sclk_p2c),
    .clk1   (core_clock),
    .select (test_mode_p2c),
    .clk_out(spi_clock)
  );

  // RESETS
  logic bist_active;
  logic memory_hold;                  // the memories' enables held (BIST bundle)
  logic hit_path_hold;                // the hit path held on both sides
  logic hold_request;                 // core domain: the link side must hold its path
  logic hold_answer;                  // link domain: its path held, its pointers cleared
  logic core_rst_n;                   // registers, SPI and BIST
  logic core_path_rst_n;
  logic core_ptr_rst_n;
  logic link_path_rst_n;
  logic link_ptr_rst_n;
  logic link_core_rst_n;              // rst_core_n in the link domain

  reset_controller #(
    .POINTER_DELAY(12),
    .HOLD_LEAD    (1)
  ) u_core_reset (
    .clk            (core_clock),
    .test_mode      (test_mode_p2c),
    .scan_reset_n   (rst_core_n_p2c),
    .own_reset_n    (rst_core_n_p2c),
    .other_reset_n  (rst_link_n_p2c),
    .hold           (hit_path_hold),
    .handshake_in   (hold_answer),
    .handshake_out  (hold_request),
    .own_rst_n      (core_rst_n),
    .path_rst_n     (core_path_rst_n),
    .ptr_rst_n      (core_ptr_rst_n),
    .core_rst_n_sync()
  );

  reset_controller #(
    .POINTER_DELAY(4),
    .HOLD_LEAD    (0)
  ) u_link_reset (
    .clk            (link_clock),
    .test_mode      (test_mode_p2c),
    .scan_reset_n   (rst_core_n_p2c),
    .own_reset_n    (rst_link_n_p2c),
    .other_reset_n  (rst_core_n_p2c),
    .hold           (1'b0),
    .handshake_in   (hold_request),
    .handshake_out  (hold_answer),
    .own_rst_n      (),
    .path_rst_n     (link_path_rst_n),
    .ptr_rst_n      (link_ptr_rst_n),
    .core_rst_n_sync(link_core_rst_n)
  );

  // CONFIGURATION INTO THE LINK DOMAIN
  // Only rst_core_n changes the registers, so the link-side copies are reset
  // by it alone and keep their values through rst_link_n.
  logic [7:0]  group_enable;
  logic [13:0] lateness;
  logic [15:0] idle_timeout;
  logic [7:0]  group_enable_link;
  logic [15:0] idle_timeout_link;

  synchronizer #(
    .STAGES     (2),
    .WIDTH      (8),
    .RESET_VALUE(8'hFF)
  ) u_group_enable_sync (
    .clk  (link_clock),
    .rst_n(link_core_rst_n),
    .d    (group_enable),
    .q    (group_enable_link)
  );

  value_bridge #(
    .WIDTH(16)
  ) u_idle_timeout_bridge (
    .src_clk  (core_clock),
    .src_rst_n(core_rst_n),
    .src_value(idle_timeout),
    .src_held (),
    .dst_clk  (link_clock),
    .dst_rst_n(link_core_rst_n),
    .dst_value(idle_timeout_link)
  );

  // PORT RECEIVERS
  logic [7:0]   hit_valid;
  logic [255:0] hit_data;
  logic [7:0]   framing_event;

  for (genvar group = 0; group < 8; group++) begin : g_port
    port_receiver u_receiver (
      .clk          (link_clock),
      .rst_n        (link_path_rst_n),
      .enable       (group_enable_link[group]),
      .port_data    (port_data[group]),
      .port_strobe  (port_strobe[group]),
      .hit_valid    (hit_valid[group]),
      .hit_data     (hit_data[32*group +: 32]),
      .framing_event(framing_event[group])
    );
  end

  // REFERENCE R AND SPAN GUARD
  logic [7:0]   queue_full;
  logic [15:0]  floor_time;
  logic         floor_valid;
  logic [7:0]   consumed;
  logic [23:0]  taken_block;
  logic         round_answer;
  logic [15:0]  floor_time_link;
  logic         floor_valid_link;
  logic [7:0]   consumed_link;
  logic [23:0]  taken_block_link;
  logic         round_answer_link;
  logic         round_request_link;
  logic         round_request;
  logic [23:0]  write_block;
  logic         flush_request_link;
  logic         flush_request;
  logic         flush_acknowledge;
  logic         flush_acknowledge_link;
  logic [7:0]   queue_write;
  logic [255:0] queue_data;
  logic [7:0]   hit_event;
  logic [7:0]   drop_event;
  logic [15:0]  r_time_link;
  logic         r_valid_link;
  logic [15:0]  r_time;
  logic         r_valid;

  reference_tracker u_reference (
    .clk              (link_clock),
    .rst_n            (link_path_rst_n),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .queue_full       (queue_full),
    .floor_time       (floor_time_link),
    .floor_valid      (floor_valid_link),
    .consumed         (consumed_link),
    .taken_block      (taken_block_link),
    .round_answer     (round_answer_link),
    .write_block      (write_block),
    .flush_acknowledge(flush_acknowledge_link),
    .idle_timeout     (idle_timeout_link),
    .wr_valid         (queue_write),
    .wr_data          (queue_data),
    .hit_event        (hit_event),
    .drop_event       (drop_event),
    .r_time           (r_time_link),
    .r_valid          (r_valid_link),
    .flush_request    (flush_request_link),
    .round_request    (round_request_link)
  );

  // R and the round toggle pass one more flip-flop than the queue pointers, so
  // the core sees them no earlier than the hits they cover. Both bridges take
  // the pointer resets, as their toggles and held values cross like the queue
  // pointers. Between a side's path and pointer resets a bridge can still
  // deliver, but only into a path that is in reset.
  value_bridge #(
    .WIDTH     (19),
    .DST_STAGES(3)
  ) u_r_bridge (
    .src_clk  (link_clock),
    .src_rst_n(link_ptr_rst_n),
    .src_value({round_request_link, flush_request_link, r_valid_link, r_time_link}),
    .src_held (),
    .dst_clk  (core_clock),
    .dst_rst_n(core_ptr_rst_n),
    .dst_value({round_request, flush_request, r_valid, r_time})
  );

  value_bridge #(
    .WIDTH(51)
  ) u_floor_bridge (
    .src_clk  (core_clock),
    .src_rst_n(core_ptr_rst_n),
    .src_value({flush_acknowledge, round_answer, consumed, taken_block, floor_valid, floor_time}),
    .src_held (),
    .dst_clk  (link_clock),
    .dst_rst_n(link_ptr_rst_n),
    .dst_value({flush_acknowledge_link, round_answer_link, consumed_link, taken_block_link, floor_valid_link,
                floor_time_link})
  );

  // BIST BUNDLE
  logic         bist_hold;            // the controller's hold
  logic         bist_enable;
  logic         clock_select;         // the clock switch's select
  logic         clock_on_core;        // every memory's link-side pin on clk_core
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [31:0]  bist_din;
  logic [319:0] bist_dout;            // SRAM k at [32*k +: 32]

  // TEST CLOCK SWITCH
  // One control for the ten memories' link-side clock pins (clock_switch.sv).
  logic         link_run;
  logic         core_run;
  logic         clock_switch_busy;

  clock_switch_control u_clock_switch (
    .clk_core(core_clock),
    .clk_link(link_clock),
    .rst_n   (core_rst_n),
    .select  (clock_select),
    .link_run(link_run),
    .core_run(core_run),
    .busy    (clock_switch_busy)
  );

  assign clock_on_core = core_run;
  assign memory_hold   = bist_hold || clock_switch_busy;

  // The hit path leaves its BIST hold only once the memories are back on
  // clk_link, so that no hit is written to a stopped or held memory. The
  // reset controllers turn the hold into a handshake, so that the link side
  // has cleared its crossing registers before the core leaves reset, however
  // short the hold. bist_active and bist_hold rise and fall together.
  always_ff @(posedge core_clock) begin
    hit_path_hold <= memory_hold;
  end

  // The modes' constraints stop one side of the switch by case analysis:
  // the core side in functional mode and the link side in BIST mode. These
  // checks hold those cases to what the chip does, in every bench run.
  always_ff @(posedge core_clock) begin
    if (core_rst_n) begin
      assert (!(link_run && core_run)) else $error("clock switch runs both clocks");
      assert (!core_run || memory_hold) else $error("SRAMs on clk_core without the memory enables held");
      assert (!bist_enable || (!link_run && core_run)) else $error("SRAM BIST enables high while the SRAMs are not on clk_core alone");
    end
  end

  // QUEUES
  logic [7:0]   queue_empty;
  logic [7:0]   queue_read;
  logic [7:0]   queue_read_valid;
  logic [255:0] queue_read_data;
  logic [7:0]   queue_idle;
  logic [23:0]  queue_taken;

  for (genvar group = 0; group < 8; group++) begin : g_queue
    hit_queue u_queue (
      .clk_link         (link_clock),
      .link_rst_n       (link_path_rst_n),
      .link_ptr_rst_n   (link_ptr_rst_n),
      .wr_valid         (queue_write[group]),
      .wr_data          (queue_data[32*group +: 32]),
      .full             (queue_full[group]),
      .write_block      (write_block[3*group +: 3]),
      .clk_core         (core_clock),
      .core_rst_n       (core_path_rst_n),
      .core_ptr_rst_n   (core_ptr_rst_n),
      .rd_en            (queue_read[group]),
      .rd_valid         (queue_read_valid[group]),
      .rd_data          (queue_read_data[32*group +: 32]),
      .empty            (queue_empty[group]),
      .idle             (queue_idle[group]),
      .taken_block      (queue_taken[3*group +: 3]),
      .link_run         (link_run),
      .core_run         (core_run),
      .test_mode        (test_mode_p2c),
      .bist_hold        (memory_hold),
      .bist_enable      (bist_enable),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_din         (bist_din),
      .bist_dout        (bist_dout[32*group +: 32])
    );
  end

  // SORT CORE
  logic [1:0]  fifo_write;
  logic [23:0] fifo_record0;
  logic [23:0] fifo_record1;
  logic        fifo_room;
  logic [9:0]  fifo_level;
  logic [7:0]  forced_event;
  logic        late_event;
  logic        escape_event;
  logic [7:0]  latency_max;
  logic        latency_clear;

  sort_core #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_sort_core (
    .clk              (core_clock),
    .rst_n            (core_path_rst_n),
    .q_empty          (queue_empty),
    .q_rd_en          (queue_read),
    .q_rd_valid       (queue_read_valid),
    .q_rd_data        (queue_read_data),
    .lateness         (lateness),
    .r_time           (r_time),
    .r_valid          (r_valid),
    .flush_request    (flush_request),
    .fifo_wr_valid    (fifo_write),
    .fifo_wr_rec0     (fifo_record0),
    .fifo_wr_rec1     (fifo_record1),
    .fifo_room        (fifo_room),
    .q_idle           (queue_idle),
    .q_taken          (queue_taken),
    .round_request    (round_request),
    .floor_time       (floor_time),
    .floor_valid      (floor_valid),
    .consumed         (consumed),
    .taken_block      (taken_block),
    .round_answer     (round_answer),
    .flush_acknowledge(flush_acknowledge),
    .forced_event     (forced_event),
    .late_event       (late_event),
    .escape_event     (escape_event),
    .latency_max      (latency_max),
    .latency_clear    (latency_clear),
    .path_empty       ()
  );

  // OUTPUT FIFO
  logic [1:0]  records_available;
  logic [1:0]  records_take;
  logic [1:0]  records_valid;
  logic [23:0] record0;
  logic [23:0] record1;

  output_fifo u_output_fifo (
    .clk_core         (core_clock),
    .core_rst_n       (core_path_rst_n),
    .core_ptr_rst_n   (core_ptr_rst_n),
    .wr_valid         (fifo_write),
    .wr_rec0          (fifo_record0),
    .wr_rec1          (fifo_record1),
    .room             (fifo_room),
    .level            (fifo_level),
    .empty_core       (),
    .clk_link         (link_clock),
    .link_rst_n       (link_path_rst_n),
    .link_ptr_rst_n   (link_ptr_rst_n),
    .rd_available     (records_available),
    .rd_take          (records_take),
    .rd_valid         (records_valid),
    .rd_rec0          (record0),
    .rd_rec1          (record1),
    .link_run         (link_run),
    .core_run         (core_run),
    .test_mode        (test_mode_p2c),
    .bist_hold        (memory_hold),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_dout_0      (bist_dout[256 +: 32]),
    .bist_dout_1      (bist_dout[288 +: 32])
  );

  // PACKER AND OUTPUT LINK
  logic        word_valid;
  logic [31:0] word;
  logic [15:0] out_data_link;
  logic        out_valid_link;
  logic        out_clk_link;

  record_packer u_packer (
    .clk         (link_clock),
    .rst_n       (link_path_rst_n),
    .rd_available(records_available),
    .rd_take     (records_take),
    .rd_valid    (records_valid),
    .rd_rec0     (record0),
    .rd_rec1     (record1),
    .out_ready   (out_ready_p2c),
    .word_valid  (word_valid),
    .word        (word)
  );

  output_link u_output_link (
    .clk_link     (link_clock),
    .rst_n        (link_path_rst_n),
    .word_valid   (word_valid),
    .word         (word),
    .out_data_pad (out_data_link),
    .out_valid_pad(out_valid_link),
    .out_clk_pad  (out_clk_link)
  );

  // SCAN OUTPUTS
  // Chain N leaves on out_data[N]. The other ten outputs get the same cell
  // pair, so all 18 DDR outputs see identical paths to their pads.
  for (genvar index = 0; index < 16; index++) begin : g_out_data
    scan_port u_scan_port (
      .functional(out_data_link[index]),
      .test_mode (test_mode_p2c),
      .out       (out_data_drive[index])
    );
  end

  scan_port u_out_valid_scan_port (
    .functional(out_valid_link),
    .test_mode (test_mode_p2c),
    .out       (out_valid_drive)
  );

  scan_port u_out_clk_scan_port (
    .functional(out_clk_link),
    .test_mode (test_mode_p2c),
    .out       (out_clk_drive)
  );

  // LINK EVENTS INTO THE CORE
  // The source toggles follow only rst_core_n, so rst_link_n alone never
  // moves a toggle and never miscounts.
  logic [7:0] hit_event_core;
  logic [7:0] drop_event_core;
  logic [7:0] framing_event_core;

  event_bridge #(
    .COUNT(24)
  ) u_event_bridge (
    .src_clk  (link_clock),
    .src_rst_n(link_core_rst_n),
    .src_event({framing_event, drop_event, hit_event}),
    .dst_clk  (core_clock),
    .dst_rst_n(core_rst_n),
    .dst_event({framing_event_core, drop_event_core, hit_event_core})
  );

  // SPI AND REGISTERS
  logic        reg_read;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [9:0]  bist_result;

  spi_port u_spi_port (
    .spi_clk     (spi_clock),
    .spi_cs_n    (spi_cs_n_p2c),
    .spi_mosi    (spi_mosi_p2c),
    .spi_miso    (spi_miso_c2p),
    .test_mode   (test_mode_p2c),
    .scan_reset_n(rst_core_n_p2c),
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .reg_read    (reg_read),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  register_file #(
    .METAL_REVISION(METAL_REVISION)
  ) u_register_file (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en_p2c),
    .reg_read     (reg_read),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .hit_event    (hit_event_core),
    .drop_event   (drop_event_core),
    .framing_event(framing_event_core),
    .forced_event (forced_event),
    .late_event   (late_event),
    .escape_event (escape_event),
    .latency_max  (latency_max),
    .latency_clear(latency_clear),
    .fifo_level   (fifo_level),
    .bist_done    (bist_done_core),
    .bist_fail    (bist_fail_core),
    .bist_active  (bist_active),
    .bist_result  (bist_result),
    .path_in_reset(!core_path_rst_n),
    .group_enable (group_enable),
    .lateness     (lateness),
    .idle_timeout (idle_timeout)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en_p2c),
    .bist_en    (bist_en_p2c),
    .bist_active(bist_active),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core),
    .bist_result(bist_result),
    .bist_hold  (bist_hold),
    .clock_select (clock_select),
    .clock_on_core(clock_on_core),
    .bist_enable(bist_enable),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (bist_dout)
  );

endmodule
