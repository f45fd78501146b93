// Switching activity of the merge tree and the delta coder, worked out from the record stream.
package activity_monitor;
  import cagayan_model::*;

  // BOUNDS
  localparam real SWAP_SHARE_MIN = 0.95;     // takes from the other child than at its last take
  localparam real TREE_TOGGLE_MIN = 0.45;    // bits changed by an item load of a node's buffer
  localparam real CODER_TOGGLE_MIN = 0.45;   // bits changed by a record load of the coder

  localparam int ITEM_BITS = 35;
  localparam int CODER_BITS = 64;            // rec0, rec1 and ref_time

  // NODES
  // Node n covers the groups whose upper bits equal its prefix. The tree passes
  // items in the order they leave it, so each node's takes are the stream's hits
  // under its prefix in stream order, and the child is the next group bit.
  typedef struct {
    string    name;
    int       level;                         // 0 root, 1 middle, 2 leaf
    bit [2:0] prefix;
  } node_t;

  function automatic node_t node(int index);
    node_t result;
    if (index == 0) begin
      result = '{"root", 0, 3'd0};
    end else if (index < 3) begin
      result = '{$sformatf("quad%0d", index - 1), 1, 3'(index - 1)};
    end else begin
      result = '{$sformatf("pair%0d", index - 3), 2, 3'(index - 3)};
    end
    return result;
  endfunction

  function automatic bit under(node_t n, bit [2:0] group);
    case (n.level)
      0: return 1'b1;
      1: return group[2] == n.prefix[0];
      default: return group[2:1] == n.prefix[1:0];
    endcase
  endfunction

  function automatic bit [ITEM_BITS-1:0] item(out_hit_t h);
    return {h.timestamp, h.payload, h.group};
  endfunction

  function automatic real share(longint part, longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  // REPORT
  // Takes the hits that left from link cycle window_start to before window_end, prints the figures
  // and returns one line for every bound that is missed.
  function automatic void report(ref out_hit_t hits [$], input longint window_start, input longint window_end,
                                 ref string misses [$]);
    node_t                n;
    bit                   seen;
    bit                   child;
    bit                   last_child;
    bit [ITEM_BITS-1:0]   last_item;
    longint               takes;
    longint               swaps;
    longint               tree_loads = 0;
    longint               tree_toggles = 0;
    longint               coder_loads = 0;
    longint               coder_toggles = 0;
    bit [CODER_BITS-1:0]  coder_state;
    bit [CODER_BITS-1:0]  coder_last;
    bit [15:0]            step;
    bit [23:0]            delta_record;
    real                  swap;
    real                  tree_share;
    real                  coder_share;

    // merge nodes
    for (int index = 0; index < 7; index++) begin
      n = node(index);
      seen = 1'b0;
      takes = 0;
      swaps = 0;
      foreach (hits[i]) begin
        if (hits[i].cycle < window_start || hits[i].cycle >= window_end || !under(n, hits[i].group)) continue;
        child = hits[i].group[2 - n.level];
        takes++;
        if (seen) begin
          if (child != last_child) swaps++;
          tree_loads++;
          tree_toggles += $countones(item(hits[i]) ^ last_item);
        end
        seen = 1'b1;
        last_child = child;
        last_item = item(hits[i]);
      end
      swap = share(swaps, takes - 1);
      $display("FIGURE swap_share_%s %0.3f", n.name, swap);
      if (swap < SWAP_SHARE_MIN)
        misses.push_back($sformatf("%s swaps in %0.3f of its takes (%0d of %0d), bound %0.2f",
                                   n.name, swap, swaps, takes - 1, SWAP_SHARE_MIN));
    end

    // coder registers after each accepted hit
    seen = 1'b0;
    foreach (hits[i]) begin
      if (hits[i].cycle < window_start || hits[i].cycle >= window_end) continue;
      step = hits[i].timestamp - coder_last[15:0];
      delta_record = {hits[i].escaped ? 5'd0 : step[4:0], hits[i].group, hits[i].payload};
      coder_state = {hits[i].escaped ? {5'd31, hits[i].subtype, hits[i].timestamp} : delta_record,
                     delta_record, hits[i].timestamp};
      if (seen) begin
        coder_loads++;
        coder_toggles += $countones(coder_state ^ coder_last);
      end
      seen = 1'b1;
      coder_last = coder_state;
    end

    tree_share = share(tree_toggles, tree_loads * ITEM_BITS);
    coder_share = share(coder_toggles, coder_loads * CODER_BITS);
    $display("FIGURE tree_toggle_share %0.3f", tree_share);
    $display("FIGURE coder_toggle_share %0.3f", coder_share);
    if (tree_loads == 0 || coder_loads == 0)
      misses.push_back("no hit left in the activity window");
    if (tree_share < TREE_TOGGLE_MIN)
      misses.push_back($sformatf("merge tree loads toggle %0.3f of their bits, bound %0.2f",
                                 tree_share, TREE_TOGGLE_MIN));
    if (coder_share < CODER_TOGGLE_MIN)
      misses.push_back($sformatf("coder loads toggle %0.3f of their bits, bound %0.2f",
                                 coder_share, CODER_TOGGLE_MIN));
  endfunction

endpackage
