`timescale 1ns / 1ps
// Self-checking top-level testbench of the Cagayan hit concentrator.
module cagayan_tb;
  import cagayan_model::*;

  // RUN SETTINGS
  localparam real LINK_PERIOD = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam int  MODEL_LAG = 4;            // link cycles between a port edge and its bookkeeping

  string       test_name = "";
  int unsigned seed = 1;
  real         core_period = 7.299;
  int          max_errors = 4;
  int          metal_revision = 0;        // expected metal field of REVISION
  bit          verbose = 1'b0;
  real         watchdog_us = 40000.0;
  bench_random rng;
  chip_model   model;
  register_model regs;
  hit_scoreboard sb;
  record_decoder dec;

  // PINS
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic [3:0]  port_data [8] = '{default: 4'h0};
  logic [7:0]  port_strobe = 8'h00;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  logic        out_ready = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  cagayan dut (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .port0_data   (port_data[0]),
    .port0_strobe (port_strobe[0]),
    .port1_data   (port_data[1]),
    .port1_strobe (port_strobe[1]),
    .port2_data   (port_data[2]),
    .port2_strobe (port_strobe[2]),
    .port3_data   (port_data[3]),
    .port3_strobe (port_strobe[3]),
    .port4_data   (port_data[4]),
    .port4_strobe (port_strobe[4]),
    .port5_data   (port_data[5]),
    .port5_strobe (port_strobe[5]),
    .port6_data   (port_data[6]),
    .port6_strobe (port_strobe[6]),
    .port7_data   (port_data[7]),
    .port7_strobe (port_strobe[7]),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_clk      (out_clk),
    .out_ready    (out_ready),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_en      (bist_en),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // CLOCKS
  // Edges are placed on absolute times so that rounding to 1 ps does not drift the period.
  initial begin : core_clock
    real next_edge;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.299;
    next_edge = 1.3;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += core_period / 2.0;
    end
  end

  // A run may stop clk_link high: the falling edges then wait until it is let go.
  bit link_clock_held = 1'b0;

  always #(LINK_PERIOD / 2.0) if (!(link_clock_held && clk_link)) clk_link = ~clk_link;

  longint link_cycle = 0;
  longint core_cycle = 0;
  bit     ready_hist [256];
  longint last_ready_low = 0;

  always @(posedge clk_link) begin
    link_cycle++;
    ready_hist[link_cycle[7:0]] = out_ready;
    if (out_ready !== 1'b1) last_ready_low = link_cycle;
  end

  always @(posedge clk_core) core_cycle++;

  // BIST STATUS HOLD
  // The constraints give bist_done and bist_fail two core cycles to reach
  // their pads, which holds while each new value stays for two cycles or more.
  logic [1:0] bist_status_before;
  longint     bist_status_changed;
  bit         scan_check_on = 1'b0;

  always @(posedge clk_core) begin
    if ({bist_done, bist_fail} !== bist_status_before) begin
      if (core_cycle > 4 && !scan_check_on && core_cycle - bist_status_changed < 2) begin
        $error("bist_done or bist_fail changed again after one core cycle");
      end
      bist_status_changed = core_cycle;
    end
    bist_status_before = {bist_done, bist_fail};
  end

  function automatic bit ready_at(longint cycle);
    bit [7:0] slot;
    slot = cycle[7:0];
    return ready_hist[slot];
  endfunction

  task automatic link_wait(int cycles);
    repeat (cycles) @(negedge clk_link);
  endtask

  // ERRORS AND END OF RUN
  int error_count = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (%0t ps, link cycle %0d)", message, $time, link_cycle);
    if (error_count >= max_errors) finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  function automatic void model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    while (dec.errors.size() > 0) fail($sformatf("record stream: %s", dec.errors.pop_front()));
  endfunction

  // PORT DRIVER
  // The model reads the nibbles placed on each port MODEL_LAG cycles late, so that a
  // reset asserted just after an edge is already known when that edge is judged.
  typedef struct packed {
    longint    cycle;
    bit [7:0]  strobe;
    bit [31:0] nibbles;
  } port_edge_t;

  port_lanes  lanes;
  port_edge_t port_history [$];
  bit [15:0]  payload_count [8];
  bit [7:0]   flood = '0;                 // groups that strobe every cycle

  always @(negedge clk_link) begin : port_driver
    port_edge_t e;
    bit [4:0]   slot;
    e.cycle = link_cycle + 1;
    e.strobe = '0;
    e.nibbles = '0;
    for (int g = 0; g < 8; g++) begin
      slot = flood[g] ? {1'b1, 4'(rng.next())} : lanes.pop(g);
      if (scan_check_on) slot = '0;
      port_strobe[g] = slot[4];
      port_data[g] = slot[3:0];
      e.strobe[g] = slot[4];
      e.nibbles[4*g +: 4] = slot[3:0];
    end
    port_history.push_back(e);
    while (port_history.size() > 0 && port_history[0].cycle <= link_cycle + 1 - MODEL_LAG) begin
      e = port_history.pop_front();
      model.port_edge(e.cycle, e.strobe, e.nibbles);
    end
    model_errors();
  end

  function automatic void queue_hit(int g, bit [31:0] hit);
    lanes.hit(g, hit);
  endfunction

  function automatic void queue_partial(int g, bit [31:0] hit, int nibbles);
    lanes.partial(g, hit, nibbles);
  endfunction

  function automatic void queue_idle(int g, int cycles);
    lanes.idle(g, cycles);
  endfunction

  function automatic bit [15:0] next_payload(int g);
    payload_count[g]++;
    return payload_count[g] * 16'h9E37 + 16'(g * 16'h1111);
  endfunction

  function automatic bit ports_busy();
    return lanes.busy();
  endfunction

  task automatic wait_ports_idle();
    while (ports_busy()) @(negedge clk_link);
    link_wait(MODEL_LAG + 1);
  endtask

  // TRAFFIC
  // Group g strobes first at schedule slot traffic_offset[g], then every period cycles
  // plus up to jitter more. The tick count runs at rate ticks a link cycle from t0, and
  // each hit lags it by 0 to lag_max ticks.
  int traffic_offset [8];

  function automatic bit [15:0] queue_traffic(bit [7:0] groups, int hits, int period, real rate,
                                              int lag_max, bit [15:0] t0, int jitter);
    int slot;
    int queued;
    int last_slot;
    bit [15:0] t;
    last_slot = 0;
    for (int g = 0; g < 8; g++) begin
      if (!groups[g]) continue;
      slot = traffic_offset[g];
      queued = lanes.size(g);
      for (int k = 0; k < hits; k++) begin
        if (slot < queued) slot = queued;
        if (slot > queued) begin
          queue_idle(g, slot - queued);
          queued = slot;
        end
        t = t0 + 16'(longint'(slot * rate)) - 16'(rng.range(0, lag_max));
        queue_hit(g, {t, next_payload(g)});
        queued += 8;
        slot += period + rng.range(0, jitter);
      end
      if (slot > last_slot) last_slot = slot;
    end
    return t0 + 16'(longint'(last_slot * rate));
  endfunction

  function automatic void stagger_offsets(int spacing);
    for (int g = 0; g < 8; g++) traffic_offset[g] = g * spacing;
  endfunction

  // OUTPUT MONITOR
  bit       monitor_on = 1'b0;
  bit       busy_expected = 1'b0;
  longint   last_word_cycle = 0;
  longint   words_out = 0;
  longint   hits_out = 0;
  int       escaped_out = 0;
  out_hit_t out_log [$];
  longint   rate_from = 0;
  longint   rate_to = 0;
  longint   rate_hits = 0;
  longint   fill_gap_last = 0;
  bit       once_check_on = 1'b0;         // runs whose payloads never repeat
  longint   first_left [bit [34:0]];

  initial begin : output_monitor
    longint      cycle;
    logic        valid_high;
    logic        valid_low;
    logic [15:0] data_high;
    logic [15:0] data_low;
    logic        scan;
    forever begin
      @(posedge out_clk);
      #(LINK_PERIOD / 4.0);
      cycle = link_cycle;
      valid_high = out_valid;
      data_high = out_data;
      scan = test_mode;
      @(negedge out_clk);
      #(LINK_PERIOD / 4.0);
      valid_low = out_valid;
      data_low = out_data;
      scan = scan | test_mode;
      // In scan mode out_data carries the scan chains' outputs, not words.
      if (monitor_on && !scan) take_word(cycle, valid_high, valid_low, data_high, data_low);
    end
  end

  // The link side's own reset acts at the flip-flops, so the pins drop at once.
  initial begin : link_reset_monitor
    forever begin
      @(negedge rst_link_n);
      #(1.0);
      if (monitor_on && rst_link_n === 1'b0 && (out_valid !== 1'b0 || out_data !== 16'h0))
        fail($sformatf("out_valid %b, out_data %04h 1 ns after rst_link_n fell", out_valid, out_data));
    end
  end

  function automatic void take_word(longint cycle, logic valid_high, logic valid_low,
                                    logic [15:0] data_high, logic [15:0] data_low);
    bit grace;
    bit in_reset;
    int fills;
    out_hit_t h;
    in_reset = model.in_reset && cycle > model.reset_start + model.reset_grace;
    grace = cycle >= model.reset_start && cycle <= model.reset_start + model.reset_grace + 1;
    if ($isunknown({valid_high, valid_low})) begin
      fail($sformatf("out_valid unknown in cycle %0d", cycle));
      return;
    end
    if (valid_high !== valid_low) begin
      if (!grace) fail($sformatf("out_valid differs between the halves of cycle %0d", cycle));
      return;
    end
    if (!valid_high) begin
      if (data_high !== 16'h0 || data_low !== 16'h0)
        fail($sformatf("out_data %04h %04h while out_valid is low", data_high, data_low));
      if (busy_expected && ready_at(cycle - 1))
        fail($sformatf("no word in cycle %0d although out_ready was high and records wait", cycle));
      return;
    end
    if (in_reset) fail($sformatf("word in cycle %0d while the hit path is in reset", cycle));
    if (!ready_at(cycle - 1))
      fail($sformatf("word in cycle %0d although out_ready was low at the edge before", cycle));
    if ($isunknown({data_high, data_low})) begin
      fail($sformatf("out_data unknown in cycle %0d", cycle));
      return;
    end

    // a fill follows at least 16 cycles of an empty FIFO
    fills = dec.fill_count;
    dec.push_word({data_high, data_low}, cycle);
    if (dec.fill_count != fills) begin
      fill_gap_last = cycle - last_word_cycle;
      if (last_word_cycle > model.reset_end && last_ready_low < last_word_cycle - 2 &&
          fill_gap_last < FILL_IDLE - 2)
        fail($sformatf("fill in cycle %0d only %0d cycles after the previous word", cycle, fill_gap_last));
    end
    last_word_cycle = cycle;
    words_out++;

    while (dec.hits.size() > 0) begin
      h = dec.hits.pop_front();
      hits_out++;
      if (once_check_on && first_left.exists({h.group, h.timestamp, h.payload}))
        fail($sformatf("hit %04h %04h on group %0d left again, first in link cycle %0d", h.timestamp, h.payload,
                       h.group, first_left[{h.group, h.timestamp, h.payload}]));
      else if (once_check_on) first_left[{h.group, h.timestamp, h.payload}] = h.cycle;
      if (h.escaped) escaped_out++;
      if (h.cycle >= rate_from && h.cycle < rate_to) rate_hits++;
      out_log.push_back(h);
      if (verbose) note($sformatf("out group %0d t %04h payload %04h escape %0d subtype %0d", h.group,
                                  h.timestamp, h.payload, h.escaped, h.subtype));
      void'(model.check_hit(h));
    end
    model_errors();
  endfunction

  // SPI MASTER
  // One process drives every frame and checks its reply, and tasks hand it a request and wait.
  typedef enum int {SPI_READ, SPI_WRITE, SPI_CUT} spi_kind_t;

  bit        spi_request = 1'b0;
  spi_kind_t spi_kind = SPI_READ;
  bit [31:0] spi_command_word = '0;
  int        spi_bits = 32;
  int        spi_lo = 0;
  int        spi_hi = 65535;
  string     spi_when = "";
  bit [31:0] spi_reply = '0;
  longint    spi_rise_cycle = 0;
  longint    spi_bit24_cycle = 0;
  longint    spi_bit16_cycle = 0;
  int        spi_bit_now = 32;
  bit        core_in_reset = 1'b1;

  initial begin : spi_master
    string name;
    forever begin
      wait (spi_request);
      spi_reply = '0;
      if (spi_miso !== 1'b0) fail("spi_miso is not low between frames");
      spi_cs_n = 1'b0;
      spi_mosi = spi_command_word[31];
      #(SPI_HALF);
      for (int i = 0; i < spi_bits; i++) begin
        spi_reply[31 - i] = spi_miso;
        if ($isunknown(spi_miso)) fail($sformatf("spi_miso unknown in bit %0d", 31 - i));
        spi_sclk = 1'b1;
        spi_bit_now = 31 - i;
        if (i == 7) spi_bit24_cycle = link_cycle;
        if (i == 15) spi_bit16_cycle = link_cycle;
        #(SPI_HALF);
        spi_sclk = 1'b0;
        if (i < 31) spi_mosi = spi_command_word[30 - i];
        #(SPI_HALF);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      spi_bit_now = 32;
      spi_rise_cycle = link_cycle;

      // reply
      name = register_model::name(spi_command_word[30:24]);
      case (spi_kind)
        SPI_READ: begin
          if (spi_reply[31:16] != 16'h0)
            fail($sformatf("spi_miso high in bits 31:16 (%04h) of a read of %s", spi_reply[31:16], name));
          if (int'(spi_reply[15:0]) < spi_lo || int'(spi_reply[15:0]) > spi_hi) begin
            if (spi_lo == spi_hi)
              fail($sformatf("%s: %s reads %04h, expected %04h", spi_when, name, spi_reply[15:0], spi_lo));
            else
              fail($sformatf("%s: %s reads %0d, expected %0d to %0d", spi_when, name, spi_reply[15:0], spi_lo, spi_hi));
          end
        end
        SPI_WRITE: begin
          if (spi_reply != 32'h0) fail($sformatf("spi_miso high (%08h) in a write frame", spi_reply));
          if (!core_in_reset) model.write(spi_command_word[30:24], spi_command_word[15:0], spi_rise_cycle);
        end
        default: ;
      endcase
      #(250);
      spi_request = 1'b0;
    end
  end

  task automatic spi_do(spi_kind_t kind, bit [31:0] command, int bits, int lo, int hi, string when,
                        output bit [15:0] value);
    while (spi_request) #(SPI_HALF);
    spi_kind = kind;
    spi_command_word = command;
    spi_bits = bits;
    spi_lo = lo;
    spi_hi = hi;
    spi_when = when;
    spi_request = 1'b1;
    wait (!spi_request);
    value = spi_reply[15:0];
  endtask

  // The turnaround bits and a read's data bits carry noise that the chip must ignore.
  task automatic reg_read(input bit [6:0] addr, output bit [15:0] value);
    spi_do(SPI_READ, {1'b0, addr, 8'(rng.next()), 16'(rng.next())}, 32, 0, 65535, "", value);
  endtask

  task automatic expect_reg(bit [6:0] addr, int lo, int hi, string when);
    bit [15:0] value;
    spi_do(SPI_READ, {1'b0, addr, 8'(rng.next()), 16'(rng.next())}, 32, lo, hi, when, value);
  endtask

  task automatic reg_write(input bit [6:0] addr, input bit [15:0] value);
    bit [15:0] reply;
    spi_do(SPI_WRITE, {1'b1, addr, 8'(rng.next()), value}, 32, 0, 0, "", reply);
  endtask

  task automatic expect_counter(bit [6:0] addr, string when);
    int lo;
    int hi;
    regs.range(addr, lo, hi);
    expect_reg(addr, lo, hi, when);
  endtask

  task automatic check_counters(string when);
    bit [6:0] addr;
    for (int i = 0; i < 34; i++) begin
      addr = i < 32 ? 7'(ADDR_HITS + i) : (i == 32 ? ADDR_LATE : ADDR_ESCAPES);
      expect_counter(addr, when);
    end
  endtask

  task automatic check_config(string when);
    for (int a = 1; a <= 3; a++)
      expect_reg(7'(a), regs.config_value(7'(a)), regs.config_value(7'(a)), when);
  endtask

  // RESETS
  // Holds the given resets low for cycles link edges, asserted phase ns after a link edge.
  task automatic pulse_reset(bit core, bit link, int cycles, real phase);
    @(posedge clk_link);
    #(phase);
    model.reset_begin(link_cycle, 6);
    if (core) begin
      rst_core_n = 1'b0;
      core_in_reset = 1'b1;
    end
    if (link) rst_link_n = 1'b0;
    repeat (cycles) @(posedge clk_link);
    #(1.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    model.reset_finish(link_cycle, core, 4);
    if (core) core_release();
    if (verbose) note($sformatf("reset of core %0d link %0d from link cycle %0d to %0d", core, link,
                                model.reset_start, model.reset_end));
  endtask

  task automatic core_release();
    fork
      begin
        link_wait(2);
        core_in_reset = 1'b0;
      end
    join_none
  endtask

  // The resets fall before the first clock edge, so that flip-flops with an
  // asynchronous reset see an edge and no clock finds the hit path unknown.
  initial begin : power_on_reset
    #(0.5);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
  end

  task automatic power_up();
    out_ready = 1'b1;
    link_wait(12);
    #(3.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    model.reset_finish(link_cycle, 1'b1, 4);
    core_in_reset = 1'b0;
    monitor_on = 1'b1;
    link_wait(6);
  endtask

  // SCAN CHAIN ENDS
  // With test_mode high every DDR output is switched to its scan source: the end
  // of chain N on out_data[N], a low tie on the other ten. The chains are flushed
  // with zeros on portN_data[0] first, so that all 18 outputs must be low both in
  // the RTL, where a tie cell stands in for each chain end, and in a netlist with
  // the chains stitched. The core reset falls again before test_mode does.
  localparam int SCAN_FLUSH = 800;          // core cycles, above the longest chain

  task automatic check_scan_ends();
    scan_check_on = 1'b1;
    link_wait(4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    link_wait(2);
    rst_core_n = 1'b1;
    repeat (SCAN_FLUSH) @(posedge clk_core);
    repeat (4) begin
      @(negedge clk_core);
      if (out_data !== 16'h0 || out_valid !== 1'b0 || out_clk !== 1'b0)
        fail($sformatf("scan mode after a flush with zeros: out_data %04h, out_valid %b, out_clk %b",
                       out_data, out_valid, out_clk));
    end
    rst_core_n = 1'b0;
    link_wait(2);
    scan_en = 1'b0;
    test_mode = 1'b0;
    link_wait(2);
    scan_check_on = 1'b0;
  endtask

  // DRAIN AND FINAL CHECKS
  // Waits for every accepted hit and for the last partial word to be filled.
  task automatic drain(int max_cycles, string when);
    longint limit;
    wait_ports_idle();
    limit = link_cycle + max_cycles;
    while ((sb.required() > 0 || dec.partial() || link_cycle - last_word_cycle < 2 * FILL_IDLE + 8)
           && link_cycle < limit)
      @(negedge clk_link);
    if (sb.required() > 0)
      fail($sformatf("%s: %0d hits never came out, first %s", when, sb.required(), sb.first_missing()));
    if (dec.partial()) fail($sformatf("%s: the record stream ends inside a record", when));
    model.settle_drops();
  endtask

  task automatic set_config(bit [15:0] lateness, bit [15:0] idle_timeout);
    reg_write(ADDR_LATENESS, lateness);
    reg_write(ADDR_IDLE_TIMEOUT, idle_timeout);
  endtask

  function automatic void send_hit(int g, bit [15:0] t);
    queue_hit(g, {t, next_payload(g)});
  endfunction

  // Sends one hit and waits until it has been judged by the model.
  task automatic send_and_wait(int g, bit [15:0] t, int cycles);
    send_hit(g, t);
    wait_ports_idle();
    link_wait(cycles);
  endtask

  function automatic int output_index(int g, bit [15:0] t);
    foreach (out_log[i])
      if (out_log[i].group == 3'(g) && out_log[i].timestamp == t) return i;
    return -1;
  endfunction

  function automatic bit was_output(int g, bit [15:0] t);
    return output_index(g, t) >= 0;
  endfunction

  // Waits until the model has no hit waiting, or gives up after cycles.
  task automatic wait_output(int cycles);
    longint limit;
    limit = link_cycle + cycles;
    wait_ports_idle();
    while ((sb.total() > 0 || dec.partial()) && link_cycle < limit) @(negedge clk_link);
  endtask

  function automatic void expect_out(int g, bit [15:0] t, bit escaped, int subtype, string what);
    int i;
    i = output_index(g, t);
    if (i < 0) begin
      fail($sformatf("%s: hit %04h on group %0d did not come out", what, t, g));
      return;
    end
    if (out_log[i].escaped != escaped || (escaped && int'(out_log[i].subtype) != subtype))
      fail($sformatf("%s: hit %04h on group %0d came out with escape %0d subtype %0d, expected %0d %0d",
                     what, t, g, out_log[i].escaped, out_log[i].subtype, escaped, subtype));
  endfunction

  // Waits for the first word after words_before and returns its cycle, or -1.
  task automatic first_word_after(longint words_before, int cycles, output longint cycle);
    longint limit;
    limit = link_cycle + cycles;
    cycle = -1;
    while (words_out == words_before && link_cycle < limit) @(negedge clk_link);
    if (words_out > words_before) cycle = last_word_cycle;
  endtask

  // BACKGROUND TRAFFIC
  // Every group in groups at full rate, the tick count running at four ticks a cycle.
  bit background_on = 1'b0;

  task automatic background_traffic(bit [7:0] groups, bit [15:0] t_base, int lag_max);
    longint start;
    int     low;
    start = link_cycle;
    background_on = 1'b1;
    fork
      begin
        while (background_on) begin
          low = 1000;
          for (int g = 0; g < 8; g++)
            if (groups[g] && lanes.size(g) < low) low = lanes.size(g);
          if (low < 40)
            void'(queue_traffic(groups, 4, 8, 4.0, lag_max, t_base + 16'(4 * (link_cycle + 1 - start)), 0));
          @(negedge clk_link);
        end
      end
    join_none
  endtask

  // THROUGHPUT RUN
  task automatic test_throughput();
    longint rise;
    real    mhits;
    set_config(16'd16, 16'd64);
    @(negedge clk_link);
    out_ready = 1'b0;
    stagger_offsets(1);
    void'(queue_traffic(8'hFF, 470, 8, 1.0, 16, 16'hF000, 0));

    // fill the queues and the FIFO behind a low out_ready
    link_wait(1800);
    if (words_out != 0) fail("words came out while out_ready was low from the start");
    out_ready = 1'b1;
    rise = link_cycle + 1;
    rate_from = rise + 1;
    rate_to = rise + 1001;
    busy_expected = 1'b1;
    link_wait(1003);
    busy_expected = 1'b0;

    mhits = real'(rate_hits) / (1000.0 * LINK_PERIOD / 1000.0);
    $display("FIGURE mhits_per_s %0.2f", mhits);
    if (mhits < 50.0) fail($sformatf("throughput %0.2f Mhit/s is below 50", mhits));

    drain(4000, "throughput");
    expect_reg(ADDR_FIFO_PEAK, FIFO_RECORDS - 4, FIFO_RECORDS, "after filling the FIFO");
    reg_write(ADDR_FIFO_PEAK, 16'h0);
    expect_reg(ADDR_FIFO_PEAK, 0, 0, "FIFO_PEAK cleared while the FIFO is empty");
    check_counters("throughput");
  endtask

  // FULL RATE RUN
  task automatic test_fullrate();
    bit [15:0] t;
    set_config(16'd16, 16'd64);
    model.pin_latency_limit = 120;
    stagger_offsets(1);
    t = queue_traffic(8'hFF, 500, 8, 1.0, 16, 16'h7F00, 0);
    drain(2000, "staggered strobes");

    // every strobe in the same cycle
    stagger_offsets(0);
    t = queue_traffic(8'hFF, 200, 8, 1.0, 16, t + 16'd40, 0);
    drain(2000, "aligned strobes");

    expect_reg(ADDR_FIFO_PEAK, 1, 64, "full rate");
    check_counters("full rate");
  endtask

  // LINK EDGE PHASES
  // A link edge's phase is its distance from the last core edge, in core
  // periods, and a bin is an eighth of it. Near 6.667 ns, where three core
  // periods make a link period, the edges keep their place for thousands of
  // cycles, so a sweep waits for them to drift into the bins it still needs.
  localparam int PHASE_SEARCH = 16000;      // link cycles, more than one drift at 6.667 ns

  function automatic real edge_phase(longint edge_number);
    real at;
    at = LINK_PERIOD * real'(edge_number) - LINK_PERIOD / 2.0 - 1.3;
    return (at - core_period * $floor(at / core_period)) / core_period;
  endfunction

  function automatic int phase_bin(longint edge_number);
    int bin;
    bin = int'($floor(edge_phase(edge_number) * 8.0));
    return bin < 0 ? 0 : (bin > 7 ? 7 : bin);
  endfunction

  // The first edge from first_edge on in the least-visited bin that an edge
  // reaches within PHASE_SEARCH, the soonest of those bins. Counts the visit.
  function automatic longint next_bin_edge(longint first_edge, ref int visits [8], output int bin);
    bit [7:0] left;
    bit [7:0] wanted;
    int       fewest;
    left = 8'hFF;
    bin = -1;
    while (left != 0) begin
      fewest = -1;
      for (int b = 0; b < 8; b++)
        if (left[b] && (fewest < 0 || visits[b] < fewest)) fewest = visits[b];
      for (int b = 0; b < 8; b++) wanted[b] = left[b] && visits[b] == fewest;
      for (longint e = first_edge; e < first_edge + PHASE_SEARCH; e++) begin
        if (wanted[phase_bin(e)]) begin
          bin = phase_bin(e);
          visits[bin]++;
          return e;
        end
      end
      left &= ~wanted;
    end
    return -1;
  endfunction

  // Some periods put the link edges in fewer bins, for example two at 8.0 ns.
  function automatic void report_bins(int visits [8], string what);
    string missed;
    missed = "";
    for (int b = 0; b < 8; b++)
      if (visits[b] == 0) missed = {missed, $sformatf(" %0d", b)};
    if (missed != "")
      $display("%s: no link edge falls in phase bins%s at %0.3f ns", what, missed, core_period);
  endfunction

  // LATENCY RUN
  task automatic read_latency(string what, ref int worst);
    bit [15:0] value;
    reg_read(ADDR_LATENCY, value);
    $display("latency after %s: %0d core cycles", what, value);
    if (value < LATENCY_PLAN || value > LATENCY_LIMIT)
      fail($sformatf("LATENCY after %s is %0d, expected %0d to %0d", what, value, LATENCY_PLAN, LATENCY_LIMIT));
    if (int'(value) > worst) worst = value;
    reg_write(ADDR_LATENCY, 16'hFFFF);
    expect_reg(ADDR_LATENCY, 0, 0, $sformatf("LATENCY cleared after %s", what));
  endtask

  // The idle count starts in the cycle the last full word leaves, and the padded
  // word leaves one cycle after the count reaches 16, so the RTL gives 17.
  int fills_checked = 0;

  task automatic check_fill_gap(string what);
    if (dec.fill_count == fills_checked) begin
      fail($sformatf("%s: no fill word came after the partial word", what));
      return;
    end
    fills_checked = dec.fill_count;
    $display("fill word after %s: %0d link cycles after the previous word", what, fill_gap_last);
    if (fill_gap_last < FILL_IDLE - 2 || fill_gap_last > FILL_IDLE + 2)
      fail($sformatf("%s: fill word came %0d cycles after the previous word, expected %0d to %0d",
                     what, fill_gap_last, FILL_IDLE - 2, FILL_IDLE + 2));
  endtask

  // Four late hits strobe in one link cycle, so they are read on one core edge
  // and written on consecutive edges, and no merge node holds the first. The
  // held hit strobes on group 7 some link cycles later, so that it is read after
  // the first late hit has passed the root, two edges before its write, and no
  // later than the last late hit's write. It never enters an empty path, and
  // LATENCY must keep the late hits' own figure and not count the held hit's
  // wait for the flush. The spacing comes from that figure, since late hits
  // strobed apart would let a later one's read hold the first at a node, which
  // is allowed and lengthens its figure by as much as the pipeline's depth.
  task automatic behind_trial(bit [15:0] t, longint last_edge, int spacing, output bit [15:0] value);
    for (int g = 0; g < 4; g++) place_hit(g, last_edge, t - 16'd100 + 16'(g));
    if (spacing > 0) place_hit(7, last_edge + spacing, t + 16'd5);
    wait_ports_idle();
    link_wait(40);
    expect_out(0, t - 16'd100, 1'b1, 1, "first of four late hits");
    for (int g = 1; g < 4; g++)
      if (!was_output(g, t - 16'd100 + 16'(g))) fail($sformatf("late hit on group %0d did not come out", g));
    if (spacing > 0 && was_output(7, t + 16'd5)) fail("a hit inside LATENESS left without a flush");
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(200);
    reg_read(ADDR_LATENCY, value);
  endtask

  task automatic latency_behind_write();
    bit [15:0] t;
    bit [15:0] value;
    longint    now;
    longint    x;
    int        figure;
    int        spacing;
    int        bin;
    int        visits [8];

    // the late hits alone
    set_config(16'd0, 16'd0);
    send_and_wait(2, 16'd3000, 40);
    place_start(now);
    behind_trial(16'd3000, now + 8, 0, value);
    figure = value;
    $display("latency of four late hits in one link cycle: %0d core cycles", figure);
    if (figure < LATENCY_PLAN || figure > LATENCY_LIMIT)
      fail($sformatf("LATENCY of four late hits in one link cycle is %0d, expected %0d to %0d", figure,
                     LATENCY_PLAN, LATENCY_LIMIT));

    // held hit read from figure - 1 to figure + 3 edges after the late hits
    spacing = 1;
    while (int'($floor(real'(spacing) * LINK_PERIOD / core_period)) < figure - 1) spacing++;
    if (int'($floor(real'(spacing) * LINK_PERIOD / core_period)) > figure + 2) begin
      fail($sformatf("no strobe spacing reads a held hit between the late hits' root and last write at %0.3f ns",
                     core_period));
      return;
    end

    visits = '{default: 0};
    for (int rep = 0; rep < 8; rep++) begin
      t = 16'(rep * 1000 + 4000);
      set_config(16'd0, 16'd0);
      send_and_wait(2, t, 40);
      place_start(now);
      x = next_bin_edge(now + 8, visits, bin);
      behind_trial(t, x, spacing, value);
      $display("latency with a held hit %0d link cycles behind four late ones (phase bin %0d): %0d core cycles",
               spacing, bin, value);
      if (value != figure)
        fail($sformatf("LATENCY with a held hit %0d link cycles behind four late ones (phase bin %0d) is %0d, expected %0d",
                       spacing, bin, value, figure));
    end
    report_bins(visits, "a held hit behind four late ones");
  endtask

  // READ ON THE LAST WRITE
  // A read starts a LATENCY measurement only while the path is empty and no
  // record is being written, so a hit read on the edge of the last write is not
  // measured and one read an edge later is. The reads are placed from LATENCY
  // figures, not from the pipeline's depths. Hits whose last nibbles share a
  // link cycle are read on one core edge. In a zero-delay simulation a crossing
  // lags the last nibble by whole link half-cycles and whole core cycles, so a
  // read follows the first core edge after the link edge that ends the lag. The
  // bench keeps every lag of up to 16 link cycles that gives the distances it
  // measures, and places a read only where all of them give one distance. Near
  // 6.667 ns the distances cannot tell the lags apart, but the lags all agree
  // except in the few link cycles where a rising or falling link edge passes a
  // core edge, which the search steps over.
  localparam int LAG_HALF_CYCLES = 32;

  bit [15:0] place_reference;               // R, the newest hit so far
  int        lag_fits [$];                  // fitting lags, in link half-cycles

  function automatic real wrapped(real value);
    return value - $floor(value);
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real gap_fraction(int gap);
    return wrapped(real'(gap) * LINK_PERIOD / core_period);
  endfunction

  // Core edges between the reads of two hits whose last nibbles come in link
  // cycles x and x + gap, for a lag in link half-cycles, or -1 where either
  // crossing falls within 2 ps of a core edge and the simulator's order of
  // the two edges decides.
  function automatic int read_distance(longint x, int gap, int lag);
    real first;
    real last;
    real margin;
    margin = 0.002 / core_period;
    first = edge_phase(x) + real'(lag) * LINK_PERIOD / (2.0 * core_period);
    last = first + real'(gap) * LINK_PERIOD / core_period;
    if (absolute(first - $floor(first + 0.5)) < margin || absolute(last - $floor(last + 0.5)) < margin)
      return -1;
    return int'($floor(last) - $floor(first));
  endfunction

  // The distance of a placement, if every fitting lag gives it.
  function automatic bit known_distance(longint x, int gap, output int distance);
    int d;
    distance = -1;
    foreach (lag_fits[i]) begin
      d = read_distance(x, gap, lag_fits[i]);
      if (d < 0 || (distance >= 0 && d != distance)) begin
        distance = -1;
        return 1'b0;
      end
      distance = d;
    end
    return distance >= 0;
  endfunction

  // LATENESS 64 holds a hit newer than R. Returns just after a link edge, before
  // the port driver takes the next slots.
  task automatic place_start(output longint now);
    reg_write(ADDR_LATENESS, 16'd64);
    reg_write(ADDR_LATENCY, 16'h0000);
    out_log.delete();
    @(posedge clk_link);
    #(1.0);
    now = link_cycle;
  endtask

  function automatic void place_hit(int g, longint last_edge, bit [15:0] t);
    queue_idle(g, int'(last_edge - link_cycle) - 8);
    queue_hit(g, {t, next_payload(g)});
  endfunction

  // Late hits pass at once. The held hit waits until LATENESS drops to 0,
  // which leaves R valid, so the next case needs no reference hit.
  task automatic place_trial(bit [7:0] late_groups, longint late_edge, int held_group, longint held_edge,
                             string what, output bit [15:0] value);
    bit [15:0] held_time;
    held_time = place_reference + 16'd10;
    for (int g = 0; g < 8; g++)
      if (late_groups[g]) place_hit(g, late_edge, place_reference - 16'd100 + 16'(g));
    if (held_group >= 0) place_hit(held_group, held_edge, held_time);
    wait_ports_idle();
    link_wait(40);
    if (held_group >= 0 && was_output(held_group, held_time))
      fail($sformatf("%s: the held hit left inside LATENESS", what));
    reg_write(ADDR_LATENESS, 16'h0000);
    wait_output(200);
    for (int g = 0; g < 8; g++)
      if (late_groups[g] && !was_output(g, place_reference - 16'd100 + 16'(g)))
        fail($sformatf("%s: the late hit on group %0d did not come out", what, g));
    if (held_group >= 0) begin
      if (!was_output(held_group, held_time)) fail($sformatf("%s: the held hit did not come out", what));
      place_reference = held_time;
    end
    reg_read(ADDR_LATENCY, value);
    $display("latency with %s: %0d core cycles", what, value);
  endtask

  task automatic latency_at_last_write();
    longint    now;
    longint    x;
    longint    edges [8];
    bit [15:0] value;
    int        single;
    int        pair;
    int        gap;
    int        distance [8];
    bit        measured [8];
    int        visits [8];
    int        bin;
    real       best;
    bit        fits;
    string     lags;
    int        found_gap;
    int        found_groups;
    longint    found_x;
    int        groups;
    int        d;
    int        previous_groups [2];

    set_config(16'd0, 16'd0);
    place_reference = 16'h6000;
    send_and_wait(6, place_reference, 40);

    // latency of late hits
    place_start(now);
    place_trial(8'h80, now + 8, -1, 0, "one late hit on group 7", value);
    single = value;
    place_start(now);
    place_trial(8'h03, now + 8, -1, 0, "late hits on groups 0 and 1 in one link cycle", value);
    pair = value;
    if (single < LATENCY_PLAN || single > LATENCY_LIMIT || pair < LATENCY_PLAN || pair > LATENCY_LIMIT)
      fail($sformatf("LATENCY of late hits is %0d alone and %0d in a pair, expected %0d to %0d",
                     single, pair, LATENCY_PLAN, LATENCY_LIMIT));

    // read distance in eight phase bins
    // The measurement starts at the held hit's read and ends at the late hit's
    // write. The gap whose distance changes over half the phases tells most.
    gap = 2;
    best = 1.0;
    for (int g = 2; g <= 6; g++) begin
      if (absolute(gap_fraction(g) - 0.5) < best) begin
        best = absolute(gap_fraction(g) - 0.5);
        gap = g;
      end
    end
    // Near 6.667 ns a bin can be a whole drift away.
    measured = '{default: 1'b0};
    visits = '{default: 0};
    for (int trial = 0; trial < 8; trial++) begin
      place_start(now);
      x = next_bin_edge(now + 8, visits, bin);
      if (measured[bin]) break;
      measured[bin] = 1'b1;
      edges[bin] = x;
      place_trial(8'h80, x + gap, 0, x, $sformatf("a held hit and a late one %0d link cycles later (phase bin %0d)",
                                                 gap, bin), value);
      distance[bin] = int'(value) - single;
      if (distance[bin] < int'($floor(real'(gap) * LINK_PERIOD / core_period)) ||
          distance[bin] > int'($floor(real'(gap) * LINK_PERIOD / core_period)) + 1)
        fail($sformatf("reads %0d link cycles apart (phase bin %0d) are %0d core edges apart", gap, bin,
                       distance[bin]));
    end
    report_bins(visits, "read distances");

    // lags that fit every distance
    lag_fits.delete();
    lags = "";
    for (int lag = 0; lag < LAG_HALF_CYCLES; lag++) begin
      fits = 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (!measured[b]) continue;
        d = read_distance(edges[b], gap, lag);
        if (d >= 0 && d != distance[b]) fits = 1'b0;
      end
      if (fits) begin
        lag_fits.push_back(lag);
        lags = {lags, $sformatf(" %0.1f", real'(lag) / 2.0)};
      end
    end
    $display("crossing lags that fit the read distances, in link cycles:%s", lags);
    if (lag_fits.size() == 0) fail("no crossing lag fits the read distances of every phase bin");

    // a held hit read on the last write of the late hits, then one edge after it
    previous_groups = '{0, 0};
    for (int trial = 0; trial < 4; trial++) begin
      bit    on_write;
      string where;
      on_write = trial % 2 == 0;
      if (on_write) where = "on";
      else where = "one edge after";
      place_start(now);

      // a group count other than the last one of the same kind where one fits
      found_groups = 0;
      for (int pass = 0; pass < 2 && found_groups == 0; pass++) begin
        for (int lead = 0; lead < 256 && found_groups == 0; lead++) begin
          for (int g = 1; g <= 8; g++) begin
            if (!known_distance(now + 8 + lead, g, d)) continue;
            groups = d - pair + (on_write ? 1 : 0);
            if (groups < 2 || groups > 6 || (pass == 0 && groups == previous_groups[on_write])) continue;
            found_groups = groups;
            found_gap = g;
            found_x = now + 8 + lead;
            break;
          end
        end
      end
      if (found_groups == 0) begin
        fail($sformatf("no placement found for a held hit read %s the last write", where));
        continue;
      end
      previous_groups[on_write] = found_groups;
      place_trial(8'((1 << found_groups) - 1), found_x, 7, found_x + found_gap,
                  $sformatf("a held hit read %s the write of the last of %0d late hits", where, found_groups),
                  value);
      if (on_write && value != pair)
        fail($sformatf("LATENCY with a held hit read on the write of the last of %0d late hits is %0d, expected %0d",
                       found_groups, value, pair));
      if (!on_write && value < 128)
        fail($sformatf("LATENCY with a held hit read one edge after the last of %0d late hits is %0d, expected its wait, 128 or more",
                       found_groups, value));
    end
    drain(200, "held hits read at the last write");
    check_counters("held hits read at the last write");
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    set_config(16'd0, 16'd0);
    expect_reg(ADDR_LATENCY, 0, 0, "no hit yet");

    send_and_wait(0, 16'd1000, 80);
    expect_out(0, 16'd1000, 1'b1, 0, "first hit after reset");
    check_fill_gap("first hit after reset");
    read_latency("the first hit after reset", worst);

    send_and_wait(1, 16'd2000, 80);
    expect_out(1, 16'd2000, 1'b1, 2, "step of 1000");
    check_fill_gap("step of 1000");
    read_latency("a hit that moves R", worst);

    send_and_wait(2, 16'd1960, 80);
    expect_out(2, 16'd1960, 1'b1, 1, "late hit");
    check_fill_gap("late hit");
    read_latency("a late hit", worst);

    send_and_wait(3, 16'd2000, 80);
    expect_out(3, 16'd2000, 1'b1, 2, "step of 40");
    read_latency("an escaped hit", worst);

    for (int i = 0; i < 8; i++) send_and_wait((i + 4) % 8, 16'd2000, 60);
    read_latency("plain hits", worst);

    send_and_wait(4, 16'd1990, 80);
    send_and_wait(5, 16'd2000, 80);
    if (output_index(5, 16'd2000) >= 0 && out_log[out_log.size() - 1].escaped)
      fail("hit 2000 ten ticks after 1990 was escaped");
    read_latency("a plain step of 10", worst);

    // the newest hit on every group
    for (int g = 0; g < 8; g++) begin
      send_and_wait(g, 16'(2010 + 5 * g), 60);
      expect_out(g, 16'(2010 + 5 * g), 1'b0, 0, $sformatf("newest hit on group %0d", g));
      read_latency($sformatf("the newest hit on group %0d", g), worst);
    end

    $display("FIGURE latency_cycles %0d", worst);

    // a hit held in its window until an idle flush counts the whole wait
    set_config(16'd64, 16'd40);
    link_wait(100);
    send_and_wait(6, 16'd2500, 150);
    expect_out(6, 16'd2500, 1'b1, 0, "held hit after an idle flush");
    // The idle time, plus the flush's crossing and path, less the read's crossing
    expect_reg(ADDR_LATENCY, int'((40.0 * LINK_PERIOD - 100.0) / core_period),
               int'((40.0 * LINK_PERIOD + 300.0) / core_period), "hit held for IDLE_TIMEOUT 40");
    drain(200, "latency");
    expect_reg(ADDR_LATE, 2, 2, "latency");
    expect_reg(ADDR_ESCAPES, 6, 6, "latency");
    check_counters("latency");

    // a held hit read as a late one is written
    latency_behind_write();
    drain(200, "held hits behind late ones");
    check_counters("held hits behind late ones");
    latency_at_last_write();
  endtask

  // POWER VIRUS RUN
  // Each frame of eight link cycles carries one hit from every group, newest first and
  // in bit-reversed group order, so that the next frame releases all eight together and
  // every merge node alternates between its children. Hit k in time order carries
  // AAAA or 5555 by bits 2 and 0 of k, which flips the payload in three of four loads
  // at the root and the coder, in every other load at the middle nodes and in every
  // load at the leaf nodes. +virus_quiet keeps the groups in order and the payload
  // fixed, which the activity monitor must reject.
  task automatic test_virus();
    bit [15:0] base;
    bit [15:0] t;
    int        frames;
    int        g;
    bit        quiet;
    real       share;
    real       mhits;
    longint    start;
    string     activity_misses [$];
    frames = 300;
    base = 16'hF800;
    quiet = $test$plusargs("virus_quiet");
    set_config(16'd32, 16'd32);
    for (int s = 0; s < 8; s++) begin
      g = quiet ? s : {s[0], s[1], s[2]};
      if (s > 0) queue_idle(g, s);
    end
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < 8; s++) begin
        g = quiet ? s : {s[0], s[1], s[2]};
        t = base + 16'(60 * f + 3 * (7 - s));
        queue_hit(g, {t, (s[0] ^ s[2]) && !quiet ? 16'hAAAA : 16'h5555});
      end
    end
    start = link_cycle;
    rate_from = start + 200;
    rate_to = start + 2200;
    drain(2000, "virus");
    activity_monitor::report(out_log, rate_from, rate_to, activity_misses);
    foreach (activity_misses[i]) fail(activity_misses[i]);

    share = real'(escaped_out) / real'(hits_out);
    mhits = real'(rate_hits) / (2000.0 * LINK_PERIOD / 1000.0);
    $display("FIGURE escape_share %0.3f", share);
    $display("FIGURE virus_mhits_per_s %0.2f", mhits);
    if (hits_out != 8 * frames) fail($sformatf("virus sent %0d hits, %0d came out", 8 * frames, hits_out));
    if (share > 1.0 / 3.0) fail($sformatf("escape share %0.3f is above a third", share));
    if (mhits < 49.0) fail($sformatf("virus throughput %0.2f Mhit/s", mhits));
    for (int i = 0; i < 8; i++) expect_counter(ADDR_HITS + 7'(i), "virus");
    expect_counter(ADDR_ESCAPES, "virus");
    expect_counter(ADDR_LATE, "virus");
    expect_reg(ADDR_FIFO_PEAK, 1, 64, "virus");
    if (core_cycle >= 20000) fail($sformatf("virus run took %0d core cycles, limit 20000", core_cycle));
  endtask

  // SPARSE GROUP RUN
  task automatic test_sparse();
    bit [15:0] t0;
    longint    expected;
    t0 = 16'h2000;
    set_config(16'd16, 16'd64);
    model.pin_latency_limit = 120;
    stagger_offsets(1);
    void'(queue_traffic(8'hDF, 500, 8, 1.0, 16, t0, 0));
    traffic_offset[5] = 300;
    void'(queue_traffic(8'h20, 4, 900, 1.0, 16, t0, 200));
    rate_from = link_cycle + 400;
    rate_to = rate_from + 3000;
    drain(2000, "sparse");

    // seven groups at one hit per eight cycles keep their pace at the pins
    expected = 7 * 3000 / 8;
    if (rate_hits < expected - 60 || rate_hits > expected + 60)
      fail($sformatf("%0d hits in 3000 cycles beside a sparse group, expected about %0d", rate_hits, expected));
    expect_reg(ADDR_FIFO_PEAK, 1, 64, "sparse");
    check_counters("sparse");
  endtask

  // SILENCE AND GROUP ENABLE RUN
  task automatic test_silence();
    bit [15:0] t;
    longint    words_before;
    longint    word_cycle;
    longint    delay [3];
    int        idle_values [3];
    idle_values[0] = 32;
    idle_values[1] = 96;
    idle_values[2] = 933;                 // 0x03A5, bits 8 and 9 set
    set_config(16'd64, 16'd32);
    stagger_offsets(1);
    t = queue_traffic(8'hFF, 100, 8, 4.0, 16, 16'h0100, 0);
    drain(1000, "before the silence");
    link_wait(200);

    // timestamps return more than 2^15 ticks later
    t = t + 16'd40000;
    t = queue_traffic(8'hFF, 100, 8, 4.0, 16, t, 0);
    drain(1000, "after the silence");

    // a held hit leaves IDLE_TIMEOUT link cycles after it arrived
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_IDLE_TIMEOUT, 16'(idle_values[i]));
      link_wait(300);
      words_before = words_out;
      send_hit(2 + i, t + 16'(500 * (i + 1)));
      wait_ports_idle();
      first_word_after(words_before, idle_values[i] + 400, word_cycle);
      delay[i] = word_cycle - model.last_accept;
      $display("IDLE_TIMEOUT %0d: held hit reached the pins %0d link cycles after it was accepted",
               idle_values[i], delay[i]);
      if (word_cycle < 0) fail($sformatf("held hit never left with IDLE_TIMEOUT %0d", idle_values[i]));
      else if (delay[i] < idle_values[i])
        fail($sformatf("held hit left %0d cycles after it arrived, before IDLE_TIMEOUT %0d", delay[i], idle_values[i]));
      wait_output(200);
    end
    for (int i = 1; i < 3; i++)
      if (delay[i] - delay[0] < idle_values[i] - idle_values[0] - 4 ||
          delay[i] - delay[0] > idle_values[i] - idle_values[0] + 4)
        fail($sformatf("IDLE_TIMEOUT %0d holds a hit %0d cycles longer than %0d, expected %0d", idle_values[i],
                       delay[i] - delay[0], idle_values[0], idle_values[i] - idle_values[0]));

    // IDLE_TIMEOUT 0 never flushes
    reg_write(ADDR_IDLE_TIMEOUT, 16'd0);
    link_wait(200);
    words_before = words_out;
    send_hit(4, t + 16'd3000);
    wait_ports_idle();
    link_wait(1500);
    if (words_out != words_before) fail("a held hit left although IDLE_TIMEOUT is 0");
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(200);
    if (sb.total() != 0) fail("held hit did not leave after IDLE_TIMEOUT was set to 16");
    t = t + 16'd3100;

    // a hit held alone until a flush is coded against the hit before it
    set_config(16'd20, 16'd120);
    link_wait(300);
    for (int g = 0; g < 8; g++) begin
      t = t + 16'd1000;
      send_hit((g + 3) % 8, t);
      send_hit(g, t + 16'd20);
      wait_ports_idle();
      link_wait(300);
      expect_out((g + 3) % 8, t, 1'b1, 0, "first hit after a drained flush");
      expect_out(g, t + 16'd20, 1'b0, 0, $sformatf("hit held alone on group %0d until a flush", g));
    end

    // a disabled group ignores its port
    reg_write(ADDR_GROUP_ENABLE, 16'h00FE);
    link_wait(20);
    for (int k = 0; k < 20; k++) begin
      queue_partial(0, 32'hFFFF_0000, 3);
      queue_hit(0, {t + 16'd5000 + 16'(k), next_payload(0)});
      queue_idle(0, 5);
    end
    t = queue_traffic(8'hFE, 80, 8, 8.0, 60, t + 16'd100, 0);
    drain(1000, "group 0 disabled");
    expect_counter(ADDR_HITS, "group 0 disabled");
    expect_counter(ADDR_FRAMING, "group 0 disabled");

    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    link_wait(20);
    queue_partial(0, 32'h1234_5678, 5);
    t = queue_traffic(8'hFF, 40, 8, 8.0, 60, t + 16'd100, 0);
    drain(1000, "group 0 enabled again");
    check_counters("silence");
  endtask

  // BACKPRESSURE RUN
  task automatic test_backpressure();
    bit [15:0] t;
    bit [15:0] base;
    int        depth;
    int        first_index [8];
    int        seen;
    bit        kept [bit [15:0]];
    set_config(16'd16, 16'd64);

    // out_ready toggled under full-rate traffic
    stagger_offsets(1);
    t = queue_traffic(8'hFF, 300, 8, 1.0, 16, 16'h4000, 0);
    while (ports_busy()) begin
      out_ready = 1'b0;
      repeat (rng.range(1, 60)) begin
        @(negedge clk_link);
        busy_expected = sb.total() >= 300;
      end
      out_ready = 1'b1;
      repeat (rng.range(1, 40)) begin
        @(negedge clk_link);
        busy_expected = sb.total() >= 300;
      end
    end
    busy_expected = 1'b0;
    out_ready = 1'b1;
    drain(3000, "out_ready toggling");
    check_counters("out_ready toggling");

    // a full window releases its head by force
    set_config(16'd16383, 16'd0);
    model.forced_ok[0] = 1'b1;
    out_log.delete();
    base = 16'h3000;
    depth = 0;
    for (int k = 0; k < 16; k++) begin
      send_and_wait(0, base + 16'(2 * k), 60);
      if (out_log.size() > 0) break;
      depth++;
    end
    $display("window depth %0d: the first forced release came with hit %0d", depth, depth + 1);
    if (depth != WINDOW_DEPTH) fail($sformatf("window holds %0d hits, expected %0d", depth, WINDOW_DEPTH));
    if (out_log.size() != 1 || out_log[0].timestamp != base)
      fail("the forced release did not give exactly the oldest hit");
    regs.forced_exp[0] = 1;
    expect_counter(ADDR_FORCED, "first forced release");

    send_and_wait(0, base + 16'(2 * (depth + 1)), 60);
    if (out_log.size() != 2 || out_log[1].timestamp != base + 16'd2)
      fail("the second forced release did not give the next oldest hit");
    regs.forced_exp[0] = 2;

    // an older hit behind a full window leaves late
    send_and_wait(0, base - 16'd100, 60);
    if (out_log.size() != 3 || out_log[2].timestamp != base + 16'd4)
      fail("an old hit in the queue did not force out the window's head");
    regs.forced_exp[0] = 3;
    expect_counter(ADDR_FORCED, "forced release ahead of an older hit");
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(300);
    if (out_log.size() < 4 || out_log[3].timestamp != base - 16'd100)
      fail("the old hit was not the first to leave in the flush");
    expect_out(0, base - 16'd100, 1'b1, 1, "hit behind a forced release");
    model.forced_ok[0] = 1'b0;
    check_counters("forced releases");

    // full queues drop the rest
    set_config(16'd0, 16'd64);
    drain(500, "before the full queues");
    link_wait(100);
    model.drop_ok = 8'hFE;
    for (int g = 0; g < 8; g++) first_index[g] = payload_count[g];
    @(negedge clk_link);
    out_ready = 1'b0;
    out_log.delete();

    // group 0 fills the FIFO, the tree and its window, then the others fill their queues
    stagger_offsets(1);
    t = queue_traffic(8'h01, 640, 8, 1.0, 0, t + 16'd200, 0);
    wait_ports_idle();
    t = queue_traffic(8'hFE, 300, 8, 1.0, 0, t + 16'd10, 0);
    wait_ports_idle();
    link_wait(100);
    out_ready = 1'b1;
    busy_expected = 1'b1;
    link_wait(300);
    busy_expected = 1'b0;
    drain(4000, "full queues");
    model.drop_ok = 8'h00;

    // Each group keeps the first hits it was sent. Group 1 shares its first merge
    // node with group 0, so it holds exactly a queue and a window, and the others
    // may hold up to six more in the tree.
    for (int g = 1; g < 8; g++) begin
      kept.delete();
      foreach (out_log[i])
        if (out_log[i].group == 3'(g)) kept[out_log[i].payload] = 1'b1;
      seen = 0;
      for (int k = 1; k <= 300; k++) begin
        if (!kept.exists(16'(first_index[g] + k) * 16'h9E37 + 16'(g * 16'h1111))) continue;
        seen++;
        if (seen != k) fail($sformatf("group %0d kept hit %0d after dropping an earlier one", g, k));
      end
      $display("full queue on group %0d: %0d of 300 hits accepted", g, seen);
      if (seen < QUEUE_DEPTH - 1 + WINDOW_DEPTH || seen > QUEUE_DEPTH + WINDOW_DEPTH + (g == 1 ? 1 : 7))
        fail($sformatf("group %0d accepted %0d hits behind a stalled output, expected a queue and a window",
                       g, seen));
    end
    check_counters("full queues");
  endtask

  // LATENESS RUN
  task automatic test_lateness();
    bit [15:0] t;
    set_config(16'd0, 16'd0);

    // with LATENESS 0 anything older than R is late
    send_and_wait(0, 16'd5000, 60);
    send_and_wait(1, 16'd4990, 60);
    expect_out(1, 16'd4990, 1'b1, 1, "ten ticks behind R with LATENESS 0");
    send_and_wait(2, 16'd5000, 60);
    expect_out(2, 16'd5000, 1'b0, 0, "equal to R with LATENESS 0");
    stagger_offsets(1);
    t = queue_traffic(8'hFF, 100, 8, 1.0, 12, 16'd5100, 0);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    drain(1000, "LATENESS 0");
    link_wait(100);

    // LATENESS 16383 at its edge
    reg_write(ADDR_LATENESS, 16'd16383);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd0);
    send_and_wait(0, 16'd20000, 40);
    send_and_wait(1, 16'd3617, 60);
    if (!was_output(1, 16'd3617)) fail("hit exactly LATENESS 16383 behind R did not leave");
    if (was_output(0, 16'd20000)) fail("hit equal to R left with LATENESS 16383");
    send_and_wait(2, 16'd3618, 60);
    if (was_output(2, 16'd3618)) fail("hit 16382 behind R left with LATENESS 16383");
    send_and_wait(3, 16'd3616, 60);
    expect_out(3, 16'd3616, 1'b1, 1, "16384 behind R with LATENESS 16383");
    link_wait(200);
    if (was_output(2, 16'd3618) || was_output(0, 16'd20000)) fail("a held hit left without a flush");
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    drain(500, "LATENESS 16383");
    expect_out(2, 16'd3618, 1'b0, 0, "held hit two ticks after a late one");
    expect_out(0, 16'd20000, 1'b1, 2, "held hit far ahead");
    link_wait(100);

    // LATENESS 40 with hits up to 60 behind
    reg_write(ADDR_LATENESS, 16'd40);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd48);
    t = queue_traffic(8'hFF, 200, 8, 8.0, 60, 16'd30000, 0);
    drain(1000, "LATENESS 40");
    $display("late hits: %0d", dec.escape_count[1]);
    check_counters("lateness");

    reference_at_read();
  endtask

  // READ ON THE EDGE OF A NEW R
  // Behind a stalled output, H (group 0) waits in its queue behind a full
  // window, and the R that carries N (group 1, same link cycle, 10 ticks newer)
  // reaches the core about when the drain frees H's window. If H is read on the
  // edge on which that R arrives, the core reference must take R, which passes
  // X (group 4, LATENESS behind N, less behind H) in the next cycle. Z, queued
  // behind the full window of group 5, forces that window's newer head out just
  // after X. A reference that took H passes X a cycle late, so group 5's head
  // leaves first and X comes out late.
  //
  // Neither edge is visible at the pins, so the case places itself in three steps:
  //  1. With H' in place of H (as old as the held reference, so no reference
  //     takes it), the smallest delay of Z at which X still leaves first.
  //  2. With H* in place of H (new enough to pass X itself) and Z one link
  //     cycle earlier, X leaves first only when H* is read some edges before
  //     the new R. A binary search finds the shortest lead of out_ready over H
  //     and N at which it does. H's read meets the new R one or two link cycles
  //     below that lead, if at all.
  //  3. The output link does not take a whole number of records per link
  //     cycle, so the number of fill hits ahead of H moves its read by parts of
  //     a link cycle. Seven fills give H's read enough positions that one meets
  //     the new R, also at 6.667 ns, where three core cycles make one link cycle
  //     and every link edge keeps its place among the core edges.
  // At each fill, the runs with H at the two leads must give groups 4 and 5
  // the order and flags of the run with H'. Every trial starts on the same link
  // cycle of the pattern in which both clocks' edges repeat, so that the runs
  // compared meet the same edge order.
  localparam int RAR_FILL = 137;          // fill hits on groups 0 to 2
  localparam int RAR_EXTRA = 3;           // group 3 sends RAR_FILL - RAR_EXTRA to RAR_FILL + RAR_EXTRA
  localparam int RAR_HN_AT = 150;         // link cycles from the end of the fill to H's and N's last nibble
  localparam int RAR_LEAD_MAX = 140;
  localparam int RAR_SETUP = 600;         // link cycles from a trial's reset to its fill

  int     rar_pattern;
  int     rar_place;
  int     rar_trials;

  // The number of link cycles after which both clocks' rising edges repeat,
  // from the core period to 1 ps (the clocks are placed on whole picoseconds).
  function automatic int edge_pattern();
    longint core_ps;
    longint link_ps;
    longint a;
    longint b;
    longint t;
    core_ps = longint'($rtoi(core_period * 1000.0 + 0.5));
    link_ps = longint'($rtoi(LINK_PERIOD * 1000.0 + 0.5));
    a = core_ps;
    b = link_ps;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return int'(core_ps / a);
  endfunction

  // One trial: variant 0 is H', 1 is H, 2 is H*. x_first tells whether X left
  // ahead of group 5's oldest hit; sig lists groups 4 and 5 in output order.
  task automatic rar_trial(int extra, int lead, int zlag, int variant, output bit x_first, output string sig);
    bit [15:0] top;
    bit [15:0] h;
    int        ix;
    int        i5;
    longint    reset_cycle;
    rar_trials++;
    do @(posedge clk_link); while (link_cycle % rar_pattern != rar_place);
    reset_cycle = link_cycle;
    pulse_reset(1'b1, 1'b1, 10, 3.0);
    link_wait(4);
    set_config(16'd40, 16'd0);
    reg_write(ADDR_LATE, 16'h0000);
    out_log.delete();

    // fill the FIFO from groups 0 to 3; group 3's count varies, its last hit does not move.
    // The register writes end on the SPI clock's own grid, so the fill waits for
    // a fixed link cycle after the reset to keep every trial's edges in place.
    if (link_cycle >= reset_cycle + RAR_SETUP)
      fail($sformatf("read on the edge of a new R: setup took %0d link cycles, more than %0d", link_cycle - reset_cycle, RAR_SETUP));
    while (link_cycle < reset_cycle + RAR_SETUP) @(negedge clk_link);
    out_ready = 1'b0;
    for (int g = 0; g < 3; g++) begin
      queue_idle(g, g);
      for (int k = 0; k < RAR_FILL; k++) queue_hit(g, {16'h6000 + 16'(g + 8 * k), next_payload(g)});
    end
    queue_idle(3, 3 + 8 * (RAR_EXTRA - extra));
    for (int k = 0; k < extra; k++) queue_hit(3, {16'h5FF0 + 16'(k), next_payload(3)});
    for (int k = extra < 0 ? -extra : 0; k < RAR_FILL; k++) queue_hit(3, {16'h6000 + 16'(3 + 8 * k), next_payload(3)});
    top = 16'h6000 + 16'(3 + 8 * (RAR_FILL - 1)) + 16'd45;

    // held windows: X and four newer hits on group 4, five hits newer than X on group 5
    queue_idle(4, (RAR_FILL + RAR_EXTRA) * 8 - 40);
    queue_hit(4, {top - 16'd30, next_payload(4)});
    queue_hit(4, {top - 16'd20, next_payload(4)});
    queue_hit(4, {top - 16'd15, next_payload(4)});
    queue_hit(4, {top - 16'd10, next_payload(4)});
    queue_hit(4, {top, next_payload(4)});
    queue_idle(5, (RAR_FILL + RAR_EXTRA) * 8 - 40);
    queue_hit(5, {top - 16'd28, next_payload(5)});
    queue_hit(5, {top - 16'd25, next_payload(5)});
    queue_hit(5, {top - 16'd22, next_payload(5)});
    queue_hit(5, {top - 16'd18, next_payload(5)});
    queue_hit(5, {top - 16'd12, next_payload(5)});
    wait_ports_idle();
    link_wait(20);

    // H and N end RAR_HN_AT link cycles from here, Z zlag later, out_ready rises lead before them
    case (variant)
      0:       h = top;
      1:       h = top + 16'd1;
      default: h = top + 16'd10;
    endcase
    fork
      begin
        link_wait(RAR_HN_AT - lead);
        out_ready = 1'b1;
      end
    join_none
    queue_idle(0, RAR_HN_AT - 8);
    queue_hit(0, {h, next_payload(0)});
    queue_idle(1, RAR_HN_AT - 8);
    queue_hit(1, {top + 16'd11, next_payload(1)});
    queue_idle(5, RAR_HN_AT - 8 + zlag);
    queue_hit(5, {top + 16'd2, next_payload(5)});
    link_wait(RAR_HN_AT + 1);
    wait_output(1500);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(500);

    ix = output_index(4, top - 16'd30);
    i5 = output_index(5, top - 16'd28);
    if (ix < 0 || i5 < 0) fail($sformatf("read on the edge of a new R: X or group 5's oldest hit did not come out (fill %0d, lead %0d, Z %0d)",
                                         RAR_FILL + extra, lead, zlag));
    x_first = ix >= 0 && i5 >= 0 && ix < i5;
    sig = "";
    foreach (out_log[i])
      if (out_log[i].group >= 3'd4)
        sig = {sig, $sformatf(" %0d:%0d:%0d%0d", out_log[i].group, $signed(out_log[i].timestamp - top),
                              out_log[i].escaped, out_log[i].subtype)};
    if (verbose) note($sformatf("read on the edge of a new R: fill %0d, lead %0d, Z %0d, variant %0d, X first %0d:%s",
                                RAR_FILL + extra, lead, zlag, variant, x_first, sig));
  endtask

  // The shortest lead of out_ready at which H* passes X first with Z one link
  // cycle early, searched between lead_lo and lead_hi. Both outcomes must be
  // seen, or the search is not bracketed.
  task automatic rar_search(int extra, int zlag, int lead_lo, int lead_hi, output int found, output bit bracketed);
    bit    x_first;
    bit    seen_first;
    bit    seen_second;
    string sig;
    int    lead_mid;
    seen_first = 1'b0;
    seen_second = 1'b0;
    while (lead_hi - lead_lo > 1) begin
      lead_mid = (lead_lo + lead_hi) / 2;
      rar_trial(extra, lead_mid, zlag, 2, x_first, sig);
      if (x_first) begin
        lead_hi = lead_mid;
        seen_first = 1'b1;
      end else begin
        lead_lo = lead_mid;
        seen_second = 1'b1;
      end
    end
    found = lead_hi;
    bracketed = seen_first && seen_second;
  endtask

  task automatic reference_at_read();
    bit    x_first;
    bit    bracketed;
    string sig;
    string expected;
    int    z_lo;
    int    z_hi;
    int    z_mid;
    int    lead;
    int    first_lead;
    int    compared;
    int    leads [$];

    rar_pattern = edge_pattern();
    rar_place = int'((link_cycle + 10) % rar_pattern);
    rar_trials = 0;
    $display("read on the edge of a new R: trials start on link cycle %0d of the %0d in which the clock edges repeat",
             rar_place, rar_pattern);

    // 1. the smallest Z delay at which X leaves first, with H'
    z_lo = 0;
    z_hi = 16;
    rar_trial(0, 40, z_lo, 0, x_first, sig);
    if (x_first) begin
      fail("read on the edge of a new R: X left ahead of group 5 with Z at once, so no forced head comes first");
      return;
    end
    rar_trial(0, 40, z_hi, 0, x_first, expected);
    if (!x_first) begin
      fail($sformatf("read on the edge of a new R: group 5's forced head came first with Z %0d link cycles late", z_hi));
      return;
    end
    while (z_hi - z_lo > 1) begin
      z_mid = (z_lo + z_hi) / 2;
      rar_trial(0, 40, z_mid, 0, x_first, sig);
      if (x_first) begin
        z_hi = z_mid;
        expected = sig;
      end else begin
        z_lo = z_mid;
      end
    end
    $display("read on the edge of a new R: Z %0d link cycles behind H and N puts group 5's head just behind X", z_hi);

    // 2. and 3. for each fill, the shortest lead at which H* passes X first with
    // Z one cycle early, then H at the two leads below it. The first fill
    // searches every lead, the others near the first one's.
    compared = 0;
    for (int extra = -RAR_EXTRA; extra <= RAR_EXTRA; extra++) begin
      if (extra == -RAR_EXTRA) begin
        rar_search(extra, z_hi - 1, 0, RAR_LEAD_MAX + 1, lead, bracketed);
        first_lead = lead;
      end else begin
        rar_search(extra, z_hi - 1, first_lead - 7, first_lead + 7, lead, bracketed);
        if (!bracketed) rar_search(extra, z_hi - 1, 0, RAR_LEAD_MAX + 1, lead, bracketed);
      end
      if (!bracketed) begin
        fail($sformatf("read on the edge of a new R: fill %0d, no lead of out_ready from 1 to %0d turns H* from passing X first to not",
                       RAR_FILL + extra, RAR_LEAD_MAX));
        continue;
      end
      leads.push_back(lead);
      for (int below = 2; below >= 1; below--) begin
        rar_trial(extra, lead - below, z_hi, 1, x_first, sig);
        compared++;
        if (sig != expected) begin
          fail($sformatf("hit passed by the R that meets a read: fill %0d, lead %0d: groups 4 and 5 came out as%s, with H' as%s",
                         RAR_FILL + extra, lead - below, sig, expected));
        end
      end
    end
    $display("read on the edge of a new R: %0d placements compared in %0d trials, shortest leads %p", compared, rar_trials, leads);

    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    drain(500, "read on the edge of a new R");
    check_counters("read on the edge of a new R");
  endtask

  // REGISTERS RUN
  task automatic check_listed(string when);
    check_counters(when);
    check_config(when);
    expect_reg(ADDR_CHIP_ID, CHIP_ID_VALUE, CHIP_ID_VALUE, when);
    expect_reg(ADDR_STATUS, 0, 0, when);
    expect_reg(ADDR_BIST_RESULT, 0, 0, when);
    check_revision(when);
  endtask

  task automatic check_revision(string when);
    bit [15:0] value;
    bit [15:0] expected;
    expected = register_model::revision_value();
    reg_read(ADDR_REVISION, value);
    if (value[15:8] != expected[15:8])
      fail($sformatf("REVISION %s: base field %02h, expected %02h", when, value[15:8], expected[15:8]));
    if (value[7:4] != 4'h0)
      fail($sformatf("REVISION %s: bits 7 to 4 read %01h, expected 0", when, value[7:4]));
    if (value[3:0] != expected[3:0])
      fail($sformatf("REVISION %s: metal field %01h, expected %01h", when, value[3:0], expected[3:0]));
  endtask

  // Hits, framing errors, span-guard drops, late and escaped hits and forced releases,
  // a different number on every group.
  task automatic make_counter_events();
    bit [15:0] t;
    bit [15:0] newest;
    bit [15:0] step;
    longint    hits_before;
    set_config(16'd0, 16'd0);
    t = 16'h0800;
    newest = t;
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 3 + g; k++) begin
        if (k < (g % 4) + 1) queue_partial(g, 32'hA5A5_5A5A, 2 + k);
        send_hit(g, t);
        queue_idle(g, 2);
        newest = t;
        t += 16'(3 + 7 * (k % 2) + 40 * (k / 4));
      end
      wait_ports_idle();
      link_wait(20);
    end
    wait_output(200);

    // late hits
    send_and_wait(1, newest - 16'd20, 40);
    send_and_wait(5, newest - 16'd7, 40);
    send_and_wait(6, newest, 40);
    wait_output(200);

    // Span-guard drops, with every hit coded so that F settles 2^14 below the
    // step of 1,024 ticks that holds R. The waits of 300 cycles outlast the
    // model's FLOOR_MEMORY, so that it knows F exactly at each edge case.
    for (int g = 0; g < 8; g++)
      for (int k = 0; k < (g % 3) + 1; k++) begin
        send_hit(g, newest + 16'd20000 + 16'(k));
        queue_idle(g, 4);
      end
    wait_ports_idle();
    link_wait(300);

    // the guard keeps 2^14 either side of R's step, and F follows R once it has moved
    step = newest & 16'hFC00;
    send_and_wait(0, step + 16'd16384, 40);
    send_and_wait(1, step - 16'd16385, 40);
    send_and_wait(2, step + 16'd16383, 60);
    expect_out(2, step + 16'd16383, 1'b1, 2, "hit 16383 ticks after R's step");
    link_wait(300);
    send_and_wait(3, step - 16'd1024, 60);
    expect_out(3, step - 16'd1024, 1'b1, 1, "hit at the step 2^14 below the new R's");
    send_and_wait(4, step - 16'd1025, 40);

    // forced releases on groups 2 and 6
    reg_write(ADDR_LATENESS, 16'd16383);
    for (int i = 0; i < 2; i++) begin
      hits_before = hits_out;
      for (int k = 0; k < 14 + 2 * i; k++) send_and_wait(2 + 4 * i, newest + 16'(20 * i + k + 1), 30);
      link_wait(80);
      regs.forced_exp[2 + 4 * i] = int'(hits_out - hits_before);
      $display("group %0d: %0d forced releases", 2 + 4 * i, regs.forced_exp[2 + 4 * i]);
      reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
      wait_output(200);
      reg_write(ADDR_IDLE_TIMEOUT, 16'd0);
    end
    drain(400, "counter events");
    set_config(16'h0040, 16'h0400);
  endtask

  task automatic cut_frame(bit write, bit [6:0] addr, bit [15:0] data, int bits);
    bit [15:0] reply;
    spi_do(SPI_CUT, spi_command(write, addr, data), bits, 0, 0, "", reply);
  endtask

  task automatic test_registers();
    bit [15:0] value;
    longint    clear_cycle;
    longint    stop_cycle;

    // reset values at every address
    for (int a = 0; a < 128; a++)
      expect_reg(7'(a), register_model::reset_value(7'(a)), register_model::reset_value(7'(a)), "after reset");

    // writable bits
    reg_write(ADDR_GROUP_ENABLE, 16'hFF5A);
    expect_reg(ADDR_GROUP_ENABLE, 16'h005A, 16'h005A, "GROUP_ENABLE written with FF5A");
    reg_write(ADDR_LATENESS, 16'hFFFF);
    expect_reg(ADDR_LATENESS, 16'h3FFF, 16'h3FFF, "LATENESS written with FFFF");
    reg_write(ADDR_LATENESS, 16'hC001);
    expect_reg(ADDR_LATENESS, 16'h0001, 16'h0001, "LATENESS written with C001");
    reg_write(ADDR_IDLE_TIMEOUT, 16'hFFFF);
    expect_reg(ADDR_IDLE_TIMEOUT, 16'hFFFF, 16'hFFFF, "IDLE_TIMEOUT written with FFFF");
    reg_write(ADDR_IDLE_TIMEOUT, 16'h5AA5);
    expect_reg(ADDR_IDLE_TIMEOUT, 16'h5AA5, 16'h5AA5, "IDLE_TIMEOUT written with 5AA5");

    // unlisted and read-only addresses leave the configuration alone
    reg_write(ADDR_GROUP_ENABLE, 16'h00A5);
    reg_write(ADDR_LATENESS, 16'h2A5A);
    reg_write(ADDR_IDLE_TIMEOUT, 16'h1234);
    for (int a = 0; a < 128; a++)
      if (!is_listed(7'(a)) || a == 0 || a == 4 || a == 5 || a == 10) reg_write(7'(a), 16'hFFFF);
    check_config("after writes to unlisted and read-only addresses");
    expect_reg(ADDR_CHIP_ID, CHIP_ID_VALUE, CHIP_ID_VALUE, "CHIP_ID after a write");
    check_revision("after a write");
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    link_wait(20);

    // counters against the model
    make_counter_events();
    check_listed("counters");

    // writes to unlisted addresses and REVISION leave the counters alone, and unlisted addresses read zero
    for (int a = 0; a < 128; a++)
      if (!is_listed(7'(a)) || a == 10) reg_write(7'(a), 16'h0000);
    check_listed("after writes to unlisted addresses");
    for (int a = 11; a < 16; a++)
      expect_reg(7'(a), 0, 0, "unlisted address");
    for (int a = 10; a < 128; a += 7)
      if (!is_listed(7'(a))) expect_reg(7'(a), 0, 0, "unlisted address");

    // a write clears only its own counter
    for (int a = 8; a < 48; a++)
      if (is_counter(7'(a)) && a[0]) reg_write(7'(a), 16'h0000);
    check_listed("after clearing the odd counters");
    for (int a = 8; a < 48; a++)
      if (is_counter(7'(a)) && !a[0]) reg_write(7'(a), 16'h5555);
    check_listed("after clearing every counter");

    // frames cut short have no effect
    make_counter_events();
    for (int bits = 1; bits < 32; bits += 6) begin
      cut_frame(1'b1, ADDR_GROUP_ENABLE, 16'h0000, bits);
      cut_frame(1'b1, ADDR_HITS + 7'd3, 16'h0000, bits);
    end
    cut_frame(1'b1, ADDR_LATENESS, 16'h0000, 31);
    cut_frame(1'b0, ADDR_CHIP_ID, 16'h0000, 20);
    check_listed("after frames cut short");

    // saturation and a clear meeting a stream of events
    flood = 8'hFF;
    link_wait(65540);
    for (int g = 0; g < 8; g++) expect_counter(ADDR_FRAMING + 7'(g), "framing errors past 65535");
    reg_write(ADDR_FRAMING + 7'd3, 16'h0000);
    clear_cycle = spi_rise_cycle;

    // a read in the stream returns the count between bits 24 and 16
    link_wait(20);
    reg_read(ADDR_FRAMING + 7'd3, value);
    if (longint'(value) < spi_bit24_cycle - clear_cycle - 9 || longint'(value) > spi_bit16_cycle - clear_cycle + 5)
      fail($sformatf("FRAMING[3] read under a stream of errors gives %0d, expected %0d to %0d", value,
                     spi_bit24_cycle - clear_cycle - 9, spi_bit16_cycle - clear_cycle + 5));
    link_wait(20);

    // The last strobes start a random hit on every group, all completed in one
    // link cycle long after the idle flush. The newest of them loads F, and
    // HITS and DROPS follow from it.
    flood = 8'h00;
    stop_cycle = link_cycle;
    link_wait(20);
    reg_read(ADDR_FRAMING + 7'd3, value);
    if (longint'(value) < stop_cycle - clear_cycle - 4 || longint'(value) > stop_cycle - clear_cycle + 12)
      fail($sformatf("FRAMING[3] cleared under a stream of errors reads %0d, expected about %0d",
                     value, stop_cycle - clear_cycle));
    regs.framing_def[3] = value;
    regs.framing_unc[3] = 0;
    for (int g = 0; g < 8; g++) expect_counter(ADDR_FRAMING + 7'(g), "after the framing stream");
    check_listed("registers");
  endtask

  // MEMORY BIST RUN
  task automatic run_bist(bit check_status);
    longint    start;
    longint    limit;
    bit [15:0] value;
    @(posedge clk_link);
    #(real'(rng.range(1, 19)));
    model.reset_begin(link_cycle, 8);
    bist_en = 1'b1;
    start = core_cycle;
    if (check_status) begin
      link_wait(40);
      expect_reg(ADDR_STATUS, 16'h000C, 16'h000C, "while BIST runs");
      if (bist_done !== 1'b0) fail("bist_done high while BIST runs");
    end
    limit = start + 40000;
    while (bist_done !== 1'b1 && core_cycle < limit) @(posedge clk_core);
    $display("BIST took %0d core cycles", core_cycle - start);
    if (bist_done !== 1'b1) fail("bist_done did not rise");
    else if (core_cycle - start < BIST_CYCLES - 3 || core_cycle - start > BIST_CYCLES + 4)
      fail($sformatf("BIST took %0d core cycles, expected %0d to %0d", core_cycle - start, BIST_CYCLES - 3, BIST_CYCLES + 4));
    if (bist_fail !== 1'b0) fail("bist_fail high after BIST of good memories");
    reg_read(ADDR_STATUS, value);
    if ((value & 16'hFFFB) != 16'h0009) fail($sformatf("STATUS after BIST reads %04h", value));
    expect_reg(ADDR_BIST_RESULT, 0, 0, "after BIST");
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("bist_done or bist_fail changed while bist_en stayed high");

    @(posedge clk_link);
    #(real'(rng.range(1, 19)));
    bist_en = 1'b0;
    model.reset_finish(link_cycle, 1'b0, BIST_ACCEPT_TEST - 1);
    repeat (8) @(posedge clk_core);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail still high after bist_en fell");
    link_wait(20);
  endtask

  // A core reset in the march stops the test and clears bist_done. With bist_en
  // still high the test then starts over from the release. The release passes
  // the core's own reset synchronizer before bist_en is sampled, so the count
  // from it is the usual one plus up to two cycles.
  task automatic bist_core_reset();
    longint    released;
    longint    limit;
    bit [15:0] value;
    @(posedge clk_link);
    #(real'(rng.range(1, 19)));
    model.reset_begin(link_cycle, 8);
    bist_en = 1'b1;
    repeat (BIST_CYCLES / 3) @(posedge clk_core);
    #(real'(rng.range(1, 7)));
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    link_wait(10);
    if (bist_done !== 1'b0) fail("bist_done high while rst_core_n is low");
    #(real'(rng.range(1, 19)));
    rst_core_n = 1'b1;
    released = core_cycle;
    core_release();
    limit = released + 40000;
    while (bist_done !== 1'b1 && core_cycle < limit) @(posedge clk_core);
    $display("BIST after a core reset took %0d core cycles from the release", core_cycle - released);
    if (bist_done !== 1'b1) fail("bist_done did not rise after a core reset in BIST");
    else if (core_cycle - released < BIST_CYCLES - 3 || core_cycle - released > BIST_CYCLES + 6)
      fail($sformatf("BIST after a core reset took %0d core cycles from the release, expected %0d to %0d",
                     core_cycle - released, BIST_CYCLES - 3, BIST_CYCLES + 6));
    if (bist_fail !== 1'b0) fail("bist_fail high after BIST restarted by a core reset");
    reg_read(ADDR_STATUS, value);
    if ((value & 16'hFFFB) != 16'h0009) fail($sformatf("STATUS after BIST restarted by a core reset reads %04h", value));

    @(posedge clk_link);
    #(real'(rng.range(1, 19)));
    bist_en = 1'b0;
    model.reset_finish(link_cycle, 1'b1, BIST_ACCEPT_TEST - 1);
    repeat (8) @(posedge clk_core);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail still high after bist_en fell");
    link_wait(20);
  endtask

  task automatic test_bist();
    bit [15:0] t;
    set_config(16'h0023, 16'h0245);
    reg_write(ADDR_GROUP_ENABLE, 16'h00F7);
    link_wait(20);
    stagger_offsets(1);
    t = queue_traffic(8'hF7, 40, 8, 4.0, 16, 16'h0100, 0);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd32);
    drain(1000, "before BIST");

    // a whole BIST while idle
    run_bist(1'b1);
    expect_reg(ADDR_STATUS, 0, 0, "after BIST");
    check_config("after BIST");
    check_counters("after BIST");

    // a core reset in the march, then the reset values
    bist_core_reset();
    expect_reg(ADDR_STATUS, 0, 0, "after BIST restarted by a core reset");
    check_config("after BIST restarted by a core reset");
    check_counters("after BIST restarted by a core reset");
    reg_write(ADDR_IDLE_TIMEOUT, 16'd32);

    // BIST entered and left under traffic
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    reg_write(ADDR_LATENESS, 16'd16);
    link_wait(20);
    background_traffic(8'hFF, 16'h2000, 16);
    link_wait(400);
    run_bist(1'b0);
    link_wait(400);
    background_on = 1'b0;
    drain(2000, "after BIST under traffic");
    check_config("after BIST under traffic");
    check_counters("after BIST under traffic");
  endtask

  // BIST PULSE RUN
  // A bist_en pulse shorter than the clock switch's entry may restart the hit
  // path empty, and nothing sent before it may come out again. After each pulse
  // and each whole test one hit per group strobes at the edges from
  // accept_edge - 4 to accept_edge + 3 after the fall of bist_en. The model
  // requires the last four, and the earliest edge from which every probe
  // came out is reported for each kind.
  int accept_seen_min [2] = '{1000, 1000};  // 0 after a pulse, 1 after a whole test
  int accept_seen_max [2] = '{0, 0};

  // Starts one edge after the fall, with reset_end already given to the model.
  task automatic bist_probes(longint fall_cycle, int accept_edge, bit whole, string when);
    int        first_edge;
    int        edge_number [8];
    bit [15:0] t [8];
    int        earliest;
    int        came_out;
    longint    hits_before;
    first_edge = accept_edge - 4;
    if (fall_cycle + first_edge <= model.reset_end) first_edge = int'(model.reset_end - fall_cycle) + 1;
    if (fall_cycle + first_edge <= link_cycle) fail($sformatf("%s: first probe edge %0d already passed", when, first_edge));
    hits_before = hits_out;
    for (int g = 0; g < 8; g++) begin
      edge_number[g] = first_edge + g;
      t[g] = 16'h4000 + 16'(4 * (link_cycle + g));
      queue_idle(g, int'(fall_cycle + edge_number[g] - link_cycle - 1));
      queue_hit(g, {t[g], next_payload(g)});
    end
    drain(800, when);

    came_out = 0;
    earliest = edge_number[7] + 1;
    for (int g = 7; g >= 0; g--) begin
      if (!was_output(g, t[g])) break;
      earliest = edge_number[g];
    end
    for (int g = 0; g < 8; g++) if (was_output(g, t[g])) came_out++;
    if (hits_out - hits_before != came_out)
      fail($sformatf("%s: %0d hits came out that were sent before bist_en rose", when,
                     hits_out - hits_before - came_out));
    if (earliest <= edge_number[7]) begin
      if (earliest < accept_seen_min[whole]) accept_seen_min[whole] = earliest;
      if (earliest > accept_seen_max[whole]) accept_seen_max[whole] = earliest;
    end
    if (verbose) note($sformatf("%s: probes from edge %0d after the fall of bist_en came out", when, earliest));
  endtask

  // A pulse of width ns, or a whole test if width is 0, raised phase ns after a
  // link edge and, for a whole test, lowered fall_phase ns after one.
  task automatic bist_pulse(real width, real phase, real fall_phase, bit probes);
    longint rise_cycle;
    longint fall_cycle;
    longint reset_end;
    longint start;
    int     accept_edge;
    string  when;
    accept_edge = width > 0.0 ? BIST_ACCEPT_PULSE : BIST_ACCEPT_TEST;
    when = width > 0.0 ? $sformatf("bist_en pulse of %0.1f ns", width) : "whole BIST";
    @(posedge clk_link);
    #(phase);
    rise_cycle = link_cycle;
    model.reset_begin(link_cycle, 8);
    bist_en = 1'b1;
    if (width > 0.0) begin
      #(width);
    end else begin
      start = core_cycle;
      while (bist_done !== 1'b1 && core_cycle < start + 40000) @(posedge clk_core);
      if (bist_done !== 1'b1) fail("bist_done did not rise");
      else if (core_cycle - start < BIST_CYCLES - 3 || core_cycle - start > BIST_CYCLES + 4)
        fail($sformatf("BIST took %0d core cycles, expected %0d to %0d", core_cycle - start, BIST_CYCLES - 3,
                       BIST_CYCLES + 4));
      if (verbose) note($sformatf("BIST took %0d core cycles", core_cycle - start));
      @(posedge clk_link);
      #(fall_phase);
    end
    bist_en = 1'b0;
    fall_cycle = link_cycle;

    // The model drops what was in flight only once the hit path has surely
    // taken the hold, eight link edges after the rise.
    reset_end = fall_cycle > rise_cycle + 8 ? fall_cycle : rise_cycle + 8;
    do begin
      @(posedge clk_link);
      #(1.0);
    end while (link_cycle < reset_end);
    model.reset_finish(reset_end, 1'b0, int'(fall_cycle + accept_edge - 1 - reset_end));
    if (probes) bist_probes(fall_cycle, accept_edge, width == 0.0, when);
  endtask

  task automatic test_bist_pulse();
    real widths [12] = '{2.0, 11.3, 3.5, 5.0, 7.1, 8.6, 13.9, 17.2, 21.5, 24.8, 30.0, 2.7};
    once_check_on = 1'b1;
    set_config(16'd0, 16'd100);
    link_wait(20);
    stagger_offsets(1);
    void'(queue_traffic(8'hFF, 18, 8, 4.0, 16, 16'h0100, 2));
    drain(2000, "before the pulses");
    link_wait(200);

    // quiet pulses over the phase of both clocks
    foreach (widths[i]) begin
      bist_pulse(widths[i], 0.7 + 1.53 * i, 0.0, 1'b1);
      link_wait(150);
    end

    // whole tests, lowered at two phases
    bist_pulse(0.0, 4.1, 2.3, 1'b1);
    link_wait(150);
    bist_pulse(0.0, 15.6, 13.8, 1'b1);
    link_wait(150);

    // pulses amid traffic
    reg_write(ADDR_LATENESS, 16'd16);
    background_traffic(8'hFF, 16'h6000, 16);
    link_wait(150);
    bist_pulse(9.4, 6.2, 0.0, 1'b0);
    link_wait(150);
    bist_pulse(16.4, 17.9, 0.0, 1'b0);
    link_wait(150);
    bist_pulse(27.8, 1.1, 0.0, 1'b0);
    link_wait(300);
    background_on = 1'b0;
    drain(2000, "after the pulses amid traffic");

    once_check_on = 1'b0;
    check_config("after the bist_en pulses");
    check_counters("after the bist_en pulses");
    $display("FIGURE accept_edge_pulse %0d to %0d accept_edge_test %0d to %0d", accept_seen_min[0],
             accept_seen_max[0], accept_seen_min[1], accept_seen_max[1]);
  endtask

  // BIST CLOCK STOP RUN
  // clk_link stops high right after the rising edge at which the clock switch's
  // request reaches the second stage of its link-side synchronizer: the third
  // core edge after bist_en rises takes the request, and the second link edge
  // after that passes it on. offset moves the stop by whole link edges. Up to
  // that edge the link gates have not taken the stop, so the switch must wait
  // and the test may start only once clk_link runs again; later stops find the
  // switch already on clk_core.
  task automatic clock_stop_trial(int offset, real stop_ns, real core_phase);
    longint    start;
    longint    stopped;
    longint    resumed;
    longint    taken;
    longint    fall_cycle;
    realtime   request_time;
    int        edges;
    bit [15:0] value;
    string     when;
    when = $sformatf("clk_link stopped %0.0f ns at edge %0d of the request", stop_ns, 2 + offset);
    @(posedge clk_core);
    #(core_period * core_phase);
    model.reset_begin(link_cycle, 8);
    bist_en = 1'b1;
    start = core_cycle;
    repeat (3) @(posedge clk_core);
    request_time = $realtime;
    edges = 0;
    while (edges < 2 + offset) begin
      @(posedge clk_link);
      if ($realtime > request_time) edges++;
    end
    #(1.0);
    link_clock_held = 1'b1;
    stopped = core_cycle;
    #(stop_ns);
    if (bist_done !== 1'b0) fail($sformatf("%s: bist_done high while clk_link is stopped", when));
    link_clock_held = 1'b0;
    resumed = core_cycle;

    while (bist_done !== 1'b1 && core_cycle < start + 40000) @(posedge clk_core);
    taken = core_cycle - start;
    $display("%s: BIST took %0d core cycles, %0d of them with clk_link stopped", when, taken, resumed - stopped);
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done did not rise", when));
    end else if (offset <= 0 && (taken - (resumed - stopped) < BIST_CYCLES - 3 ||
                                 taken - (resumed - stopped) > BIST_CYCLES + 4)) begin
      fail($sformatf("%s: BIST took %0d core cycles besides the stop, expected %0d to %0d, so it did not wait for clk_link",
                     when, taken - (resumed - stopped), BIST_CYCLES - 3, BIST_CYCLES + 4));
    end else if (offset > 0 && (taken < BIST_CYCLES - 3 || taken > BIST_CYCLES + 4)) begin
      fail($sformatf("%s: BIST took %0d core cycles, expected %0d to %0d", when, taken, BIST_CYCLES - 3,
                     BIST_CYCLES + 4));
    end
    if (bist_fail !== 1'b0) fail($sformatf("%s: bist_fail high after BIST of good memories", when));
    reg_read(ADDR_BIST_RESULT, value);
    if (value != 16'h0) fail($sformatf("%s: BIST_RESULT reads %04h", when, value));

    @(posedge clk_link);
    #(7.0);
    bist_en = 1'b0;
    fall_cycle = link_cycle;
    @(posedge clk_link);
    #(1.0);
    model.reset_finish(fall_cycle, 1'b0, BIST_ACCEPT_TEST - 1);
    bist_probes(fall_cycle, BIST_ACCEPT_TEST, 1'b1, when);
  endtask

  task automatic test_bist_clock_stop();
    set_config(16'd16, 16'd32);
    link_wait(20);
    clock_stop_trial(0, 500.0, 0.5);
    clock_stop_trial(0, 2000.0, 0.31);
    clock_stop_trial(-1, 800.0, 0.62);
    clock_stop_trial(0, 1200.0, 0.77);
    clock_stop_trial(1, 1500.0, 0.44);
    clock_stop_trial(2, 600.0, 0.23);
    check_config("after the clock stops");
    check_counters("after the clock stops");
  endtask

  // RESETS RUN
  // After the release a read and a write start at once, and group 7 strobes at the
  // fifth link edge, the first at which the ports must accept hits.
  task automatic reset_with_access(bit core, bit link, int cycles, real phase, bit spi_access,
                                   bit [15:0] t);
    bit [15:0] value;
    bit [15:0] expected;
    pulse_reset(core, link, cycles, phase);
    queue_idle(7, 4);
    queue_hit(7, {t, next_payload(7)});
    if (spi_access) begin
      expected = regs.lateness;
      reg_read(ADDR_LATENESS, value);
      if (value != expected)
        fail($sformatf("LATENESS read at once after a reset gives %04h, expected %04h", value, expected));
      reg_write(ADDR_LATENESS, 16'd24);
      expect_reg(ADDR_LATENESS, 24, 24, "LATENESS written at once after a reset");
    end
  endtask

  task automatic test_resets();
    bit [15:0] t;
    bit [15:0] value;
    int        kind;
    set_config(16'd24, 16'd64);
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    background_traffic(8'h7F, 16'h1000, 16);
    t = 16'h1000;
    link_wait(300);

    // a core reset alone restores the reset values
    reg_write(ADDR_IDLE_TIMEOUT, 16'd80);
    reset_with_access(1'b1, 1'b0, 10, 7.0, 1'b1, t + 16'(link_cycle));
    check_config("after rst_core_n");
    link_wait(200);

    // a link reset alone keeps the registers
    reg_write(ADDR_IDLE_TIMEOUT, 16'd72);
    reset_with_access(1'b0, 1'b1, 10, 13.0, 1'b1, t + 16'(link_cycle));
    check_config("after rst_link_n");
    link_wait(200);

    // both together, and overlapping in either order
    reset_with_access(1'b1, 1'b1, 10, 3.0, 1'b1, t + 16'(link_cycle));
    link_wait(200);
    @(posedge clk_link);
    #(4.0);
    model.reset_begin(link_cycle, 6);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    link_wait(3);
    rst_link_n = 1'b0;
    link_wait(10);
    rst_core_n = 1'b1;
    link_wait(2);
    #(5.0);
    rst_link_n = 1'b1;
    model.reset_finish(link_cycle, 1'b1, 4);
    core_release();
    queue_idle(7, 4);
    queue_hit(7, {t + 16'(link_cycle), next_payload(7)});
    link_wait(200);
    @(posedge clk_link);
    #(11.0);
    model.reset_begin(link_cycle, 6);
    rst_link_n = 1'b0;
    link_wait(4);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    link_wait(10);
    #(2.0);
    rst_link_n = 1'b1;
    link_wait(1);
    rst_core_n = 1'b1;
    model.reset_finish(link_cycle, 1'b1, 4);
    core_release();
    queue_idle(7, 4);
    queue_hit(7, {t + 16'(link_cycle), next_payload(7)});
    link_wait(200);

    // assertion swept over the cycles of a crossing and over the phase of the edge
    for (int k = 0; k < 48; k++) begin
      kind = k % 3;
      queue_hit(7, {t + 16'(link_cycle), next_payload(7)});
      repeat (8 + k / 4) @(posedge clk_link);
      reset_with_access(kind != 1, kind != 0, 10, 1.0 + 4.7 * (k % 4), k % 8 == 0,
                        t + 16'(link_cycle));
      link_wait(60);
    end

    // a core in reset reads zeros and ignores writes
    @(posedge clk_link);
    model.reset_begin(link_cycle, 6);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    link_wait(12);
    reg_read(ADDR_CHIP_ID, value);
    if (value != 16'h0) fail($sformatf("CHIP_ID reads %04h while the core is in reset", value));
    reg_write(ADDR_LATENESS, 16'h0123);

    // a read whose bits 24 to 16 all pass in reset still gives zeros when the core
    // leaves reset before the frame ends
    fork
      reg_read(ADDR_CHIP_ID, value);
      begin
        wait (spi_request && spi_bit_now == 10);
        rst_core_n = 1'b1;
        model.reset_finish(link_cycle, 1'b1, 4);
        core_release();
      end
    join
    if (value != 16'h0) fail($sformatf("CHIP_ID read in reset reads %04h once the core left reset", value));
    link_wait(4);
    check_config("after a write during rst_core_n");

    // a frame whose address bits end in reset is ignored even when the core
    // leaves reset in time to serve it, both as a read and as a write
    for (int write = 0; write < 2; write++) begin
      @(posedge clk_link);
      model.reset_begin(link_cycle, 6);
      rst_core_n = 1'b0;
      core_in_reset = 1'b1;
      link_wait(12);
      fork
        if (write) cut_frame(1'b1, ADDR_LATENESS, 16'h0321, 32);
        else reg_read(ADDR_CHIP_ID, value);
        begin
          wait (spi_request && spi_bit_now == 22);
          rst_core_n = 1'b1;
          model.reset_finish(link_cycle, 1'b1, 4);
          core_release();
        end
      join
      if (!write && value != 16'h0)
        fail($sformatf("CHIP_ID read with its address bits in reset reads %04h", value));
      link_wait(4);
      check_config(write ? "after a write with its address bits in reset" : "after a read with its address bits in reset");
    end

    // the link reset shows in STATUS
    @(posedge clk_link);
    model.reset_begin(link_cycle, 6);
    rst_link_n = 1'b0;
    link_wait(12);
    expect_reg(ADDR_STATUS, 16'h0008, 16'h0008, "during rst_link_n");
    rst_link_n = 1'b1;
    model.reset_finish(link_cycle, 1'b0, 4);
    link_wait(20);
    expect_reg(ADDR_STATUS, 0, 0, "after rst_link_n");

    background_on = 1'b0;
    reg_write(ADDR_IDLE_TIMEOUT, 16'd64);
    drain(2000, "resets");
    check_config("resets");
    check_counters("resets");
  endtask

  // REVIEW CASES RUN
  // (a) a hit held through a long stall leaves before the hits that arrived after it,
  // and hits beyond the span guard are dropped.
  task automatic review_long_stall();
    int i1000;
    int kept;
    set_config(16'd64, 16'd0);
    out_log.delete();
    @(negedge clk_link);
    out_ready = 1'b0;

    // fill the FIFO and the tree, the last 150 hits all at 936
    stagger_offsets(1);
    for (int g = 2; g < 8; g++) begin
      queue_idle(g, g);
      for (int j = 0; j < 75; j++) queue_hit(g, {16'(920 - 16 * (74 - j)), next_payload(g)});
    end
    wait_ports_idle();
    send_and_wait(0, 16'd1000, 20);
    for (int g = 2; g < 8; g++) begin
      queue_idle(g, g);
      for (int j = 0; j < 25; j++) queue_hit(g, {16'd936, next_payload(g)});
    end
    wait_ports_idle();
    link_wait(50);

    // Group 1 would run R more than 2^15 ticks ahead of the held hit. B stays
    // at 936 through the stall, which holds F on the step below 936's (-1024),
    // so group 1 keeps the hits up to 1100 + 130 * 235, the last whose step lies
    // less than 2^15 above F.
    for (int k = 0; k < 264; k++) queue_hit(1, {16'(1100 + 130 * k), next_payload(1)});
    wait_ports_idle();
    link_wait(50);
    out_ready = 1'b1;
    reg_write(ADDR_IDLE_TIMEOUT, 16'd32);
    drain(3000, "long stall");

    i1000 = output_index(0, 16'd1000);
    kept = 0;
    foreach (out_log[i]) begin
      if (out_log[i].group == 3'd1) kept++;
      if (i < i1000 && out_log[i].timestamp != 16'd936 && ts_diff(out_log[i].timestamp, 16'd936) > 0)
        fail($sformatf("hit %04h left before the held hit 1000", out_log[i].timestamp));
      if (i > i1000 && out_log[i].group != 3'd1)
        fail($sformatf("hit %04h of group %0d left after the held hit 1000", out_log[i].timestamp, out_log[i].group));
    end
    if (i1000 < 0) fail("held hit 1000 never came out");
    if (kept != 236) fail($sformatf("group 1 kept %0d hits within the span guard, expected 236", kept));
    expect_reg(ADDR_DROPS + 7'd1, 28, 28, "hits beyond the span guard");
    check_counters("long stall");
  endtask

  // (b) a head waits for an older hit of its own group that is still in the queue.
  task automatic review_own_queue();
    bit [15:0] base;
    int        lead;
    int        i100;
    int        i110;
    int        bin;
    int        visits [8];
    longint    edge_number;
    set_config(16'd64, 16'd150);
    link_wait(100);
    visits = '{default: 0};
    for (int rep = 0; rep < 12; rep++) begin
      base = 16'(rep * 4000 + 7000);
      out_log.delete();

      // Wait until the later hit's edge, 56 link cycles on, can fall in the next bin.
      edge_number = next_bin_edge(link_cycle + 56, visits, bin);
      link_wait(int'(edge_number - link_cycle) - 56);
      send_and_wait(0, base + 16'd110, 30);

      // pick the idle lead that puts the later hit's edge in that bin
      lead = -1;
      for (int l = 0; l < 40 && lead < 0; l++)
        if (phase_bin(link_cycle + 1 + l + 8) == bin) lead = l;
      if (lead < 0) begin
        fail($sformatf("repeat %0d: no link edge in phase bin %0d", rep, bin));
        lead = 0;
      end
      queue_idle(0, lead);
      queue_hit(0, {base + 16'd100, next_payload(0)});
      queue_idle(1, lead + 1);
      queue_hit(1, {base + 16'd180, next_payload(1)});
      wait_output(300);
      i100 = output_index(0, base + 16'd100);
      i110 = output_index(0, base + 16'd110);
      if (i100 < 0 || i110 < 0 || i100 > i110) begin
        foreach (out_log[i])
          note($sformatf("out %0d: group %0d t %04h escape %0d subtype %0d cycle %0d", i, out_log[i].group,
                         out_log[i].timestamp - base, out_log[i].escaped, out_log[i].subtype, out_log[i].cycle));
        fail($sformatf("repeat %0d: hit 100 left after hit 110 of its own group (phase bin %0d)", rep, bin));
      end
      link_wait(60);
    end
    report_bins(visits, "a head and an older hit in its own queue");
  endtask

  // (c) counters stay whole through link resets while events stream in.
  task automatic review_link_reset_counts();
    set_config(16'd16, 16'd64);
    background_traffic(8'h0F, 16'h6000, 16);
    for (int g = 4; g < 8; g++) begin
      for (int k = 0; k < 300; k++) queue_partial(g, 32'h0F0F_0F0F, 3);
      queue_hit(g, {16'h6000 + 16'd3600, next_payload(g)});
    end
    for (int i = 0; i < 6; i++) begin
      link_wait(rng.range(60, 140));
      pulse_reset(1'b0, 1'b1, 10 + rng.range(0, 5), real'(rng.range(0, 19)));
    end
    while (lanes.size(4) > 0) @(negedge clk_link);
    background_on = 1'b0;
    drain(2000, "link resets under events");
    check_counters("link resets under events");
  endtask

  task automatic test_review();
    note("review (a): a held hit through a long stall");
    review_long_stall();
    note("review (b): a head and an older hit in its own queue");
    review_own_queue();
    note("review (c): link resets while events are counted");
    review_link_reset_counts();

    // The ordering cases run here too, since sign-off takes twelve runs at most.
    note("review (d): hits after a stalled flush");
    test_guard_stall();
    note("review (e): a forced release that passes the R test");
    test_forced_count();
    note("review (f): a forced release ahead of another group");
    test_forced_other();
    note("review (g): a forced hit in a node buffer");
    test_forced_node();
    note("review (h): hits that become releasable one cycle apart");
    test_merge_clear();
    note("review (i): a late arrival and a hit at the top of the guard");
    test_span_late();
    note("review (j): an overload that wraps the front ends' time");
    test_span_overload(18);
    note("review (k): a group disabled with hits in its queue");
    test_disable_held();
    note("review (l): the edge from which an idle flush drops hits");
    test_idle_edge();
    note("review (m): registers kept through a scan test");
    ordering_start();
    test_test_mode_exit();
    note("review (n): a hit held in the merge tree below a hit far ahead");
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    test_tree_floor();
  endtask

  // ORDERING RUNS
  // Replays of the ordering model's counterexamples at the chip's defaults.
  function automatic void expect_order(bit [2:0] groups [], bit [15:0] times [], string what);
    int index;
    int previous;
    previous = -1;
    foreach (times[i]) begin
      index = output_index(groups[i], times[i]);
      if (index < 0) begin
        fail($sformatf("%s: hit %04h on group %0d did not come out", what, times[i], groups[i]));
        continue;
      end
      if (index < previous)
        fail($sformatf("%s: hit %04h on group %0d left before the hit listed ahead of it", what, times[i],
                       groups[i]));
      previous = index;
    end
  endfunction

  // Each case starts after any flush has ended, with the counters it reads at zero,
  // so that it can also run after the review cases.
  task automatic ordering_start();
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    link_wait(200);
    reg_write(ADDR_FORCED, 16'h0000);
    reg_write(ADDR_DROPS + 7'd3, 16'h0000);
    reg_write(ADDR_DROPS + 7'd4, 16'h0000);
    reg_write(ADDR_LATE, 16'h0000);
    out_log.delete();
  endtask

  task automatic list_output(bit [15:0] base);
    foreach (out_log[i])
      note($sformatf("out %0d: group %0d t %04h (base plus %0d) escape %0d subtype %0d", i, out_log[i].group,
                     out_log[i].timestamp, ts_diff(out_log[i].timestamp, base), out_log[i].escaped,
                     out_log[i].subtype));
  endtask

  // S1: hits after an idle flush that meets a stalled output. The four hits come
  // in one link cycle, so that R covers the last previous the core codes any.
  // The newest, 36000 ahead of the first, loads F 2^14 below the start of its
  // step. Two more hits in the same cycle lie on either side of that F.
  task automatic test_guard_stall();
    int        offsets [4] = '{0, 6000, 24000, 36000};
    bit [15:0] t;
    bit [15:0] floor_edge;
    longint    limit;
    longint    hits_before;
    int        index;
    int        previous;
    ordering_start();
    reg_write(ADDR_DROPS + 7'd1, 16'h0000);
    reg_write(ADDR_DROPS + 7'd2, 16'h0000);
    reg_write(ADDR_DROPS + 7'd5, 16'h0000);
    reg_write(ADDR_DROPS + 7'd6, 16'h0000);
    set_config(16'd64, 16'd16);
    @(negedge clk_link);
    out_ready = 1'b0;
    for (int k = 0; k < 600; k++) send_hit(0, 16'h1000 + 16'(k));
    wait_ports_idle();
    link_wait(40);

    // one word at a time until every held hit has been coded
    limit = link_cycle + 4000;
    hits_before = hits_out;
    while (hits_out - hits_before < 600 - FIFO_RECORDS + 8 && link_cycle < limit) begin
      out_ready = 1'b1;
      @(negedge clk_link);
      out_ready = 1'b0;
      link_wait(3);
    end
    link_wait(200);
    out_log.delete();

    t = 16'h2000;
    floor_edge = ((t + 16'd36000) & 16'hFC00) - 16'd16384;
    for (int i = 0; i < 4; i++) queue_hit(i + 1, {t + 16'(offsets[i]), next_payload(i + 1)});
    queue_hit(5, {floor_edge, next_payload(5)});
    queue_hit(6, {floor_edge - 16'd1, next_payload(6)});
    wait_ports_idle();
    link_wait(200);
    out_ready = 1'b1;
    wait_output(3000);
    if (verbose) list_output(t);

    // T + 36000 loads F 2^14 below its step. T and T + 6000 lie further behind
    // and are dropped. T + 24000 and the hit at F pass the R test once R
    // reaches the core, and T + 36000 waits for the flush.
    expect_order('{3'd3, 3'd4}, '{t + 16'd24000, t + 16'd36000}, "hits after a stalled flush");
    if (was_output(1, t) || was_output(2, t + 16'd6000))
      fail("a hit more than 2^14 behind the hit that loaded the guard was accepted");
    expect_order('{3'd5, 3'd4}, '{floor_edge, t + 16'd36000}, "hit at the loaded F");
    if (was_output(6, floor_edge - 16'd1)) fail("a hit one tick below the loaded F was accepted");
    previous = -1;
    for (int i = 0; i < 4; i++) begin
      index = output_index(i + 1, t + 16'(offsets[i]));
      if (index < 0) continue;
      if (index < previous)
        fail($sformatf("hit %04h left ahead of a hit sent before it", t + 16'(offsets[i])));
      previous = index;
    end
    expect_reg(ADDR_DROPS + 7'd1, 1, 1, "hit T, 36000 behind the newest");
    expect_reg(ADDR_DROPS + 7'd2, 1, 1, "hit 30000 behind the newest");
    expect_reg(ADDR_DROPS + 7'd3, 0, 0, "hit 12000 behind the newest");
    expect_reg(ADDR_DROPS + 7'd4, 0, 0, "newest hit, which loads the guard");
    expect_reg(ADDR_DROPS + 7'd5, 0, 0, "hit at the loaded F");
    expect_reg(ADDR_DROPS + 7'd6, 1, 1, "hit one tick below the loaded F");
    drain(1000, "guard after a stalled flush");
    check_counters("guard after a stalled flush");
  endtask

  // S2: a full window whose head passes the R test while its queue holds an older
  // hit. The release counts as forced.
  task automatic test_forced_count();
    bit [15:0] t;
    ordering_start();
    set_config(16'd64, 16'd0);
    @(negedge clk_link);
    out_ready = 1'b0;
    t = 16'h3000;

    // group 1 fills the FIFO and the buffers above group 0
    for (int k = 0; k < 560; k++) send_hit(1, t - 16'd700 + 16'(k));
    wait_ports_idle();
    link_wait(50);
    for (int k = 0; k < WINDOW_DEPTH; k++) send_hit(0, t);
    wait_ports_idle();
    link_wait(20);
    send_and_wait(0, t - 16'd10, 40);
    send_and_wait(1, t + 16'd70, 60);
    out_ready = 1'b1;
    wait_output(3000);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd64);
    wait_output(1000);
    if (verbose) list_output(t);

    expect_order('{3'd0, 3'd0}, '{t, t - 16'd10}, "head ahead of an older queued hit");
    expect_out(0, t - 16'd10, 1'b1, 1, "queued hit behind a released head");
    expect_reg(ADDR_FORCED, 1, 1, "release from a full window with a queued hit");
    regs.forced_exp[0] = 1;
    drain(1000, "forced count");
    check_counters("forced count");
  endtask

  // S3: a forced release makes a hit of another group late.
  task automatic test_forced_other();
    bit [15:0] t;
    ordering_start();
    set_config(16'd64, 16'd0);
    t = 16'h5000;
    for (int k = 0; k < WINDOW_DEPTH; k++) send_hit(0, t);
    wait_ports_idle();
    link_wait(20);
    send_and_wait(0, t - 16'd1, 60);
    send_and_wait(1, t - 16'd5, 60);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(1000);
    if (verbose) list_output(t);

    expect_order('{3'd0, 3'd1, 3'd0}, '{t, t - 16'd5, t - 16'd1}, "forced release ahead of another group");
    expect_out(1, t - 16'd5, 1'b1, 1, "hit of another group behind a forced release");
    expect_out(0, t - 16'd1, 1'b0, 0, "queued hit after the late one");
    expect_reg(ADDR_FORCED, 1, 1, "one forced release");
    expect_reg(ADDR_LATE, 1, 1, "one late hit");
    regs.forced_exp[0] = 1;
    drain(1000, "forced release and another group");
    check_counters("forced release and another group");
  endtask

  // S4: a forced hit waits in the buffer of the node over groups 0 and 1, and an
  // older hit of group 1 queues behind it.
  task automatic test_forced_node();
    bit [15:0] t;
    ordering_start();
    set_config(16'd64, 16'd0);
    @(negedge clk_link);
    out_ready = 1'b0;
    t = 16'h6000;

    // group 2 fills the FIFO and the buffers above the node
    for (int k = 0; k < 560; k++) send_hit(2, t - 16'd800 + 16'(k));
    wait_ports_idle();
    send_and_wait(1, t - 16'd10, 20);
    send_and_wait(4, t - 16'd5, 40);
    for (int k = 0; k < WINDOW_DEPTH; k++) send_hit(0, t);
    send_hit(0, t + 16'd1);
    wait_ports_idle();
    link_wait(40);
    send_and_wait(2, t + 16'd60, 60);
    out_ready = 1'b1;
    wait_output(3000);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(1000);
    if (verbose) list_output(t);

    expect_order('{3'd4, 3'd0, 3'd1}, '{t - 16'd5, t, t - 16'd10}, "forced hit in a node buffer");
    expect_out(1, t - 16'd10, 1'b1, 1, "hit behind a forced one in the node buffer");
    expect_reg(ADDR_FORCED, 1, 1, "one forced release on group 0");
    regs.forced_exp[0] = 1;
    drain(1000, "forced hit in a node buffer");
    check_counters("forced hit in a node buffer");
  endtask

  // S5: hits become visible on three groups in consecutive cycles, the newest
  // in the middle, and R moves while the oldest is taken.
  task automatic test_merge_clear();
    bit [15:0] t;
    int        lead [3];
    ordering_start();
    set_config(16'd1, 16'd16);
    link_wait(60);
    for (int rep = 0; rep < 8; rep++) begin
      t = 16'(rep * 3000 + 1000);
      out_log.delete();
      lead[0] = rep % 2;
      lead[1] = lead[0] + 1 + rep / 4;
      lead[2] = lead[1] + 1 + (rep / 2) % 2;
      queue_idle(0, lead[0]);
      queue_hit(0, {t, next_payload(0)});
      queue_idle(1, lead[1]);
      queue_hit(1, {t + 16'd2, next_payload(1)});
      queue_idle(4, lead[2]);
      queue_hit(4, {t + 16'd1, next_payload(4)});
      wait_output(400);
      if (verbose) list_output(t);
      expect_order('{3'd0, 3'd4, 3'd1}, '{t, t + 16'd1, t + 16'd2}, $sformatf("repeat %0d", rep));
      link_wait(80);
    end
    check_counters("registered clear");
  endtask

  // SPAN AND FLUSH RUNS
  // X loads F. A lies ahead of X, and B, behind X, completes five cycles after A,
  // before F has moved up to follow A. C then lies ahead of A. The coder must
  // never code a hit against one 2^15 or more away.
  task automatic span_case(bit [15:0] x, int ahead, int behind, int after, string what);
    bit [15:0] a;
    bit [15:0] c;
    int        index;
    a = x + 16'(ahead);
    c = a + 16'(after);
    out_log.delete();
    send_and_wait(0, x, 60);
    queue_hit(1, {a, next_payload(1)});
    queue_idle(2, 5);
    queue_hit(2, {x - 16'(behind), next_payload(2)});
    wait_ports_idle();
    link_wait(80);
    send_and_wait(3, c, 80);
    if (verbose) list_output(x);
    expect_out(2, x - 16'(behind), 1'b1, 1, $sformatf("%s: hit %0d behind X", what, behind));
    index = output_index(3, c);
    if (index >= 0 && out_log[index].escaped && out_log[index].subtype == 3'd1)
      fail($sformatf("%s: hit %0d ahead of A escaped as late, coded against the hit %0d ticks before it",
                     what, after, ahead + after + behind));
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    drain(500, what);
    link_wait(100);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd0);
    link_wait(20);
  endtask

  task automatic test_span_late();
    ordering_start();
    reg_write(ADDR_DROPS + 7'd1, 16'h0000);
    set_config(16'd0, 16'd0);
    link_wait(20);

    // The case as found on release 1.3, which accepted A and C. A now lies
    // within F + 2^15, but B is coded last and holds F, so C is dropped.
    span_case(16'h1000, 10000, 16000, 14000, "A 10000 ahead");
    expect_out(1, 16'h1000 + 16'd10000, 1'b1, 2, "A 10000 ahead of X");
    expect_reg(ADDR_DROPS + 7'd1, 0, 0, "A 10000 ahead of X");
    expect_reg(ADDR_DROPS + 7'd3, 1, 1, "C 40000 ahead of B");

    // at the guard's edges every hit is kept, and C is a step 32766 after B
    span_case(16'h6000, 8191, 16384, 8191, "A 8191 ahead");
    expect_out(1, 16'h6000 + 16'd8191, 1'b1, 2, "A 8191 ahead of X");
    expect_out(3, 16'h6000 + 16'd16382, 1'b1, 2, "C 8191 ahead of A");
    check_counters("span late");
  endtask

  // A LATE HIT HELD IN THE MERGE TREE
  // With LATENESS 0, group 1 fills the FIFO and the buffers above it while
  // out_ready is low. X, sent on group 2 about 14,000 ticks behind R, passes
  // its R test at once and waits in the merge tree, under the full node above
  // groups 0 to 3: B and every window head are then newer than X, and once
  // X's queue has been idle for some rounds the link side keeps nothing as old.
  // Groups 4 to 7 then move R on to 19,384 ticks ahead of X, so that only the
  // merge tree's entry holds F at or below X. A hit 33,768 ticks ahead of X,
  // 14,384 ahead of R, lies 2^15 or more above F and must be dropped; X leaves
  // as a late escape once the output takes words again.
  task automatic test_tree_floor();
    bit [15:0] t;
    bit [15:0] x;
    bit [15:0] r_start;
    bit [15:0] r_end;
    bit [15:0] c;
    bit [15:0] times [16];
    bit [2:0]  groups [16];
    ordering_start();
    reg_write(ADDR_DROPS + 7'd5, 16'h0000);
    set_config(16'd0, 16'd0);
    @(negedge clk_link);
    out_ready = 1'b0;
    t = 16'h3000;
    for (int k = 0; k < 560; k++) send_hit(1, t + 16'(k));
    wait_ports_idle();
    link_wait(50);
    r_start = t + 16'd559;
    x = r_start - 16'd14000;
    send_and_wait(2, x, 40);
    r_end = x + 16'd19384;
    for (int i = 0; i < 16; i++) begin
      groups[i] = 3'(4 + i % 4);
      times[i] = r_start + 16'(((int'(r_end - r_start)) * (i + 1)) / 16);
      queue_idle(int'(groups[i]), 2 * (i / 4));
      queue_hit(int'(groups[i]), {times[i], next_payload(int'(groups[i]))});
    end
    wait_ports_idle();
    link_wait(300);
    c = x + 16'd33768;
    send_and_wait(5, c, 300);
    out_ready = 1'b1;
    wait_output(3000);
    reg_write(ADDR_IDLE_TIMEOUT, 16'd16);
    wait_output(1000);
    if (verbose) list_output(x);

    expect_out(2, x, 1'b1, 1, "tree floor: hit X held in the merge tree");
    expect_order(groups, times, "tree floor: hits that move R");
    if (was_output(5, c))
      fail($sformatf("tree floor: hit %04h, 33768 ahead of X held in the merge tree, was accepted", c));
    expect_reg(ADDR_DROPS + 7'd5, 1, 1, "tree floor: hit 33768 ahead of X held in the merge tree");
    drain(1000, "tree floor");
    check_counters("tree floor");
  endtask

  // IN-ORDER STREAM AT A HIGH LATENESS
  // One hit every 250 link cycles, its timestamp one tick a cycle ahead of the
  // last, the groups taken in turn, so that each group sees one hit every 2,000
  // ticks. At any LATENESS the guard must keep every hit, and all must leave in
  // time order without a late escape.
  localparam int INORDER_HITS = 160;
  localparam int INORDER_GAP = 250;

  task automatic test_inorder_lateness();
    int        lateness;
    bit [15:0] x;
    bit [15:0] value;
    int        index [INORDER_HITS];
    int        lost [$];
    int        late [$];
    int        misordered [$];
    int        previous;
    int        drop_total;
    int        hit_total;
    string     lost_list;
    string     drop_list;
    string     hit_list;

    if (!$value$plusargs("lateness=%d", lateness) || lateness < 0 || lateness > 16383) begin
      fail("inorder_lateness needs +lateness=N with N from 0 to 16383");
      return;
    end

    // both domains from reset, LATENESS alone written
    pulse_reset(1'b1, 1'b1, 10, 3.0);
    link_wait(4);
    reg_write(ADDR_LATENESS, 16'(lateness));
    out_ready = 1'b1;
    out_log.delete();
    link_wait(1200);

    // hit k on group k mod 8, strobed 250 k cycles after the first
    x = 16'h1000;
    for (int g = 0; g < 8; g++) begin
      queue_idle(g, INORDER_GAP * g);
      for (int k = g; k < INORDER_HITS; k += 8) begin
        if (k > g) queue_idle(g, 8 * INORDER_GAP - 8);
        queue_hit(g, {x + 16'(INORDER_GAP * k), next_payload(g)});
      end
    end
    wait_ports_idle();
    link_wait(1400);

    // delivery, order and escapes
    previous = -1;
    foreach (index[k]) begin
      index[k] = output_index(k % 8, x + 16'(INORDER_GAP * k));
      if (index[k] < 0) begin
        lost.push_back(k);
        continue;
      end
      if (index[k] < previous) misordered.push_back(k);
      previous = index[k];
      if (out_log[index[k]].escaped && out_log[index[k]].subtype == 3'd1) late.push_back(k);
    end
    $display("FIGURE inorder_kept %0d", INORDER_HITS - lost.size());
    if (lost.size() > 0) begin
      lost_list = "";
      foreach (lost[i]) if (i < 24) lost_list = {lost_list, $sformatf(" %0d", lost[i])};
      if (lost.size() > 24) lost_list = {lost_list, " ..."};
      fail($sformatf("LATENESS %0d: %0d of %0d hits in time order lost, the first hit %04h on group %0d, k =%s",
                     lateness, lost.size(), INORDER_HITS, x + 16'(INORDER_GAP * lost[0]), lost[0] % 8,
                     lost_list));
    end
    if (misordered.size() > 0 || late.size() > 0)
      fail($sformatf("LATENESS %0d: %0d hits left out of time order (first k = %0d), %0d escaped as late (first k = %0d)",
                     lateness, misordered.size(), misordered.size() > 0 ? misordered[0] : -1, late.size(),
                     late.size() > 0 ? late[0] : -1));

    // counters
    drop_total = 0;
    hit_total = 0;
    drop_list = "";
    hit_list = "";
    for (int g = 0; g < 8; g++) begin
      reg_read(ADDR_DROPS + 7'(g), value);
      drop_total += int'(value);
      drop_list = {drop_list, $sformatf(" %0d", value)};
      reg_read(ADDR_HITS + 7'(g), value);
      hit_total += int'(value);
      hit_list = {hit_list, $sformatf(" %0d", value)};
    end
    if (drop_total != 0 || hit_total != INORDER_HITS)
      fail($sformatf("LATENESS %0d: DROPS reads%s and HITS%s on groups 0 to 7, expected no drop and %0d hits",
                     lateness, drop_list, hit_list, INORDER_HITS));
    drain(1000, "hits in time order");
    check_counters("hits in time order");
  endtask

  // Every port near full rate, mostly stepping ahead of the newest hit sent,
  // against a link that cannot carry it. The guard and the full queues drop many
  // hits, which the model cannot follow, so it takes every hit as maybe dropped.
  // Every hit the chip counts in HITS must still leave once the input stops. The
  // stimulus draws from its own generator, so that its seed alone chooses it.
  task automatic test_span_overload(int unsigned stimulus);
    bench_random draws;
    bit [15:0] newest;
    bit [15:0] t;
    bit [15:0] value;
    int        next_slot [8];
    int        queued [8];
    int        draw;
    int        accepted;
    int        sent;
    longint    delivered;
    longint    limit;
    ordering_start();
    for (int g = 0; g < 8; g++) reg_write(ADDR_HITS + 7'(g), 16'h0000);
    set_config(16'd0, 16'd0);
    link_wait(20);
    model.guard_unknown = 1'b1;
    delivered = hits_out;
    draws = new(stimulus);

    newest = 16'h0400;
    sent = 0;
    for (int g = 0; g < 8; g++) begin
      next_slot[g] = g;
      queued[g] = 0;
    end
    for (int slot = 0; slot < 3000; slot++) begin
      for (int g = 0; g < 8; g++) begin
        if (next_slot[g] != slot) continue;
        draw = draws.range(0, 9);
        if (draw < 7) t = newest + 16'(draws.range(31, 300));
        else if (draw < 8) t = newest - 16'(draws.range(0, 200));
        else t = newest + 16'(draws.range(0, 30));
        if (ts_diff(t, newest) > 0) newest = t;
        if (slot > queued[g]) queue_idle(g, slot - queued[g]);
        queue_hit(g, {t, next_payload(g)});
        sent++;
        queued[g] = slot + 8;
        next_slot[g] = slot + 8 + draws.range(0, 1);
      end
    end

    while (ports_busy()) begin
      out_ready = 1'b0;
      link_wait(draws.range(1, 30));
      out_ready = 1'b1;
      link_wait(draws.range(1, 30));
    end
    out_ready = 1'b1;

    // every accepted hit must leave without an idle flush
    limit = link_cycle + 20000;
    while (link_cycle - last_word_cycle < 400 && link_cycle < limit) @(negedge clk_link);
    drain(1000, "overload");
    accepted = 0;
    for (int g = 0; g < 8; g++) begin
      reg_read(ADDR_HITS + 7'(g), value);
      accepted += int'(value);
    end
    delivered = hits_out - delivered;
    $display("overload: %0d hits sent, %0d accepted, %0d delivered", sent, accepted, delivered);
    if (accepted != delivered)
      fail($sformatf("overload: %0d hits accepted but %0d delivered, %0d held for good", accepted, delivered,
                     accepted - delivered));
    check_counters("overload");
    model.guard_unknown = 1'b0;
  endtask

  // Group 3 holds hits in its queue when its GROUP_ENABLE bit is cleared during
  // an idle flush. They must leave with the flush, in time order, before F is
  // cleared and Y, more than 2^15 later, loads it.
  task automatic test_disable_held();
    bit [15:0] x;
    bit [15:0] y;
    int        index;
    ordering_start();
    set_config(16'd0, 16'd100);
    link_wait(20);
    @(negedge clk_link);
    out_ready = 1'b0;
    x = 16'h2000;
    for (int g = 0; g < 8; g++) begin
      queue_idle(g, g);
      for (int k = 0; k < 100; k++) queue_hit(g, {x + 16'(k), next_payload(g)});
    end
    wait_ports_idle();
    link_wait(150);

    reg_write(ADDR_GROUP_ENABLE, 16'h00F7);
    out_ready = 1'b1;
    wait_output(3000);
    link_wait(100);

    y = x + 16'h8100;
    send_and_wait(4, y, 40);
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    link_wait(300);
    for (int k = 1; k <= 5; k++) send_and_wait(4, y + 16'(10 * k), 20);
    drain(3000, "group 3 disabled with held hits");
    if (verbose) list_output(x);

    for (int k = 1; k <= 5; k++) begin
      index = output_index(4, y + 16'(10 * k));
      if (index >= 0 && out_log[index].escaped && out_log[index].subtype == 3'd1)
        fail($sformatf("hit Y + %0d escaped as late", 10 * k));
    end
    check_counters("group 3 disabled with held hits");
  endtask

  // LATE HIT AT THE START OF A STREAM
  // With R invalid, group A sends X and group B, k link cycles later, a hit d
  // ticks behind X. Both lie within LATENESS of R, so the guard must keep both,
  // and the idle flush that ends the trial lets them out, the older first. The
  // flush also leaves R invalid and the chip empty for the next trial.
  localparam int LATE_START_WAIT = 400;     // link cycles after the last strobe
  localparam int LATE_START_K = 40;

  task automatic late_start_trial(bit [15:0] x, int d, int k, int first_group, int late_group,
                                  output bit late_kept, output bit first_kept, output string problem);
    bit [15:0] y;
    int        first_index;
    int        late_index;
    y = x - 16'(d);
    problem = "";
    if (model.r_valid) problem = " R valid at the start,";
    out_log.delete();
    queue_hit(first_group, {x, next_payload(first_group)});
    queue_idle(late_group, k);
    queue_hit(late_group, {y, next_payload(late_group)});
    wait_ports_idle();
    link_wait(LATE_START_WAIT);
    model.settle_drops();

    first_index = output_index(first_group, x);
    late_index = output_index(late_group, y);
    late_kept = late_index >= 0;
    first_kept = first_index >= 0;
    if (!late_kept) problem = {problem, " older hit lost,"};
    if (!first_kept) problem = {problem, " newer hit lost,"};
    if (late_kept && first_kept && late_index > first_index) problem = {problem, " newer hit left first,"};
    foreach (out_log[i])
      if (out_log[i].escaped && out_log[i].subtype == 3'd1) problem = {problem, " late escape,"};
    if (out_log.size() > 2) problem = {problem, $sformatf(" %0d hits out,", out_log.size())};
    if (problem == "") return;
    problem = $sformatf("%04h on group %0d, %04h (%0d behind) on group %0d at e0 + %0d:%s", x, first_group, y, d,
                        late_group, k, problem.substr(0, problem.len() - 2));
  endtask

  // A late hit and X complete in one cycle on groups 0 and 3, so that R in the
  // core is the late hit until the crossed R arrives. A hit ahead of X that
  // a window reads in that time lies more than 2^15 - LATENESS ahead of that
  // R, and must still wait for its turn.
  task automatic late_start_ahead_trial(bit [15:0] x, int d, int ahead, int j, output string problem);
    bit [15:0] y;
    bit [15:0] z;
    int        index [3];
    y = x - 16'(d);
    z = x + 16'(ahead);
    problem = "";
    out_log.delete();
    queue_hit(0, {y, next_payload(0)});
    queue_hit(3, {x, next_payload(3)});
    queue_idle(5, j);
    queue_hit(5, {z, next_payload(5)});
    wait_ports_idle();
    link_wait(LATE_START_WAIT);
    model.settle_drops();

    index[0] = output_index(0, y);
    index[1] = output_index(3, x);
    index[2] = output_index(5, z);
    foreach (index[i]) if (index[i] < 0) problem = {problem, $sformatf(" hit %0d of 3 lost,", i + 1)};
    if (index[0] >= 0 && index[1] >= 0 && index[2] >= 0 && !(index[0] < index[1] && index[1] < index[2]))
      problem = {problem, " out of time order,"};
    foreach (out_log[i])
      if (out_log[i].escaped && out_log[i].subtype == 3'd1) problem = {problem, " late escape,"};
    if (problem == "") return;
    problem = $sformatf("%04h on group 0 and %04h on group 3 at e0, %04h on group 5 at e0 + %0d:%s", y, x, z, j,
                        problem.substr(0, problem.len() - 2));
  endtask

  task automatic test_late_start();
    bit [15:0] starts [5] = '{16'h3988, 16'h4B56, 16'h0400, 16'hC3FF, 16'h7C01};
    int        distances [7] = '{9300, 10502, 12000, 12169, 14000, 16000, 16383};
    int        aheads [3] = '{1500, 4000, 8000};
    int        ahead_trials;
    int        ahead_failed;
    string     ahead_failure;
    int        first_groups [2] = '{0, 5};
    int        late_groups [2] = '{4, 2};
    int        trials;
    int        kept;
    int        sent [8];
    int        lost [8];
    int        failed [2];
    int        failed_at [LATE_START_K + 1];
    string     first_failure [2];
    int        late_lost;
    int        first_lost;
    bit        late_kept;
    bit        first_kept;
    bit        counts_wrong;
    bit [15:0] value;
    string     problem;
    string     k_list;
    string     drop_list;
    string     hit_list;
    string     lost_list;

    pulse_reset(1'b1, 1'b1, 10, 3.0);
    link_wait(4);
    set_config(16'd16383, 16'h0100);
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    out_ready = 1'b1;
    link_wait(400);


    // older hit on the higher group, then on the lower
    trials = 0;
    kept = 0;
    late_lost = 0;
    first_lost = 0;
    foreach (sent[g]) begin
      sent[g] = 0;
      lost[g] = 0;
    end
    foreach (failed[order]) begin
      failed[order] = 0;
      first_failure[order] = "";
    end
    foreach (failed_at[k]) failed_at[k] = 0;
    foreach (starts[s]) begin
      foreach (distances[i]) begin
        foreach (first_groups[order]) begin
          for (int k = 0; k <= LATE_START_K; k++) begin
            late_start_trial(starts[s], distances[i], k, first_groups[order], late_groups[order], late_kept,
                             first_kept, problem);
            trials++;
            sent[first_groups[order]]++;
            sent[late_groups[order]]++;
            kept += int'(late_kept) + int'(first_kept);
            if (!late_kept) begin
              late_lost++;
              lost[late_groups[order]]++;
            end
            if (!first_kept) begin
              first_lost++;
              lost[first_groups[order]]++;
            end
            if (problem == "") continue;
            if (verbose) note(problem);
            if (failed[order] == 0) first_failure[order] = problem;
            failed[order]++;
            failed_at[k]++;
          end
        end
      end
    end
    // a hit ahead of X read while R in the core is the late hit
    ahead_trials = 0;
    ahead_failed = 0;
    foreach (starts[s]) begin
      foreach (aheads[i]) begin
        for (int j = 1; j <= 4; j++) begin
          late_start_ahead_trial(starts[s], 16300, aheads[i], j, problem);
          ahead_trials++;
          sent[0]++;
          sent[3]++;
          sent[5]++;
          if (problem == "") continue;
          if (verbose) note(problem);
          if (ahead_failed == 0) ahead_failure = problem;
          ahead_failed++;
        end
      end
    end
    $display("late start: %0d trials with a third hit ahead, %0d failed", ahead_trials, ahead_failed);
    if (ahead_failed > 0)
      fail($sformatf("late start: %0d of %0d trials with a hit ahead failed, the first %s", ahead_failed,
                     ahead_trials, ahead_failure));
    drain(1000, "late hit at the start");

    // counters
    counts_wrong = 1'b0;
    drop_list = "";
    hit_list = "";
    lost_list = "";
    for (int g = 0; g < 8; g++) begin
      reg_read(ADDR_DROPS + 7'(g), value);
      if (value != 0) counts_wrong = 1'b1;
      drop_list = {drop_list, $sformatf(" %0d", value)};
      reg_read(ADDR_HITS + 7'(g), value);
      if (int'(value) != sent[g]) counts_wrong = 1'b1;
      hit_list = {hit_list, $sformatf(" %0d", value)};
      lost_list = {lost_list, $sformatf(" %0d", lost[g])};
    end
    k_list = "";
    foreach (failed_at[k]) if (failed_at[k] > 0) k_list = {k_list, $sformatf(" %0d:%0d", k, failed_at[k])};
    $display("late start: %0d trials, %0d of %0d hits out; on groups 0 to 7 lost%s, DROPS%s, HITS%s", trials, kept,
             2 * trials, lost_list, drop_list, hit_list);
    if (k_list != "") $display("late start: failed trials by k:%s", k_list);
    $display("FIGURE late_start_kept %0d", kept);
    $display("FIGURE late_start_failed %0d", failed[0] + failed[1]);

    foreach (first_failure[order])
      if (first_failure[order] != "") fail($sformatf("late start: %s", first_failure[order]));
    if (failed[0] + failed[1] > 0)
      fail($sformatf("late start: %0d of %0d trials failed (%0d with the older hit on the higher group, %0d on the lower), %0d older and %0d newer hits lost",
                     failed[0] + failed[1], trials, failed[0], failed[1], late_lost, first_lost));
    if (counts_wrong)
      fail($sformatf("late start: DROPS reads%s and HITS%s on groups 0 to 7, expected no drop and every hit sent",
                     drop_list, hit_list));
    check_counters("late hit at the start");
  endtask

  // BACKLOG DRAIN
  // Every port at full rate, port g one link cycle behind port g - 1, so that a
  // hit completes every link cycle. A hit strobed in link cycle t carries
  // X + v t, so the stream is in time order. out_ready falls for 1,800 cycles
  // and the backlog drains while the ports go on. Every hit must leave, in
  // the order sent and without a late escape.
  localparam int BACKLOG_BEFORE = 400;      // link cycles of each out_ready phase
  localparam int BACKLOG_STALL = 1800;
  localparam int BACKLOG_AFTER = 6600;

  task automatic backlog_trial(int ticks, int stall, int after, string tag, output int lost, output string problem);
    bit [15:0] x;
    bit [15:0] payload;
    bit [15:0] value;
    int        slot_of [bit [18:0]];
    bit [15:0] time_of [int];
    bit        seen [int];
    int        slot;
    int        sent;
    int        previous;
    int        misordered;
    int        late;
    int        unsent;
    int        first_lost;
    int        last_lost;
    bit        counts_wrong;
    string     drop_list;
    string     hit_list;
    string     label;
    int        cycles;
    cycles = BACKLOG_BEFORE + stall + after;
    label = $sformatf("%0d ticks a cycle, stall %0d", ticks, stall);

    pulse_reset(1'b1, 1'b1, 10, 3.0);
    link_wait(4);
    set_config(16'd0, 16'd0);
    reg_write(ADDR_GROUP_ENABLE, 16'h00FF);
    out_ready = 1'b1;
    out_log.delete();
    link_wait(40);

    // the whole stream, slots counted from the first strobe
    x = 16'h1000;
    sent = 0;
    for (int g = 0; g < 8; g++) begin
      if (g > 0) queue_idle(g, g);
      for (slot = g; slot < cycles; slot += 8) begin
        payload = next_payload(g);
        slot_of[{3'(g), payload}] = slot;
        time_of[slot] = x + 16'(ticks * slot);
        queue_hit(g, {time_of[slot], payload});
        sent++;
      end
    end

    link_wait(BACKLOG_BEFORE);
    out_ready = 1'b0;
    link_wait(stall);
    out_ready = 1'b1;
    link_wait(after);
    drain(4000, $sformatf("backlog at %s", label));

    // delivery, order and escapes
    previous = -1;
    misordered = 0;
    late = 0;
    unsent = 0;
    foreach (out_log[i]) begin
      if (!slot_of.exists({out_log[i].group, out_log[i].payload}) ||
          time_of[slot_of[{out_log[i].group, out_log[i].payload}]] != out_log[i].timestamp) begin
        unsent++;
        continue;
      end
      slot = slot_of[{out_log[i].group, out_log[i].payload}];
      seen[slot] = 1'b1;
      if (slot < previous) misordered++;
      previous = slot;
      if (out_log[i].escaped && out_log[i].subtype == 3'd1) late++;
    end
    lost = 0;
    first_lost = -1;
    last_lost = -1;
    for (slot = 0; slot < cycles; slot++) begin
      if (seen.exists(slot)) continue;
      lost++;
      if (first_lost < 0) first_lost = slot;
      last_lost = slot;
    end

    // counters
    counts_wrong = 1'b0;
    drop_list = "";
    hit_list = "";
    for (int g = 0; g < 8; g++) begin
      reg_read(ADDR_DROPS + 7'(g), value);
      if (value != 0) counts_wrong = 1'b1;
      drop_list = {drop_list, $sformatf(" %0d", value)};
      reg_read(ADDR_HITS + 7'(g), value);
      if (int'(value) != (cycles - g + 7) / 8) counts_wrong = 1'b1;
      hit_list = {hit_list, $sformatf(" %0d", value)};
    end
    $display("backlog at %s: %0d hits sent, %0d lost, strobed from link cycle %0d to %0d (out_ready rose at %0d)",
             label, sent, lost, first_lost, last_lost, BACKLOG_BEFORE + stall);
    $display("backlog at %s: DROPS reads%s, HITS%s", label, drop_list, hit_list);
    $display("FIGURE backlog_sent%s %0d", tag, sent);
    $display("FIGURE backlog_lost%s %0d", tag, lost);

    problem = "";
    if (lost > 0 || misordered > 0 || late > 0 || unsent > 0 || counts_wrong)
      problem = $sformatf("%s: %0d of %0d hits lost, %0d out of order, %0d late escapes, %0d never sent, DROPS%s, HITS%s",
                          label, lost, sent, misordered, late, unsent, drop_list, hit_list);
    check_counters($sformatf("backlog at %s", label));
  endtask

  task automatic test_backlog_drain();
    int    ticks;
    int    first;
    int    last;
    int    lost;
    string problem;
    string problems [$];
    string lost_list;
    first = 7;
    last = 11;
    if ($value$plusargs("ticks=%d", ticks)) begin
      if (ticks < 7 || ticks > 11) begin
        fail("backlog_drain takes +ticks=V with V from 7 to 11");
        return;
      end
      first = ticks;
      last = ticks;
    end

    // a reset between speeds, since R and F follow each stream
    lost_list = "";
    for (ticks = first; ticks <= last; ticks++) begin
      backlog_trial(ticks, BACKLOG_STALL, BACKLOG_AFTER, $sformatf("_v%0d", ticks), lost, problem);
      if (problem != "") problems.push_back(problem);
      lost_list = {lost_list, $sformatf(" %0d", lost)};
    end

    if (problems.size() > 0) fail($sformatf("backlog drain at %s", problems[0]));
    if (problems.size() > 1)
      fail($sformatf("backlog drain: %0d of %0d speeds failed, hits lost at %0d to %0d ticks a cycle:%s",
                     problems.size(), last - first + 1, first, last, lost_list));
  endtask

  // DEEP BACKLOG
  // The backlog drain stream behind longer stalls, up to DEEP_BACKLOG_STALL,
  // 20 link cycles short of the first stall at which a queue fills at window
  // depth 5. Each queue then fills to nearly all its 256 entries, and as its
  // oldest entries leave a block the write pointer has already entered that
  // block again a lap later. The guard's floor must follow the oldest hit
  // still held, so no hit may be lost and every hit must leave in the order
  // sent, without a late escape.
  localparam int DEEP_BACKLOG_STALL = 2560;
  localparam int DEEP_BACKLOG_AFTER = 8300;

  task automatic test_deep_backlog();
    int    trial_ticks [$];
    int    trial_stall [$];
    int    ticks;
    int    stall;
    int    lost;
    string problem;
    string problems [$];
    string lost_list;
    if ($value$plusargs("ticks=%d", ticks)) begin
      if (ticks < 7 || ticks > 11) begin
        fail("deep_backlog takes +ticks=V with V from 7 to 11");
        return;
      end
      if (!$value$plusargs("stall=%d", stall)) stall = DEEP_BACKLOG_STALL;
      if (stall < 0 || stall > DEEP_BACKLOG_STALL) begin
        fail($sformatf("deep_backlog takes +stall=S with S from 0 to %0d", DEEP_BACKLOG_STALL));
        return;
      end
      trial_ticks.push_back(ticks);
      trial_stall.push_back(stall);
    end else begin
      // the deepest stall at every speed, and shorter ones at which release
      // 1.6.1 lost hits at 9, 10 and 11 ticks a cycle
      for (ticks = 7; ticks <= 11; ticks++) begin
        trial_ticks.push_back(ticks);
        trial_stall.push_back(DEEP_BACKLOG_STALL);
      end
      trial_ticks.push_back(10);
      trial_stall.push_back(2371);
      trial_ticks.push_back(9);
      trial_stall.push_back(2292);
      trial_ticks.push_back(10);
      trial_stall.push_back(2200);
      trial_ticks.push_back(11);
      trial_stall.push_back(2208);
    end

    // a reset between trials, since R and F follow each stream
    lost_list = "";
    foreach (trial_ticks[i]) begin
      backlog_trial(trial_ticks[i], trial_stall[i], DEEP_BACKLOG_AFTER,
                    $sformatf("_v%0d_s%0d", trial_ticks[i], trial_stall[i]), lost, problem);
      if (problem != "") problems.push_back(problem);
      lost_list = {lost_list, $sformatf(" %0d", lost)};
    end

    if (problems.size() > 0) fail($sformatf("deep backlog at %s", problems[0]));
    if (problems.size() > 1)
      fail($sformatf("deep backlog: %0d of %0d trials failed, hits lost:%s", problems.size(), trial_ticks.size(),
                     lost_list));
  endtask

  // IDLE EDGE
  // In a chain, hits on groups 2 to 7 complete on six consecutive edges, the last
  // at edge n, so that R is valid and the flush waits for IDLE_TIMEOUT alone.
  // Otherwise a single hit at edge n loads R. Hit b on group 0 completes at n + k.
  // After a chain, c on group 1 follows b by min(IDLE_TIMEOUT, 6) edges, and if b
  // is accepted no flush may start before c.
  task automatic idle_trial(int timeout, int k, bit chain, bit [15:0] base, output bit kept);
    bit [15:0] b;
    bit [15:0] c;
    int        last;
    int        gap;
    int        index;
    out_log.delete();
    b = base + 16'd10;
    c = base + 16'd20;
    gap = timeout < 6 ? timeout : 6;
    last = chain ? 12 : 7;
    if (chain) begin
      for (int g = 2; g < 8; g++) begin
        queue_idle(g, g - 2);
        queue_hit(g, {base + 16'(g - 2), next_payload(g)});
      end
      queue_idle(1, last + k + gap - 7);
      queue_hit(1, {c, next_payload(1)});
    end else begin
      queue_hit(2, {base, next_payload(2)});
    end
    queue_idle(0, last + k - 7);
    queue_hit(0, {b, next_payload(0)});
    drain(timeout + 400, $sformatf("IDLE_TIMEOUT %0d, b at n + %0d", timeout, k));
    link_wait(timeout + 80);

    kept = was_output(0, b);
    if (!chain || !kept) return;
    index = output_index(1, c);
    if (index < 0)
      fail($sformatf("IDLE_TIMEOUT %0d: c dropped %0d edges after b, which was accepted at n + %0d", timeout,
                     gap, k));
    else if (out_log[index].escaped && out_log[index].subtype == 3'd0)
      fail($sformatf("IDLE_TIMEOUT %0d: a flush came between b at n + %0d and c %0d edges later", timeout, k,
                     gap));
  endtask

  function automatic string drop_edge(int first, int last);
    if (first < 0) return $sformatf("no hit dropped up to n + %0d", last);
    return $sformatf("first hit dropped at n + %0d", first);
  endfunction

  task automatic test_idle_edge();
    int        timeouts [5] = '{1, 2, 3, 4, 42};
    int        timeout;
    int        first;
    int        last;
    int        expected;
    bit        kept;
    bit [15:0] base;
    ordering_start();
    set_config(16'd0, 16'd1);
    base = 16'h1000;
    foreach (timeouts[i]) begin
      timeout = timeouts[i];
      reg_write(ADDR_IDLE_TIMEOUT, 16'(timeout));
      link_wait(200);

      // R valid: the edge follows from IDLE_TIMEOUT
      first = -1;
      last = timeout + 6;
      for (int k = timeout > 4 ? timeout - 2 : 1; k <= last; k++) begin
        idle_trial(timeout, k, 1'b1, base, kept);
        base += 16'd1000;
        if (!kept && first < 0) first = k;
      end
      $display("IDLE_TIMEOUT %0d, R valid: %s", timeout, drop_edge(first, last));
      if (first != timeout + 1)
        fail($sformatf("IDLE_TIMEOUT %0d: %s, expected at n + %0d", timeout, drop_edge(first, last), timeout + 1));

      // a single hit after a flush: R becomes valid five edges after it
      expected = timeout + 1 > 6 ? timeout + 1 : 6;
      first = -1;
      last = expected + 2;
      for (int k = expected > 6 ? expected - 2 : 1; k <= last; k++) begin
        idle_trial(timeout, k, 1'b0, base, kept);
        base += 16'd1000;
        if (!kept && first < 0) first = k;
      end
      $display("IDLE_TIMEOUT %0d, single hit: %s", timeout, drop_edge(first, last));
      if (first != expected)
        fail($sformatf("IDLE_TIMEOUT %0d after a single hit: %s, expected at n + %0d", timeout,
                       drop_edge(first, last), expected));
    end
    check_counters("idle edge");
  endtask

  // TEST MODE EXIT
  // test_mode rises and falls with both resets high and the clocks running. The
  // registers must keep their values and the hit path must work on without a reset.
  localparam int TEST_MODE_CYCLES = 64;     // core cycles

  // Switched while clk_link and clk_core are both low, so that the test clock
  // muxes add no edge to the link and SPI domains.
  task automatic set_test_mode(bit value);
    @(negedge clk_link);
    if (clk_core) @(negedge clk_core);
    #(0.1);
    test_mode = value;
  endtask

  task automatic test_test_mode_exit();
    bit [15:0] t;
    int hits_before;
    hits_before = hits_out;
    set_config(16'h0155, 16'h0123);
    reg_write(ADDR_GROUP_ENABLE, 16'h00BD);
    link_wait(20);
    check_config("before test_mode rose");

    set_test_mode(1'b1);
    repeat (TEST_MODE_CYCLES) @(posedge clk_core);
    set_test_mode(1'b0);
    link_wait(4);
    check_config("after test_mode fell");
    expect_reg(ADDR_STATUS, 0, 0, "after test_mode fell");

    // hits on every group, groups 1 and 6 disabled
    t = 16'h0400;
    for (int g = 0; g < 8; g++) begin
      queue_idle(g, g);
      for (int k = 0; k < 4; k++) queue_hit(g, {t + 16'(8 * k + g), next_payload(g)});
    end
    drain(2000, "hits after test_mode fell");
    if (hits_out - hits_before != 24)
      fail($sformatf("%0d hits came out after test_mode fell, expected 24", hits_out - hits_before));
    check_counters("after test_mode fell");
  endtask

  // MAIN SEQUENCE
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("metal_revision=%d", metal_revision) && (metal_revision < 0 || metal_revision > 15))
      fail($sformatf("+metal_revision=%0d is outside the metal field's 0 to 15", metal_revision));
    register_model::metal_revision = 4'(metal_revision);
    rng = new(seed);
    lanes = new(rng);
    model = new();
    regs = model.regs;
    sb = model.sb;
    model.verbose = verbose;
    dec = model.dec;
    for (int g = 0; g < 8; g++) begin
      payload_count[g] = 16'(g * 1000);
      traffic_offset[g] = g;
    end
    $display("run %s, seed %0d, clk_core period %0.3f ns, metal revision %0d", test_name, seed, core_period,
             metal_revision);
    if (test_name == "resets") check_scan_ends();
    power_up();

    case (test_name)
      "throughput":   test_throughput();
      "fullrate":     test_fullrate();
      "latency":      test_latency();
      "virus":        test_virus();
      "sparse":       test_sparse();
      "silence":      test_silence();
      "backpressure": test_backpressure();
      "lateness":     test_lateness();
      "registers":    test_registers();
      "bist":         test_bist();
      "bist_pulse":   test_bist_pulse();
      "bist_clock_stop": test_bist_clock_stop();
      "resets":       test_resets();
      "review":       test_review();
      "guard_stall":  test_guard_stall();
      "forced_count": test_forced_count();
      "forced_other": test_forced_other();
      "forced_node":  test_forced_node();
      "merge_clear":  test_merge_clear();
      "span_late":    test_span_late();
      "tree_floor":   test_tree_floor();
      "inorder_lateness": test_inorder_lateness();
      "span_overload": test_span_overload(seed);
      "disable_held": test_disable_held();
      "late_start":   test_late_start();
      "backlog_drain": test_backlog_drain();
      "deep_backlog": test_deep_backlog();
      "idle_edge":    test_idle_edge();
      "test_mode_exit": test_test_mode_exit();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase

    $display("run %s: %0d hits out, %0d words, largest pin latency %0d link cycles, %0d core cycles",
             test_name, hits_out, words_out, model.pin_latency_max, core_cycle);
    $display("span guard: %0d hits judged sure, %0d unsure", model.guard_sure, model.guard_unsure);
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

endmodule
