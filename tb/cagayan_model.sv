// Reference model of the Cagayan record stream, hit scoreboard and register map.

// The bench sets the chip's window depth here, so that the model and the RTL
// it instantiates take the same value.
`ifndef BENCH_WINDOW_DEPTH
`define BENCH_WINDOW_DEPTH 5
`endif

package cagayan_model;

  // REGISTER MAP
  localparam bit [6:0] ADDR_CHIP_ID      = 7'h00;
  localparam bit [6:0] ADDR_GROUP_ENABLE = 7'h01;
  localparam bit [6:0] ADDR_LATENESS     = 7'h02;
  localparam bit [6:0] ADDR_IDLE_TIMEOUT = 7'h03;
  localparam bit [6:0] ADDR_STATUS       = 7'h04;
  localparam bit [6:0] ADDR_BIST_RESULT  = 7'h05;
  localparam bit [6:0] ADDR_LATENCY      = 7'h06;
  localparam bit [6:0] ADDR_FIFO_PEAK    = 7'h07;
  localparam bit [6:0] ADDR_LATE         = 7'h08;
  localparam bit [6:0] ADDR_ESCAPES      = 7'h09;
  localparam bit [6:0] ADDR_REVISION     = 7'h0A;
  localparam bit [6:0] ADDR_HITS         = 7'h10;
  localparam bit [6:0] ADDR_DROPS        = 7'h18;
  localparam bit [6:0] ADDR_FRAMING      = 7'h20;
  localparam bit [6:0] ADDR_FORCED       = 7'h28;

  localparam bit [15:0] CHIP_ID_VALUE = 16'hCA61;
  localparam bit [7:0]  BASE_REVISION = 8'h17;   // base layers with the queue blocks numbered over two laps

  // CHIP CONSTANTS
  localparam int QUEUE_DEPTH   = 256;
  localparam int WINDOW_DEPTH  = `BENCH_WINDOW_DEPTH;
  localparam int BIST_CYCLES   = 2586;    // with the clock switch's entry, 2,583 to 2,590
  localparam int BIST_ACCEPT_TEST  = 13;  // clk_link edge after the fall of bist_en from which ports take hits
  localparam int BIST_ACCEPT_PULSE = 16;  // the same after a pulse shorter than the switch's entry
  localparam int FIFO_RECORDS  = 512;
  localparam longint FLOOR_SPAN   = 32768;  // window above the floor F
  localparam longint FLOOR_BELOW_R = 16384; // F never passes R - 2^14, and loads this far below its hit
  localparam longint FLOOR_STEP   = 1024;   // F and its candidates are kept in steps
  localparam int     FLOOR_MEMORY = 256;    // link cycles
  localparam int MAX_DELTA     = 30;
  localparam int FILL_IDLE     = 16;
  localparam int LATENCY_LIMIT = 9;
  localparam int LATENCY_PLAN  = 7;

  typedef enum int {PORT_ACTIVE, PORT_UNSURE, PORT_IGNORED} port_state_t;

  function automatic int ts_diff(bit [15:0] a, bit [15:0] b);
    bit [15:0] d;
    d = a - b;
    return int'($signed(d));
  endfunction

  // the step of the span guard floor that holds t
  function automatic longint floor_step(longint t);
    return t & ~(FLOOR_STEP - 1);
  endfunction

  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic bit [31:0] spi_command(bit write, bit [6:0] addr, bit [15:0] data);
    return {write, addr, 8'h00, data};
  endfunction

  function automatic bit is_counter(bit [6:0] addr);
    return addr == ADDR_LATE || addr == ADDR_ESCAPES || (addr >= 7'h10 && addr <= 7'h2F);
  endfunction

  function automatic bit is_listed(bit [6:0] addr);
    return addr <= 7'h0A || (addr >= 7'h10 && addr <= 7'h2F);
  endfunction

  // Writable bits of each register, none for RO, RC and unlisted addresses
  function automatic bit [15:0] write_mask(bit [6:0] addr);
    case (addr)
      ADDR_GROUP_ENABLE: return 16'h00FF;
      ADDR_LATENESS:     return 16'h3FFF;
      ADDR_IDLE_TIMEOUT: return 16'hFFFF;
      default:           return 16'h0000;
    endcase
  endfunction

  // RANDOM NUMBERS
  // Own generator so that every simulator draws the same stimulus for a seed.
  class bench_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0) state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in lo..hi inclusive
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction
  endclass

  // PORT LANES
  // Nibbles waiting for each port, one {strobe, nibble} entry a link cycle
  class port_lanes;
    bit [4:0]    slots [8][$];
    bench_random rng;

    function new(bench_random source);
      rng = source;
    endfunction

    function void hit(int g, bit [31:0] value);
      for (int i = 7; i >= 0; i--) slots[g].push_back({i == 7, value[4*i +: 4]});
    endfunction

    // A hit cut short after nibbles nibbles
    function void partial(int g, bit [31:0] value, int nibbles);
      for (int i = 7; i > 7 - nibbles; i--) slots[g].push_back({i == 7, value[4*i +: 4]});
    endfunction

    function void idle(int g, int cycles);
      for (int i = 0; i < cycles; i++) slots[g].push_back({1'b0, 4'(rng.next())});
    endfunction

    function bit [4:0] pop(int g);
      if (slots[g].size() > 0) return slots[g].pop_front();
      return {1'b0, 4'(rng.next())};
    endfunction

    function int size(int g);
      return slots[g].size();
    endfunction

    function bit busy();
      for (int g = 0; g < 8; g++)
        if (slots[g].size() > 0) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // RECORD DECODER
  typedef struct {
    bit [2:0]  group;
    bit [15:0] timestamp;
    bit [15:0] payload;
    bit        escaped;
    bit [2:0]  subtype;
    bit        had_reference;
    longint    cycle;
  } out_hit_t;

  class record_decoder;
    bit [23:0] record;
    int        record_bits;
    bit        filling;
    bit        fresh;
    bit        have_ref;
    bit [15:0] ref_time;
    bit        escape_open;
    bit [2:0]  escape_subtype;
    bit [15:0] escape_time;
    int        escape_count [3];
    int        fill_count;
    out_hit_t  hits [$];
    string     errors [$];

    function new();
      restart();
      foreach (escape_count[i]) escape_count[i] = 0;
      fill_count = 0;
    endfunction

    // The stream restarts at a word boundary with an escape of subtype 0.
    function void restart();
      record = '0;
      record_bits = 0;
      filling = 0;
      fresh = 1;
      have_ref = 0;
      ref_time = '0;
      escape_open = 0;
      escape_subtype = '0;
      escape_time = '0;
    endfunction

    function bit partial();
      return record_bits != 0 || escape_open;
    endfunction

    function int escapes();
      return escape_count[0] + escape_count[1] + escape_count[2];
    endfunction

    function void push_word(bit [31:0] word, longint cycle);
      for (int i = 31; i >= 0; i--) begin
        if (filling) begin
          if (!word[i]) begin
            errors.push_back($sformatf("fill bit %0d is zero in word %08h", i, word));
            filling = 0;
            break;
          end
          continue;
        end
        record = {record[22:0], word[i]};
        record_bits++;
        if (record_bits == 8 && record[7:0] == 8'hFF) begin
          if (i == 24) errors.push_back($sformatf("word %08h is all fill", word));
          if (escape_open) errors.push_back("fill between an escape and its delta record");
          filling = 1;
          record_bits = 0;
          fill_count++;
        end else if (record_bits == 24) begin
          take_record(record, cycle);
          record_bits = 0;
        end
      end
      filling = 0;
    endfunction

    function void take_record(bit [23:0] r, longint cycle);
      bit [4:0] step;
      bit [2:0] field;
      out_hit_t h;
      int diff;

      step = r[23:19];
      field = r[18:16];

      // escape record
      if (step == 5'd31) begin
        if (escape_open) errors.push_back($sformatf("escape %06h follows an open escape", r));
        if (field > 3'd2) begin
          errors.push_back($sformatf("escape %06h has subtype %0d", r, field));
          return;
        end
        if (fresh && field != 3'd0)
          errors.push_back($sformatf("stream opens with escape subtype %0d, not 0", field));
        escape_open = 1;
        escape_subtype = field;
        escape_time = r[15:0];
        escape_count[field]++;
        return;
      end

      // delta record
      if (fresh && !escape_open) begin
        errors.push_back($sformatf("stream opens with delta record %06h", r));
        fresh = 0;
        return;
      end
      h.group = field;
      h.payload = r[15:0];
      h.cycle = cycle;
      h.had_reference = have_ref;
      if (escape_open) begin
        if (step != 0) errors.push_back($sformatf("delta %0d after an escape, not 0", step));
        h.timestamp = escape_time;
        h.escaped = 1;
        h.subtype = escape_subtype;
        diff = ts_diff(escape_time, ref_time);
        case (escape_subtype)
          3'd1: if (!have_ref || diff >= 0)
            errors.push_back($sformatf("late escape of %04h after %04h is not older", escape_time, ref_time));
          3'd2: if (!have_ref || diff <= MAX_DELTA)
            errors.push_back($sformatf("step escape of %04h after %04h (step %0d) needs no escape", escape_time, ref_time, diff));
          default: ;
        endcase
      end else begin
        if (!have_ref) begin
          errors.push_back($sformatf("delta record %06h without a reference", r));
          return;
        end
        h.timestamp = ref_time + 16'(step);
        h.escaped = 0;
        h.subtype = '0;
      end
      escape_open = 0;
      fresh = 0;
      have_ref = 1;
      ref_time = h.timestamp;
      hits.push_back(h);
    endfunction
  endclass

  // HIT SCOREBOARD
  typedef struct {
    int     count;
    bit     late_ok;
    bit     drop_ok;
    bit     unsure;
    int     epoch;
    longint accept_cycle;
  } expect_t;

  class hit_scoreboard;
    expect_t pending [bit [34:0]];
    int      outstanding [8];
    int      optional [8];
    int      lost [8];
    int      lost_late;

    function new();
      foreach (outstanding[g]) begin
        outstanding[g] = 0;
        optional[g] = 0;
        lost[g] = 0;
      end
      lost_late = 0;
    endfunction

    function void add(int group, bit [31:0] hit, bit late_ok, bit drop_ok, bit unsure,
                      int epoch, longint cycle);
      bit [34:0] key;
      expect_t e;
      key = {3'(group), hit};
      if (pending.exists(key)) begin
        e = pending[key];
        e.count++;
        e.late_ok |= late_ok;
        e.drop_ok |= drop_ok;
        e.unsure |= unsure;
      end else begin
        e.count = 1;
        e.late_ok = late_ok;
        e.drop_ok = drop_ok;
        e.unsure = unsure;
        e.epoch = epoch;
        e.accept_cycle = cycle;
      end
      pending[key] = e;
      if (drop_ok || unsure) optional[group]++;
      else outstanding[group]++;
    endfunction

    // Takes one copy of an expected hit, or returns 0 for a hit never accepted
    function bit take(int group, bit [31:0] hit, output expect_t e);
      bit [34:0] key;
      key = {3'(group), hit};
      if (!pending.exists(key)) return 0;
      e = pending[key];
      if (e.drop_ok || e.unsure) optional[group]--;
      else outstanding[group]--;
      if (e.count > 1) begin
        pending[key].count = e.count - 1;
      end else begin
        pending.delete(key);
      end
      return 1;
    endfunction

    function int required();
      int n;
      n = 0;
      foreach (outstanding[g]) n += outstanding[g];
      return n;
    endfunction

    function int total();
      int n;
      n = required();
      foreach (optional[g]) n += optional[g];
      return n;
    endfunction

    // Hits in flight at a reset are lost.
    function void lose_all();
      foreach (pending[key]) begin
        lost[int'(key[34:32])] += pending[key].count;
        if (pending[key].late_ok) lost_late += pending[key].count;
      end
      pending.delete();
      foreach (outstanding[g]) begin
        outstanding[g] = 0;
        optional[g] = 0;
      end
    endfunction

    // Hits that may be dropped and never came out were dropped
    function void settle_drops(ref int dropped [8]);
      bit [34:0] settled [$];
      foreach (dropped[g]) dropped[g] = 0;
      foreach (pending[key]) begin
        if (pending[key].drop_ok) dropped[int'(key[34:32])] += pending[key].count;
        if (pending[key].drop_ok || pending[key].unsure) settled.push_back(key);
      end
      foreach (settled[i]) pending.delete(settled[i]);
      foreach (optional[g]) optional[g] = 0;
    endfunction

    function int group_total(int group);
      return outstanding[group] + optional[group];
    endfunction

    // Hits of a group still on the board that are younger than t
    function int younger_pending(int group, bit [15:0] t);
      int n;
      n = 0;
      foreach (pending[key])
        if (int'(key[34:32]) == group && ts_diff(key[31:16], t) > 0) n += pending[key].count;
      return n;
    endfunction

    function string first_missing();
      foreach (pending[key])
        if (!pending[key].drop_ok && !pending[key].unsure)
          return $sformatf("group %0d hit %08h accepted in link cycle %0d", key[34:32], key[31:0],
                           pending[key].accept_cycle);
      return "none";
    endfunction
  endclass

  // REGISTER MODEL
  class register_model;
    bit [15:0] group_enable;
    bit [15:0] lateness;
    bit [15:0] idle_timeout;
    int        hits_def [8];
    int        hits_unc [8];
    int        drops_def [8];
    int        drops_unc [8];
    int        framing_def [8];
    int        framing_unc [8];
    int        forced_exp [8];
    int        forced_unc [8];
    int        late_base;
    int        late_unc;
    int        escape_base;
    int        escape_unc;
    record_decoder dec;

    // REVISION's metal field follows the top's METAL_REVISION, which a
    // netlist no longer carries, so the bench takes it from +metal_revision.
    static bit [3:0] metal_revision = 4'h0;

    function new(record_decoder stream);
      dec = stream;
      restore();
    endfunction

    static function string name(bit [6:0] addr);
      case (addr)
        ADDR_CHIP_ID:      return "CHIP_ID";
        ADDR_GROUP_ENABLE: return "GROUP_ENABLE";
        ADDR_LATENESS:     return "LATENESS";
        ADDR_IDLE_TIMEOUT: return "IDLE_TIMEOUT";
        ADDR_STATUS:       return "STATUS";
        ADDR_BIST_RESULT:  return "BIST_RESULT";
        ADDR_LATENCY:      return "LATENCY";
        ADDR_FIFO_PEAK:    return "FIFO_PEAK";
        ADDR_LATE:         return "LATE";
        ADDR_ESCAPES:      return "ESCAPES";
        ADDR_REVISION:     return "REVISION";
        default: begin
          case (addr[6:3])
            4'h2: return $sformatf("HITS[%0d]", addr[2:0]);
            4'h3: return $sformatf("DROPS[%0d]", addr[2:0]);
            4'h4: return $sformatf("FRAMING[%0d]", addr[2:0]);
            4'h5: return $sformatf("FORCED[%0d]", addr[2:0]);
            default: return $sformatf("address %02h", addr);
          endcase
        end
      endcase
    endfunction

    static function bit [15:0] revision_value();
      return {BASE_REVISION, 4'h0, metal_revision};
    endfunction

    static function bit [15:0] reset_value(bit [6:0] addr);
      case (addr)
        ADDR_CHIP_ID:      return CHIP_ID_VALUE;
        ADDR_REVISION:     return revision_value();
        ADDR_GROUP_ENABLE: return 16'h00FF;
        ADDR_LATENESS:     return 16'h0040;
        ADDR_IDLE_TIMEOUT: return 16'h0400;
        default:           return 16'h0000;
      endcase
    endfunction

    function bit [15:0] config_value(bit [6:0] addr);
      case (addr)
        ADDR_CHIP_ID:      return CHIP_ID_VALUE;
        ADDR_REVISION:     return revision_value();
        ADDR_GROUP_ENABLE: return group_enable;
        ADDR_LATENESS:     return lateness;
        ADDR_IDLE_TIMEOUT: return idle_timeout;
        default:           return 16'h0000;
      endcase
    endfunction

    // reset values and cleared counters after rst_core_n
    function void restore();
      group_enable = reset_value(ADDR_GROUP_ENABLE);
      lateness = reset_value(ADDR_LATENESS);
      idle_timeout = reset_value(ADDR_IDLE_TIMEOUT);
      clear_all();
    endfunction

    function void clear(bit [6:0] addr);
      int g;
      g = int'(addr[2:0]);
      if (addr == ADDR_LATE) begin
        late_base = dec.escape_count[1];
        late_unc = 0;
      end else if (addr == ADDR_ESCAPES) begin
        escape_base = dec.escapes();
        escape_unc = 0;
      end else begin
        case (addr[6:3])
          4'h2: begin hits_def[g] = 0; hits_unc[g] = 0; end
          4'h3: begin drops_def[g] = 0; drops_unc[g] = 0; end
          4'h4: begin framing_def[g] = 0; framing_unc[g] = 0; end
          4'h5: begin forced_exp[g] = 0; forced_unc[g] = 0; end
          default: ;
        endcase
      end
    endfunction

    function void clear_all();
      clear(ADDR_LATE);
      clear(ADDR_ESCAPES);
      for (int g = 0; g < 8; g++) begin
        clear(ADDR_HITS + 7'(g));
        clear(ADDR_DROPS + 7'(g));
        clear(ADDR_FRAMING + 7'(g));
        clear(ADDR_FORCED + 7'(g));
      end
    endfunction

    // Counters read lo to hi, because events near a reset may or may not count.
    function void range(bit [6:0] addr, output int lo, output int hi);
      int g;
      g = int'(addr[2:0]);
      lo = 0;
      hi = 0;
      if (addr == ADDR_LATE) begin
        lo = dec.escape_count[1] - late_base;
        hi = lo + late_unc;
      end else if (addr == ADDR_ESCAPES) begin
        lo = dec.escapes() - escape_base;
        hi = lo + escape_unc;
      end else begin
        case (addr[6:3])
          4'h2: begin lo = hits_def[g]; hi = lo + hits_unc[g]; end
          4'h3: begin lo = drops_def[g]; hi = lo + drops_unc[g]; end
          4'h4: begin lo = framing_def[g]; hi = lo + framing_unc[g]; end
          4'h5: begin lo = forced_exp[g]; hi = lo + forced_unc[g]; end
          default: ;
        endcase
      end
      lo = saturate(lo);
      hi = saturate(hi);
    endfunction
  endclass

  // CHIP MODEL
  // Follows the ports as the chip should, puts every accepted hit on the scoreboard
  // and judges each hit that leaves against it.
  class chip_model;
    register_model regs;
    hit_scoreboard sb;
    record_decoder dec;
    string         errors [$];

    // group enable as the ports see it
    bit        enable_old [8];
    longint    enable_from [8];
    longint    enable_to [8];

    // resets and BIST
    bit        in_reset;
    longint    reset_start;
    longint    reset_end;
    int        reset_grace;
    int        release_grace;

    // reference R and idle flushes
    bit        r_valid;
    bit [15:0] r_time;
    bit        r_sure_valid;        // newest hit surely accepted, unwrapped, which the chip's R is not behind
    longint    r_sure;
    longint    last_accept;
    int        epoch;
    int        out_epoch;
    bit        epoch_required [int];
    bit        epoch_fresh;
    longint    flush_cycle;
    bit        flush_r_valid;
    bit [15:0] flush_r;
    bit        flush_open;          // idle flush not yet known to be acknowledged
    longint    last_out_cycle;

    // Span guard floor F. It loads 2^14 below the step of the newest hit of its
    // edge and never moves down until the next flush or reset, so it lies
    // between the larger of floor_low() and that load, and floor_high(). While
    // the chip may have missed every hit since F became invalid, F may load
    // again, and the lowest load counts.
    bit        floor_valid;
    bit        floor_unloaded;      // F may still be invalid although floor_valid is set
    longint    load_edge_low [$];   // lowest load of each edge that may have loaded F
    int        load_edge_of [bit [34:0]];  // the edge of each unsure hit among them
    bit        floor_doubt;         // a hit may have loaded F during a flush the pins cannot place
    longint    flush_loaders [$];   // hits that may have loaded F since the flush began
    bit        guard_unknown;       // a run that cannot follow F: every hit may be kept or dropped
    int        guard_sure;          // hits whose fate at the guard the model knows
    int        guard_unsure;
    bit        verbose;             // list every hit left unsure

    // Values F may have been set from, each with the link cycle up to which it
    // could be taken. While a queue may hold a backlog they are kept as a running
    // minimum until every group has held at most WINDOW_DEPTH hits for FLOOR_MEMORY cycles.
    // The core rounds a held hit's distance behind R up to whole steps, so a hit
    // h can set F as low as floor_step(h) - FLOOR_STEP, and R as low as
    // floor_step(R) - 2^14.
    longint    floor_history [$];
    longint    floor_history_cycle [$];
    bit        backlog;
    longint    backlog_low;
    longint    calm_since;
    bit        floor_kept_valid;    // F never moves down, so a bound once found holds
    longint    floor_kept;

    // unwrapped times of the hits held, and of the last one out
    int        held_times [longint];
    longint    held_at [bit [34:0]][$];
    bit        last_out_valid;
    longint    last_out_time;

    // Every judged hit gets the unwrapped time nearest to R, or after a flush or
    // reset nearest to the hit that loads F, itself the next one forward. A
    // record is late exactly when its hit is older than the one before it in
    // that time.
    longint    r_unwrapped;
    longint    unwrapped [bit [34:0]];
    bit        out_unwrapped_valid;
    longint    out_unwrapped;

    // a group with a full window and a queued hit, which may release by force
    longint    crowded_last;

    // exceptions that a run announces
    bit [7:0]  forced_ok;
    bit [7:0]  drop_ok;

    // port receivers
    int        rx_count [8];
    bit [31:0] rx_bits [8];
    bit        rx_unsure [8];

    // pin latency in link cycles
    int        pin_latency_limit;
    longint    pin_latency_max;
    longint    last_match_accept;

    function new();
      dec = new();
      sb = new();
      regs = new(dec);
      for (int g = 0; g < 8; g++) begin
        enable_old[g] = 1'b1;
        enable_from[g] = -100;
        enable_to[g] = -100;
        rx_count[g] = 0;
        rx_bits[g] = '0;
        rx_unsure[g] = 1'b0;
      end
      in_reset = 1'b1;
      reset_start = 0;
      reset_end = -100;
      reset_grace = 6;
      release_grace = 4;
      r_valid = 1'b0;
      r_time = '0;
      r_sure_valid = 1'b0;
      r_sure = 0;
      last_accept = 0;
      epoch = 0;
      out_epoch = 0;
      epoch_fresh = 1'b0;
      flush_cycle = 0;
      flush_r_valid = 1'b0;
      flush_r = '0;
      flush_open = 1'b0;
      last_out_cycle = 0;
      floor_valid = 1'b0;
      floor_unloaded = 1'b0;
      floor_doubt = 1'b0;
      guard_unknown = 1'b0;
      guard_sure = 0;
      guard_unsure = 0;
      verbose = 1'b0;
      backlog = 1'b0;
      backlog_low = 0;
      calm_since = 0;
      floor_kept_valid = 1'b0;
      floor_kept = 0;
      last_out_valid = 1'b0;
      last_out_time = 0;
      r_unwrapped = 0;
      out_unwrapped_valid = 1'b0;
      out_unwrapped = 0;
      crowded_last = -1;
      forced_ok = '0;
      drop_ok = '0;
      pin_latency_limit = 0;
      pin_latency_max = 0;
      last_match_accept = 0;
    endfunction

    // A register write as the chip takes it when spi_cs_n rises in link cycle cycle
    function void write(bit [6:0] addr, bit [15:0] value, longint cycle);
      bit [15:0] old_enable;
      case (addr)
        ADDR_GROUP_ENABLE: begin
          old_enable = regs.group_enable;
          regs.group_enable = value & write_mask(addr);
          for (int g = 0; g < 8; g++) begin
            if (old_enable[g] != regs.group_enable[g]) begin
              enable_old[g] = old_enable[g];
              enable_from[g] = cycle - 1;
              enable_to[g] = cycle + 10;
            end
          end
        end
        ADDR_LATENESS:     regs.lateness = value & write_mask(addr);
        ADDR_IDLE_TIMEOUT: regs.idle_timeout = value & write_mask(addr);
        default: if (is_counter(addr)) regs.clear(addr);
      endcase
    endfunction

    function port_state_t port_state(int g, longint cycle);
      port_state_t state;
      bit enabled;
      state = PORT_ACTIVE;
      if (in_reset && cycle > reset_start + reset_grace) return PORT_IGNORED;
      if (cycle >= reset_start - 2 && cycle <= reset_start + reset_grace) state = PORT_UNSURE;
      if (!in_reset && cycle > reset_end && cycle <= reset_end + release_grace) state = PORT_UNSURE;
      if (!in_reset && cycle <= reset_end && cycle > reset_start + reset_grace) return PORT_IGNORED;
      if (cycle >= enable_from[g] && cycle <= enable_to[g]) return PORT_UNSURE;
      enabled = cycle < enable_from[g] ? enable_old[g] : regs.group_enable[g];
      if (!enabled) return PORT_IGNORED;
      return state;
    endfunction

    // One link edge on all eight ports.
    function void port_edge(longint cycle, bit [7:0] strobe, bit [31:0] nibbles);
      port_state_t state;
      bit [3:0]    nibble;
      int          done_group [$];
      bit [31:0]   done_hit [$];
      bit          done_unsure [$];
      for (int g = 0; g < 8; g++) begin
        state = port_state(g, cycle);
        nibble = nibbles[4*g +: 4];
        if (state == PORT_IGNORED) begin
          rx_count[g] = 0;
          continue;
        end
        if (strobe[g]) begin
          if (rx_count[g] >= 1 && rx_count[g] <= 7) begin
            if (state == PORT_UNSURE || rx_unsure[g]) regs.framing_unc[g]++;
            else regs.framing_def[g]++;
          end
          rx_count[g] = 1;
          rx_bits[g] = {28'h0, nibble};
          rx_unsure[g] = state == PORT_UNSURE;
        end else if (rx_count[g] >= 1 && rx_count[g] <= 7) begin
          rx_bits[g] = {rx_bits[g][27:0], nibble};
          rx_count[g]++;
          if (state == PORT_UNSURE) rx_unsure[g] = 1'b1;
          if (rx_count[g] == 8) begin
            done_group.push_back(g);
            done_hit.push_back(rx_bits[g]);
            done_unsure.push_back(rx_unsure[g]);
          end
        end
      end
      idle_check(cycle);
      floor_memory(cycle);
      if (done_hit.size() > 0) accept(cycle, done_group, done_hit, done_unsure);
    endfunction

    // R becomes invalid after IDLE_TIMEOUT link cycles without an accepted hit,
    // so a hit that completes IDLE_TIMEOUT + 1 edges after the last accepted one
    // is dropped. After a flush the chip's R becomes valid only five edges after
    // the first hit, which can only delay the flush. The flush is acknowledged
    // once the path has drained, which the pins show only once every hit has
    // left. F is invalid from the flush on, unless a hit taken while the flush
    // was open may have loaded it again.
    function void idle_check(longint cycle);
      if (r_valid && regs.idle_timeout != 0 && cycle - last_accept >= longint'(regs.idle_timeout) + 1) begin
        epoch++;
        epoch_required[epoch] = 1'b0;
        epoch_fresh = 1'b1;
        flush_cycle = cycle;
        flush_r = r_time;
        flush_r_valid = 1'b1;
        flush_open = 1'b1;
        r_valid = 1'b0;
        floor_valid = 1'b0;
        floor_doubt = 1'b0;
        flush_loaders.delete();
        floor_forget();
      end
      if (flush_open && sb.total() == 0 && cycle - last_out_cycle > 40 && cycle - flush_cycle > 40) begin
        flush_open = 1'b0;
        floor_doubt = flush_loaders.size() > 0;
        flush_loaders.delete();
      end
    endfunction

    // FLOOR BOUNDS
    function void floor_note(longint value, longint cycle);
      floor_history.push_back(value);
      floor_history_cycle.push_back(cycle);
    endfunction

    function void floor_forget();
      floor_history.delete();
      floor_history_cycle.delete();
      backlog = 1'b0;
      calm_since = -1;
      floor_kept_valid = 1'b0;
      r_sure_valid = 1'b0;
      load_edge_low.delete();
      load_edge_of.delete();
    endfunction

    // An unsure hit of a loading edge has reached the pins, so the chip had
    // loaded F by that edge, and the later edges drop out.
    function void floor_received(int edge_index);
      longint lowest;
      lowest = load_edge_low[0];
      for (int e = 1; e <= edge_index; e++) if (load_edge_low[e] < lowest) lowest = load_edge_low[e];
      if (floor_kept_valid && lowest > floor_kept) floor_kept = lowest;
      floor_unloaded = 1'b0;
      while (load_edge_low.size() > edge_index + 1) void'(load_edge_low.pop_back());
    endfunction

    // Ages the values F may have been set from and follows the backlog.
    function void floor_memory(longint cycle);
      if (crowded()) begin
        if (!backlog) begin
          backlog = 1'b1;
          backlog_low = longint'(1) << 62;
        end
        calm_since = -1;
      end else if (calm_since < 0) begin
        calm_since = cycle;
      end else if (backlog && cycle - calm_since >= FLOOR_MEMORY) begin
        backlog = 1'b0;
      end
      while (floor_history.size() > 0 && floor_history_cycle[0] < cycle - FLOOR_MEMORY) begin
        if (backlog && floor_history[0] < backlog_low) backlog_low = floor_history[0];
        void'(floor_history.pop_front());
        void'(floor_history_cycle.pop_front());
      end
    endfunction

    function longint hit_floor(longint t);
      return floor_step(t) - FLOOR_STEP;
    endfunction

    function longint r_floor(longint r);
      return floor_step(r) - FLOOR_BELOW_R;
    endfunction

    // F is at least the lowest value it can have been set from lately. A hit
    // that may have been dropped may have run the model's R ahead of the chip's,
    // so R's part comes from the newest hit surely accepted.
    function longint floor_low();
      longint low;
      longint lowest;
      if (r_sure_valid) low = r_floor(r_sure);
      else low = r_valid ? -(longint'(1) << 62) : longint'(1) << 62;
      if (last_out_valid && hit_floor(last_out_time) < low) low = hit_floor(last_out_time);
      if (held_times.first(lowest) && hit_floor(lowest) < low) low = hit_floor(lowest);
      foreach (floor_history[i]) if (floor_history[i] < low) low = floor_history[i];
      if (backlog && backlog_low < low) low = backlog_low;
      return low;
    endfunction

    // F lies 2^14 or more below R, and at or below the coder reference B, on a
    // whole step. B is the last hit coded, so either a hit still held or the
    // last one out.
    function longint floor_high();
      longint high;
      longint coded;
      longint highest;
      high = r_valid ? r_unwrapped - FLOOR_BELOW_R : longint'(1) << 62;
      coded = last_out_valid ? last_out_time : -(longint'(1) << 62);
      if (held_times.last(highest) && highest > coded) coded = highest;
      if ((last_out_valid || held_times.size() > 0) && coded < high) high = coded;
      return floor_step(high);
    endfunction

    function void held_add(bit [34:0] key, longint time_value);
      held_at[key].push_back(time_value);
      if (held_times.exists(time_value)) held_times[time_value]++;
      else held_times[time_value] = 1;
    endfunction

    function void held_remove(bit [34:0] key);
      longint time_value;
      if (!held_at.exists(key) || held_at[key].size() == 0) return;
      time_value = held_at[key].pop_front();
      if (held_at[key].size() == 0) held_at.delete(key);
      if (held_times.exists(time_value)) begin
        held_times[time_value]--;
        if (held_times[time_value] <= 0) held_times.delete(time_value);
      end
    endfunction

    // after the scoreboard let hits go without their leaving the pins
    function void held_follow();
      bit [34:0] keys [$];
      foreach (held_at[key]) keys.push_back(key);
      foreach (keys[i]) begin
        if (!sb.pending.exists(keys[i])) while (held_at.exists(keys[i])) held_remove(keys[i]);
        else while (held_at[keys[i]].size() > sb.pending[keys[i]].count) held_remove(keys[i]);
      end
    endfunction

    function bit crowded();
      for (int g = 0; g < 8; g++)
        if (sb.group_total(g) > WINDOW_DEPTH) return 1'b1;
      return 1'b0;
    endfunction

    function bit full_window_younger(bit [15:0] t);
      for (int g = 0; g < 8; g++)
        if (sb.younger_pending(g, t) >= WINDOW_DEPTH) return 1'b1;
      return 1'b0;
    endfunction

    // GUARD DECISIONS
    // The guard's tree over the groups in pairs, then pairs of pairs: of two
    // hits the one whose step lies 0 to 31 steps ahead of the other's, a tie
    // keeping the higher group. Gives the index into hits.
    function int newer_hit(bit [31:0] hits [$], int first, int second);
      bit [5:0] difference;
      if (second < 0) return first;
      if (first < 0) return second;
      difference = hits[second][31:26] - hits[first][31:26];
      return difference[5] ? first : second;
    endfunction

    function int newest_loader(int groups [$], bit [31:0] hits [$]);
      int node [8];
      foreach (node[g]) node[g] = -1;
      foreach (hits[i]) node[groups[i]] = i;
      for (int width = 8; width > 1; width /= 2)
        for (int k = 0; k < width / 2; k++) node[k] = newer_hit(hits, node[2 * k], node[2 * k + 1]);
      return node[0];
    endfunction

    // F as the edge would load it from each set of its hits that the chip may
    // have received, every sure hit among them. none tells that the chip may
    // have received no hit at all.
    function void edge_loads(int groups [$], bit [31:0] hits [$], bit unsure [$], longint times [$],
                             output longint loads [$], output bit none);
      int        chance [$];
      int        set_groups [$];
      bit [31:0] set_hits [$];
      longint    set_times [$];
      bit        present;
      longint    load;
      foreach (unsure[i]) if (unsure[i]) chance.push_back(i);
      none = chance.size() == hits.size();
      loads.delete();
      for (int mask = 0; mask < (1 << chance.size()); mask++) begin
        set_groups.delete();
        set_hits.delete();
        set_times.delete();
        foreach (hits[i]) begin
          present = !unsure[i];
          foreach (chance[j]) if (chance[j] == i) present = mask[j];
          if (!present) continue;
          set_groups.push_back(groups[i]);
          set_hits.push_back(hits[i]);
          set_times.push_back(times[i]);
        end
        if (set_hits.size() == 0) continue;
        load = floor_step(set_times[newest_loader(set_groups, set_hits)]) - FLOOR_BELOW_R;
        if (!(load inside {loads})) loads.push_back(load);
      end
    endfunction

    // Less than 32 steps above F keeps a hit, counted modulo 64 as the chip does.
    function bit guard_keeps(bit [15:0] t, longint floor);
      bit [5:0] distance;
      distance = t[15:10] - 6'(floor / FLOOR_STEP);
      return !distance[5];
    endfunction

    // Whether every F from low to high keeps t, and whether none does.
    function void guard_range(bit [15:0] t, longint low, longint high, output bit every, output bit none);
      every = low <= high && high - low < 64 * FLOOR_STEP;
      none = every;
      for (longint floor = low; floor <= high && (every || none); floor += FLOOR_STEP) begin
        if (guard_keeps(t, floor)) none = 1'b0;
        else every = 1'b0;
      end
    endfunction

    // Hits completed at one edge: R follows the newest, then each hit is judged against it.
    function void accept(longint cycle, int groups [$], bit [31:0] hits [$], bit unsure [$]);
      bit        found;
      bit [15:0] newest;
      bit [15:0] t;
      bit        late;
      int        g;
      bit        kept [$];
      bit        maybe [$];
      bit        load;
      bit        loaded;
      bit        doubtful;
      bit        none;
      int        loader;
      longint    loads [$];
      bit        sure_kept;
      bit        sure_dropped;
      bit        every;
      bit        never;
      longint    low;
      longint    high;
      int        lateness;
      longint    base;
      bit [15:0] forward;
      longint    times [$];
      longint    newest_unwrapped;
      lateness = int'(regs.lateness[13:0]);

      // unwrapped times
      loader = newest_loader(groups, hits);
      forward = hits[loader][31:16] - r_unwrapped[15:0];
      base = r_valid ? r_unwrapped : r_unwrapped + longint'(forward);
      foreach (hits[i]) times.push_back(base + longint'(ts_diff(hits[i][31:16], base[15:0])));

      // span guard
      // While F is invalid the edge's newest hit loads it 2^14 below its step,
      // and the hits of that edge are judged against it. Afterwards F lies
      // between the bounds. A hit is sure only if every F that the chip may
      // have agrees. While a flush may be open every hit may be dropped, and
      // the edge may load F if no earlier one has.
      if (guard_unknown) floor_doubt = 1'b1;
      doubtful = 1'b0;
      foreach (unsure[i]) doubtful |= unsure[i];
      edge_loads(groups, hits, unsure, times, loads, none);
      loaded = floor_valid;
      load = (!floor_valid || floor_unloaded) && !flush_open && !floor_doubt;
      if (load) begin
        if (!loaded) begin
          floor_forget();
          floor_kept = loads[0];
          last_out_valid = 1'b0;
        end
        load_edge_low.push_back(loads[0]);
        foreach (loads[k]) begin
          floor_note(loads[k], cycle);
          if (loads[k] < floor_kept) floor_kept = loads[k];
          if (loads[k] < load_edge_low[$]) load_edge_low[$] = loads[k];
        end
        floor_kept_valid = 1'b1;
        floor_unloaded = none && (floor_unloaded || !loaded);
        floor_valid = 1'b1;
      end
      low = floor_low();
      high = floor_high();
      if (floor_kept_valid && floor_kept > low) low = floor_kept;
      if (loaded && !load && !flush_open && !floor_doubt) floor_kept = low;
      foreach (hits[i]) begin
        if (guard_unknown || (!r_valid && doubtful)) unwrapped.delete({3'(groups[i]), hits[i]});
        else unwrapped[{3'(groups[i]), hits[i]}] = times[i];
        if (load_edge_of.exists({3'(groups[i]), hits[i]})) load_edge_of[{3'(groups[i]), hits[i]}] = -1;
        else if (load && unsure[i]) load_edge_of[{3'(groups[i]), hits[i]}] = load_edge_low.size() - 1;
      end

      found = 1'b0;
      newest = '0;
      newest_unwrapped = 0;
      foreach (hits[i]) begin
        t = hits[i][31:16];
        sure_kept = !flush_open;
        sure_dropped = 1'b1;
        if (floor_doubt || (flush_open && flush_loaders.size() > 0)) begin
          sure_kept = 1'b0;
          sure_dropped = 1'b0;
        end else if (flush_open || load) begin
          foreach (loads[k]) begin
            sure_kept &= guard_keeps(t, loads[k]);
            sure_dropped &= !guard_keeps(t, loads[k]);
          end
        end
        if (loaded && !flush_open && !floor_doubt) begin
          guard_range(t, low, high, every, never);
          sure_kept &= every;
          sure_dropped &= never;
        end
        kept.push_back(!sure_dropped);
        maybe.push_back(!sure_kept && !sure_dropped);
        if (maybe[i]) guard_unsure++;
        else guard_sure++;
        if (maybe[i] && verbose)
          $display("span guard: hit %08h on group %0d in link cycle %0d unsure, F from %0d to %0d, %0d loads%s%s%s",
                   hits[i], groups[i], cycle, low - r_unwrapped, high - r_unwrapped, load ? loads.size() : 0,
                   flush_open ? " flush" : "", floor_doubt ? " doubt" : "", backlog ? " backlog" : "");
        if (sure_kept && !unsure[i] && !drop_ok[groups[i]] && (!r_sure_valid || times[i] > r_sure)) begin
          if (r_sure_valid) floor_note(r_floor(r_sure), cycle);
          r_sure = times[i];
          r_sure_valid = 1'b1;
        end
        if (!kept[i]) begin
          if (unsure[i]) regs.drops_unc[groups[i]]++;
          else regs.drops_def[groups[i]]++;
          continue;
        end
        if (!found || ts_diff(t, newest) > 0) begin
          newest = t;
          newest_unwrapped = times[i];
        end
        found = 1'b1;
        floor_note(hit_floor(times[i]), cycle);
      end
      if (flush_open) flush_loaders.push_back(times[loader]);
      if (!found) return;
      // Hits that the chip takes after an unseen acknowledgement start a new R,
      // and their own idle flush must count as one.
      if (flush_open) begin
        foreach (hits[i]) begin
          if (kept[i]) sb.add(groups[i], hits[i], 1'b1, 1'b1, unsure[i], epoch, cycle);
          if (kept[i]) held_add({3'(groups[i]), hits[i]}, times[i]);
          if (kept[i] && unsure[i]) regs.hits_unc[groups[i]]++;
          else if (kept[i]) regs.hits_def[groups[i]]++;
        end
        if (!r_valid || ts_diff(newest, r_time) > 0) begin
          if (r_valid) floor_note(r_floor(r_unwrapped), cycle);
          r_time = newest;
          r_unwrapped = newest_unwrapped;
        end
        r_valid = 1'b1;
        last_accept = cycle;
        return;
      end

      // the first hit after an idle flush finds an empty path if everything has left
      if (epoch_fresh) begin
        epoch_required[epoch] = cycle - flush_cycle > 64 && sb.total() == 0;
        epoch_fresh = 1'b0;
      end
      if (!r_valid || ts_diff(newest, r_time) > 0) begin
        r_time = newest;
        r_unwrapped = newest_unwrapped;
      end
      r_valid = 1'b1;
      last_accept = cycle;
      if (flush_r_valid && ts_diff(r_time, flush_r) > lateness) flush_r_valid = 1'b0;

      // A hit may leave late if it came beyond LATENESS, if a forced release or a flush
      // can pass it, or if a full window of younger hits of its group can release its head.
      foreach (hits[i]) begin
        if (!kept[i]) continue;
        g = groups[i];
        t = hits[i][31:16];
        late = ts_diff(r_time, t) > lateness || forced_ok[g] || guard_unknown ||
               (flush_r_valid && ts_diff(flush_r, t) > 0) ||
               full_window_younger(t);
        if (sb.group_total(g) >= WINDOW_DEPTH) regs.forced_unc[g]++;
        sb.add(g, hits[i], late, drop_ok[g] | maybe[i], unsure[i], epoch, cycle);
        held_add({3'(g), hits[i]}, times[i]);
        if (unsure[i]) regs.hits_unc[g]++;
        else regs.hits_def[g]++;
      end
      if (crowded()) crowded_last = cycle;
    endfunction

    function void reset_begin(longint cycle, int grace);
      if (in_reset) return;
      in_reset = 1'b1;
      reset_start = cycle;
      reset_grace = grace;
    endfunction

    // Everything in flight is lost, and the stream restarts with an escape of subtype 0.
    function void reset_finish(longint cycle, bit registers_cleared, int grace);
      int lost_before;
      int lost_after;
      int late_before;
      lost_before = 0;
      lost_after = 0;
      foreach (sb.lost[g]) lost_before += sb.lost[g];
      late_before = sb.lost_late;
      in_reset = 1'b0;
      reset_end = cycle;
      release_grace = grace;
      sb.lose_all();
      foreach (sb.lost[g]) lost_after += sb.lost[g];
      regs.escape_unc += lost_after - lost_before;
      regs.late_unc += sb.lost_late - late_before;
      dec.restart();
      epoch++;
      out_epoch = epoch - 1;
      epoch_fresh = 1'b0;
      r_valid = 1'b0;
      flush_r_valid = 1'b0;
      flush_open = 1'b0;
      floor_valid = 1'b0;
      floor_doubt = 1'b0;
      flush_loaders.delete();
      floor_forget();
      held_at.delete();
      held_times.delete();
      last_out_valid = 1'b0;
      out_unwrapped_valid = 1'b0;
      crowded_last = -1;
      if (registers_cleared) begin
        regs.restore();
        for (int g = 0; g < 8; g++) begin
          enable_from[g] = -100;
          enable_to[g] = -100;
        end
      end
    endfunction

    // A hit at the pins against the scoreboard, the order rules and the latency bound.
    function bit check_hit(out_hit_t h);
      expect_t   e;
      bit [31:0] hit;
      bit [34:0] key;
      bit        late;
      longint    latency;
      hit = {h.timestamp, h.payload};
      key = {h.group, hit};
      if (crowded()) crowded_last = h.cycle;

      // late in unwrapped time, hits the model dropped included
      late = h.escaped && h.subtype == 3'd1;
      if (h.escaped && h.subtype == 3'd0) out_unwrapped_valid = 1'b0;
      if (unwrapped.exists(key)) begin
        if (out_unwrapped_valid && late && unwrapped[key] >= out_unwrapped)
          errors.push_back($sformatf("hit %08h on group %0d escaped as late, but it is %0d ticks newer than the hit before it",
                                     hit, h.group, unwrapped[key] - out_unwrapped));
        if (out_unwrapped_valid && !late && unwrapped[key] < out_unwrapped)
          errors.push_back($sformatf("hit %08h on group %0d coded as newer than the hit before it, but it is %0d ticks older",
                                     hit, h.group, out_unwrapped - unwrapped[key]));
        out_unwrapped = unwrapped[key];
        out_unwrapped_valid = 1'b1;
      end else begin
        out_unwrapped_valid = 1'b0;
      end
      if (!sb.take(h.group, hit, e)) begin
        errors.push_back($sformatf("hit %08h on group %0d was never accepted (escape %0d, subtype %0d)",
                                   hit, h.group, h.escaped, h.subtype));
        return 1'b0;
      end
      last_match_accept = e.accept_cycle;
      last_out_cycle = h.cycle;
      if (last_out_valid) floor_note(hit_floor(last_out_time), h.cycle);
      last_out_valid = held_at.exists(key);
      if (last_out_valid) last_out_time = held_at[key][0];
      held_remove(key);
      if (load_edge_of.exists(key) && load_edge_of[key] >= 0 && load_edge_of[key] < load_edge_low.size())
        floor_received(load_edge_of[key]);

      // order
      // A forced release can make hits of any group late that were in the chip
      // while some group's window was full with a hit queued.
      if (h.escaped && h.subtype == 3'd1 && !e.late_ok && crowded_last < e.accept_cycle)
        errors.push_back($sformatf("hit %08h on group %0d left late though it came within LATENESS", hit, h.group));
      if (h.escaped && h.subtype == 3'd0 && h.had_reference && e.epoch <= out_epoch)
        errors.push_back($sformatf("hit %08h escaped with subtype 0 without a reset or idle flush", hit));
      if (e.epoch > out_epoch && epoch_required.exists(e.epoch) && epoch_required[e.epoch] &&
          !(h.escaped && h.subtype == 3'd0))
        errors.push_back($sformatf("first hit %08h after an idle flush is not escaped with subtype 0", hit));
      if (e.epoch > out_epoch) out_epoch = e.epoch;

      // pin latency
      latency = h.cycle - e.accept_cycle;
      if (latency > pin_latency_max) pin_latency_max = latency;
      if (pin_latency_limit > 0 && latency > pin_latency_limit)
        errors.push_back($sformatf("hit %08h on group %0d took %0d link cycles to the pins (limit %0d)",
                                   hit, h.group, latency, pin_latency_limit));
      return 1'b1;
    endfunction

    // after a drain
    function void settle_drops();
      int dropped [8];
      sb.settle_drops(dropped);
      held_follow();
      for (int g = 0; g < 8; g++) begin
        regs.hits_def[g] -= dropped[g];
        regs.drops_def[g] += dropped[g];
      end
    endfunction
  endclass

endpackage
