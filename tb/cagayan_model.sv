// Reference model of the Cagayan record stream, hit scoreboard and register map.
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
  localparam bit [6:0] ADDR_HITS         = 7'h10;
  localparam bit [6:0] ADDR_DROPS        = 7'h18;
  localparam bit [6:0] ADDR_FRAMING      = 7'h20;
  localparam bit [6:0] ADDR_FORCED       = 7'h28;

  localparam bit [15:0] CHIP_ID_VALUE = 16'hCA61;

  // CHIP CONSTANTS
  localparam int QUEUE_DEPTH   = 256;
  localparam int WINDOW_DEPTH  = 5;
  localparam int BIST_CYCLES   = 2575;
  localparam int FIFO_RECORDS  = 512;
  localparam int SPAN_GUARD    = 16384;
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

  function automatic bit in_span_guard(bit [15:0] t, bit [15:0] last_coded);
    bit [15:0] d;
    d = t - last_coded;
    return d < 16'd16384 || d >= 16'd49152;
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
    return addr <= 7'h09 || (addr >= 7'h10 && addr <= 7'h2F);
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

    static function bit [15:0] reset_value(bit [6:0] addr);
      case (addr)
        ADDR_CHIP_ID:      return CHIP_ID_VALUE;
        ADDR_GROUP_ENABLE: return 16'h00FF;
        ADDR_LATENESS:     return 16'h0040;
        ADDR_IDLE_TIMEOUT: return 16'h0400;
        default:           return 16'h0000;
      endcase
    endfunction

    function bit [15:0] config_value(bit [6:0] addr);
      case (addr)
        ADDR_CHIP_ID:      return CHIP_ID_VALUE;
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

    // span guard G, known to lie between guard_time and R
    bit        guard_valid;
    bit [15:0] guard_time;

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
      last_accept = 0;
      epoch = 0;
      out_epoch = 0;
      epoch_fresh = 1'b0;
      flush_cycle = 0;
      flush_r_valid = 1'b0;
      flush_r = '0;
      flush_open = 1'b0;
      last_out_cycle = 0;
      guard_valid = 1'b0;
      guard_time = '0;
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
      if (done_hit.size() > 0) accept(cycle, done_group, done_hit, done_unsure);
    endfunction

    // R becomes invalid after IDLE_TIMEOUT link cycles without an accepted hit.
    // The flush is acknowledged once the path has drained, which the pins show
    // only once every hit has left; G is cleared then.
    function void idle_check(longint cycle);
      if (r_valid && regs.idle_timeout != 0 && cycle - last_accept >= longint'(regs.idle_timeout) - 2) begin
        epoch++;
        epoch_required[epoch] = 1'b0;
        epoch_fresh = 1'b1;
        flush_cycle = cycle;
        flush_r = r_time;
        flush_r_valid = 1'b1;
        flush_open = 1'b1;
        r_valid = 1'b0;
      end
      if (flush_open && sb.total() == 0 && cycle - last_out_cycle > 40 && cycle - flush_cycle > 40) begin
        flush_open = 1'b0;
        guard_valid = 1'b0;
      end
    endfunction

    // A run announces that every hit up to t has been coded and that B = t has
    // reached the link side. G takes it only if it is newer.
    function void coded(bit [15:0] t);
      if (!guard_valid || ts_diff(t, guard_time) > 0) guard_time = t;
      guard_valid = 1'b1;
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

    // Hits completed at one edge: R follows the newest, then each hit is judged against it.
    function void accept(longint cycle, int groups [$], bit [31:0] hits [$], bit unsure [$]);
      bit        found;
      bit [15:0] newest;
      bit [15:0] t;
      bit        late;
      int        g;
      bit        kept [$];
      bit        maybe [$];
      bit        inside_low;
      bit        inside_high;
      int        lateness;
      lateness = int'(regs.lateness[13:0]);

      // span guard
      // While G is invalid the lowest group's hit loads it and the others of the
      // edge are judged against that hit. A valid G lies between guard_time and
      // R, so a hit inside the guard of both is kept and one outside both is
      // dropped. During a flush every hit may be dropped.
      if (!guard_valid && !flush_open) begin
        guard_time = hits[0][31:16];
        guard_valid = 1'b1;
        if (!r_valid) r_time = guard_time;
      end
      found = 1'b0;
      newest = '0;
      foreach (hits[i]) begin
        t = hits[i][31:16];
        inside_low = !guard_valid || in_span_guard(t, guard_time);
        inside_high = !guard_valid || in_span_guard(t, r_time);
        kept.push_back(inside_low || inside_high);
        maybe.push_back(flush_open || inside_low != inside_high);
        if (!kept[i]) begin
          if (unsure[i]) regs.drops_unc[groups[i]]++;
          else regs.drops_def[groups[i]]++;
          continue;
        end
        if (!found || ts_diff(t, newest) > 0) newest = t;
        found = 1'b1;
      end
      if (!found) return;
      if (flush_open) begin
        foreach (hits[i]) begin
          if (kept[i]) sb.add(groups[i], hits[i], 1'b1, 1'b1, unsure[i], epoch, cycle);
          if (kept[i] && unsure[i]) regs.hits_unc[groups[i]]++;
          else if (kept[i]) regs.hits_def[groups[i]]++;
        end
        return;
      end

      // the first hit after an idle flush finds an empty path if everything has left
      if (epoch_fresh) begin
        epoch_required[epoch] = cycle - flush_cycle > 64 && sb.total() == 0;
        epoch_fresh = 1'b0;
      end
      if (!r_valid || ts_diff(newest, r_time) > 0) r_time = newest;
      r_valid = 1'b1;
      last_accept = cycle;
      if (flush_r_valid && ts_diff(r_time, flush_r) > lateness) flush_r_valid = 1'b0;

      // A hit may leave late if it came beyond LATENESS, if a forced release or a flush
      // can pass it, or if a full window of younger hits of its group can release its head.
      foreach (hits[i]) begin
        if (!kept[i]) continue;
        g = groups[i];
        t = hits[i][31:16];
        late = ts_diff(r_time, t) > lateness || forced_ok[g] ||
               (flush_r_valid && ts_diff(flush_r, t) > 0 && ts_diff(flush_r, t) < SPAN_GUARD) ||
               full_window_younger(t);
        if (sb.group_total(g) >= WINDOW_DEPTH) regs.forced_unc[g]++;
        sb.add(g, hits[i], late, drop_ok[g] | maybe[i], unsure[i], epoch, cycle);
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
      guard_valid = 1'b0;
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
      longint    latency;
      hit = {h.timestamp, h.payload};
      if (crowded()) crowded_last = h.cycle;
      if (!sb.take(h.group, hit, e)) begin
        errors.push_back($sformatf("hit %08h on group %0d was never accepted (escape %0d, subtype %0d)",
                                   hit, h.group, h.escaped, h.subtype));
        return 1'b0;
      end
      last_match_accept = e.accept_cycle;
      last_out_cycle = h.cycle;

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
      for (int g = 0; g < 8; g++) begin
        regs.hits_def[g] -= dropped[g];
        regs.drops_def[g] += dropped[g];
      end
    endfunction
  endclass

endpackage
