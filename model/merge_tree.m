const
  LEAVES: 4;                -- 4 leaves in two levels, or 3 leaves (root over a node and a leaf)
  WINDOW_DEPTH: 2;
  BUFFER_DEPTH: 2;
  STAMPS: 16;
  HALF: 8;
  LATENESS: 1;
  AHEAD: 2;                 -- largest step of a new hit past the newest one
  MAX_ITEMS: 3;             -- traffic bound: items in the leaves and the tree at once
  CHECK_DRAIN: true;        -- every state drains once inputs stop
  DRAIN_LIMIT: 40;          -- cycles allowed for the drain

  REGISTERED_CLEAR: false;  -- a node's clear output taken from a flop
  FORCED_RELEASES: false;   -- a queue may take a hit while its window fills
  COVER_THROUGHPUT: false;  -- fail once the throughput check has had a full run
  R_KEEPS_UP: false;        -- R follows the newest hit in every cycle

type
  stamp: 0..STAMPS-1;
  offset: -HALF..HALF-1;
  leaf_id: 0..LEAVES-1;
  node_id: 0..2;
  source: 0..LEAVES+2;      -- a leaf, or node LEAVES + n
  item_count: 0..MAX_ITEMS;

  item: record
    ts: stamp;
    leaf: leaf_id;
    seq: boolean;           -- alternates per leaf as items leave it
    forced: boolean;        -- left a full window whose queue held a hit
    displaced: boolean;     -- in the queue during a forced release and older
  end;

var
  -- LEAVES
  window: array [leaf_id] of array [0..WINDOW_DEPTH-1] of item;
  w_count: array [leaf_id] of 0..WINDOW_DEPTH;
  queued: array [leaf_id] of boolean;
  queue: array [leaf_id] of item;
  in_flight: array [leaf_id] of boolean;
  flight: array [leaf_id] of item;
  leaf_seq: array [leaf_id] of boolean;

  -- NODES
  buffer: array [node_id] of array [0..BUFFER_DEPTH-1] of item;
  b_count: array [node_id] of 0..BUFFER_DEPTH;
  clear_q: array [node_id] of boolean;

  -- TIME
  r_core: stamp;            -- R as the windows see it
  newest: stamp;            -- newest hit sent
  flush: boolean;

  -- CHECKS
  items: item_count;
  expect_seq: array [leaf_id] of boolean;
  order_valid: boolean;
  order_ref: stamp;
  full_run: 0..2;


-- ARITHMETIC

function diff(a: stamp; b: stamp): offset;
var d: stamp;
begin
  d := (a + STAMPS - b) % STAMPS;
  if d >= HALF then
    return d - STAMPS;
  end;
  return d;
end;


-- TREE SHAPE

function nodes(): 0..3;
begin
  return (LEAVES = 4) ? 3 : 2;
end;

function child(n: node_id; right: boolean): source;
begin
  if n = 0 then
    if right then
      return (LEAVES = 4) ? LEAVES + 2 : 2;
    end;
    return LEAVES + 1;
  elsif n = 1 then
    return right ? 1 : 0;
  end;
  return right ? 3 : 2;
end;

function is_leaf(s: source): boolean;
begin
  return s < LEAVES;
end;


-- LEAF STATUS

function queue_idle(l: leaf_id): boolean;
begin
  return !queued[l] & !in_flight[l];
end;

function full(l: leaf_id): boolean;
begin
  return w_count[l] = WINDOW_DEPTH;
end;

function r_test(l: leaf_id): boolean;
begin
  return flush | diff(r_core, window[l][0].ts) >= LATENESS;
end;

function leaf_valid(l: leaf_id): boolean;
begin
  if w_count[l] = 0 then
    return false;
  end;
  return (r_test(l) & (queue_idle(l) | full(l))) | (full(l) & queued[l]);
end;

function leaf_clear(l: leaf_id): boolean;
begin
  return !leaf_valid(l) & queue_idle(l);
end;


-- NODE STATUS

function src_valid(s: source): boolean;
begin
  if is_leaf(s) then
    return leaf_valid(s);
  end;
  return b_count[s - LEAVES] > 0;
end;

function src_item(s: source): item;
begin
  if is_leaf(s) then
    return window[s][0];
  end;
  return buffer[s - LEAVES][0];
end;

-- The combinational clear of a node follows the live clears of its
-- children, so no item is out of its sight.
function comb_clear(n: node_id): boolean;
var
  c: source;
  seen: boolean;
begin
  if b_count[n] > 0 then
    return false;
  end;
  seen := true;
  for right: boolean do
    c := child(n, right);
    if is_leaf(c) then
      seen := seen & leaf_clear(c);
    elsif REGISTERED_CLEAR then
      seen := seen & clear_q[c - LEAVES];
    else
      seen := seen & comb_clear(c - LEAVES);
    end;
  end;
  return seen;
end;

-- The clear flag a parent sees.
function src_clear(s: source): boolean;
begin
  if is_leaf(s) then
    return leaf_clear(s);
  end;
  if REGISTERED_CLEAR then
    return clear_q[s - LEAVES];
  end;
  return comb_clear(s - LEAVES);
end;

function take(n: node_id; prefer_right: boolean): 0..2;
var
  a, b: source;
  ia, ib: item;
  d: offset;
begin
  if b_count[n] = BUFFER_DEPTH then
    return 0;
  end;
  a := child(n, false);
  b := child(n, true);
  if src_valid(a) & src_valid(b) then
    ia := src_item(a);
    ib := src_item(b);
    d := diff(ia.ts, ib.ts);
    if d < 0 | (d = 0 & !prefer_right) then
      return 1;
    end;
    return 2;
  end;
  if src_valid(a) & src_clear(b) then
    return 1;
  end;
  if src_valid(b) & src_clear(a) then
    return 2;
  end;
  return 0;
end;


-- CHECK FUNCTIONS

function held_items(): 0..32;
var n: 0..32;
begin
  n := 0;
  for l: leaf_id do
    n := n + w_count[l];
    if queued[l] then n := n + 1; end;
    if in_flight[l] then n := n + 1; end;
  end;
  for node: node_id do
    if node < nodes() then n := n + b_count[node]; end;
  end;
  return n;
end;

-- Lowest timestamp, from the newest one sent, that an item still to be
-- checked can have.
function floor(): offset;
var low: offset;
begin
  low := -LATENESS;
  for l: leaf_id do
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[l] & diff(window[l][i].ts, newest) < low then
        low := diff(window[l][i].ts, newest);
      end;
    end;
    if queued[l] & !queue[l].displaced & diff(queue[l].ts, newest) < low then
      low := diff(queue[l].ts, newest);
    end;
    if in_flight[l] & diff(flight[l].ts, newest) < low then
      low := diff(flight[l].ts, newest);
    end;
  end;
  for n: node_id do
    for i: 0..BUFFER_DEPTH-1 do
      if n < nodes() & i < b_count[n] & !buffer[n][i].displaced
         & diff(buffer[n][i].ts, newest) < low then
        low := diff(buffer[n][i].ts, newest);
      end;
    end;
  end;
  return low;
end;

-- Oldest held timestamp, from the newest one sent.
function oldest(): offset;
var low: offset;
begin
  low := diff(r_core, newest);
  for l: leaf_id do
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[l] & diff(window[l][i].ts, newest) < low then
        low := diff(window[l][i].ts, newest);
      end;
    end;
    if queued[l] & diff(queue[l].ts, newest) < low then
      low := diff(queue[l].ts, newest);
    end;
    if in_flight[l] & diff(flight[l].ts, newest) < low then
      low := diff(flight[l].ts, newest);
    end;
  end;
  for n: node_id do
    for i: 0..BUFFER_DEPTH-1 do
      if n < nodes() & i < b_count[n] & diff(buffer[n][i].ts, newest) < low then
        low := diff(buffer[n][i].ts, newest);
      end;
    end;
  end;
  return low;
end;


-- NORMALIZATION

-- Every timestamp is taken relative to R in the core.
procedure normalize();
var k: stamp;
begin
  k := r_core;
  for l: leaf_id do
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[l] then window[l][i].ts := (window[l][i].ts + STAMPS - k) % STAMPS; end;
    end;
    if queued[l] then queue[l].ts := (queue[l].ts + STAMPS - k) % STAMPS; end;
    if in_flight[l] then flight[l].ts := (flight[l].ts + STAMPS - k) % STAMPS; end;
  end;
  for n: node_id do
    for i: 0..BUFFER_DEPTH-1 do
      if n < nodes() & i < b_count[n] then
        buffer[n][i].ts := (buffer[n][i].ts + STAMPS - k) % STAMPS;
      end;
    end;
  end;
  newest := (newest + STAMPS - k) % STAMPS;
  if order_valid then order_ref := (order_ref + STAMPS - k) % STAMPS; end;
  r_core := 0;
end;


-- START

startstate "reset"
begin
  for l: leaf_id do
    undefine window[l];
    w_count[l] := 0;
    queued[l] := false;
    undefine queue[l];
    in_flight[l] := false;
    undefine flight[l];
    leaf_seq[l] := false;
    expect_seq[l] := false;
  end;
  for n: node_id do
    undefine buffer[n];
    b_count[n] := 0;
    clear_q[n] := true;
  end;
  r_core := 0;
  newest := 0;
  flush := false;
  items := 0;
  order_valid := false;
  undefine order_ref;
  full_run := 0;
end;


-- CLOCK EDGE

-- One core cycle. Inputs: a hit that becomes visible in one queue (arrive
-- names the leaf, LEAVES for none) step ticks from the newest hit, R moving
-- up by r_step, the coder's ready and the side taken on equal timestamps.
procedure cycle(arrive: 0..LEAVES; step: offset; r_step: 0..AHEAD+1;
                coder_ready: boolean; prefer_right: boolean);
var
  taken: array [node_id] of 0..2;
  incoming: array [node_id] of item;
  leaf_popped: array [leaf_id] of boolean;
  node_popped: array [node_id] of boolean;
  next_clear: array [node_id] of boolean;
  from: source;
  x: item;
  k: 0..WINDOW_DEPTH;
  all_valid: boolean;
  out: boolean;
  lift: offset;
begin
  -- COMBINATIONAL DECISIONS
  for l: leaf_id do
    leaf_popped[l] := false;
  end;
  for n: node_id do
    node_popped[n] := false;
  end;
  for n: node_id do
    taken[n] := 0;
    next_clear[n] := true;
    if n < nodes() then
      taken[n] := take(n, prefer_right);
      next_clear[n] := comb_clear(n);
      if taken[n] > 0 then
        from := child(n, taken[n] = 2);
        incoming[n] := src_item(from);
        if is_leaf(from) then
          incoming[n].seq := leaf_seq[from];
          incoming[n].forced := full(from) & queued[from];
          leaf_popped[from] := true;
        else
          node_popped[from - LEAVES] := true;
        end;
      end;
    end;
  end;
  out := coder_ready & b_count[0] > 0;

  -- THROUGHPUT
  all_valid := true;
  for l: leaf_id do
    if !leaf_valid(l) then all_valid := false; end;
  end;
  if full_run >= 2 & all_valid & coder_ready then
    assert out "the root missed a cycle with every leaf releasable";
    assert !COVER_THROUGHPUT "a full run reached the root";
  end;
  if all_valid & coder_ready then
    if full_run < 2 then full_run := full_run + 1; end;
  else
    full_run := 0;
  end;

  -- OUTPUT CHECKS
  if out then
    x := buffer[0][0];
    assert x.seq = expect_seq[x.leaf] "an item of a leaf was lost or repeated";
    expect_seq[x.leaf] := !expect_seq[x.leaf];
    if order_valid & !x.displaced then
      assert diff(x.ts, order_ref) >= 0 "item left after a newer one";
    end;
    if !x.forced & (!order_valid | diff(x.ts, order_ref) > 0) then
      order_valid := true;
      order_ref := x.ts;
    end;
    items := items - 1;
    node_popped[0] := true;
  end;

  -- Every item still to be checked is at least the floor, so lifting the
  -- check's reference to it loses nothing and keeps it within the span.
  if order_valid then
    lift := floor();
    if diff(order_ref, newest) < lift then
      order_ref := (newest + STAMPS + lift) % STAMPS;
    end;
  end;

  -- NODE BUFFERS
  for n: node_id do
    if n < nodes() & node_popped[n] then
      for i: 0..BUFFER_DEPTH-1 do
        if i < BUFFER_DEPTH - 1 then buffer[n][i] := buffer[n][i + 1]; end;
      end;
      undefine buffer[n][BUFFER_DEPTH - 1];
      b_count[n] := b_count[n] - 1;
    end;
    if n < nodes() & taken[n] > 0 then
      buffer[n][b_count[n]] := incoming[n];
      b_count[n] := b_count[n] + 1;
    end;
    if REGISTERED_CLEAR then
      clear_q[n] := next_clear[n];
    end;
  end;

  -- LEAVES
  for l: leaf_id do
    if leaf_popped[l] then
      if full(l) & queued[l] & diff(queue[l].ts, window[l][0].ts) < 0 then
        queue[l].displaced := true;
      end;
      for i: 0..WINDOW_DEPTH-1 do
        if i < WINDOW_DEPTH - 1 then window[l][i] := window[l][i + 1]; end;
      end;
      undefine window[l][WINDOW_DEPTH - 1];
      w_count[l] := w_count[l] - 1;
      leaf_seq[l] := !leaf_seq[l];
    end;

    if in_flight[l] then
      -- equal timestamps keep arrival order
      x := flight[l];
      k := w_count[l];
      while k > 0 & diff(x.ts, window[l][k - 1].ts) < 0 do
        window[l][k] := window[l][k - 1];
        k := k - 1;
      end;
      window[l][k] := x;
      w_count[l] := w_count[l] + 1;
      in_flight[l] := false;
      undefine flight[l];
    elsif queued[l] & (w_count[l] < WINDOW_DEPTH | leaf_popped[l]) then
      flight[l] := queue[l];
      in_flight[l] := true;
      queued[l] := false;
      undefine queue[l];
    end;
  end;

  -- LINK SIDE
  if arrive < LEAVES then
    queue[arrive].ts := (newest + STAMPS + step) % STAMPS;
    queue[arrive].leaf := arrive;
    queue[arrive].seq := false;
    queue[arrive].forced := false;
    queue[arrive].displaced := false;
    queued[arrive] := true;
    items := items + 1;
    if step > 0 then
      newest := (newest + step) % STAMPS;
    end;
  end;
  r_core := (r_core + r_step) % STAMPS;

  normalize();
end;

ruleset arrive: 0..LEAVES; step: -LATENESS..AHEAD; r_step: 0..AHEAD+1;
        coder_ready: boolean; prefer_right: boolean do
  rule "cycle"
    (arrive = LEAVES | (!queued[arrive] & items < MAX_ITEMS
                        & (FORCED_RELEASES
                           | w_count[arrive] + (in_flight[arrive] ? 1 : 0) < WINDOW_DEPTH)))
    & (arrive < LEAVES | step = 0)
    & diff(newest, r_core) >= r_step
    & (!R_KEEPS_UP | diff(newest, r_core) = r_step)
  ==>
  begin
    cycle(arrive, step, r_step, coder_ready, prefer_right);
  end;
end;

-- From any state the inputs may stop. After the idle timeout every head is
-- released, and the tree must then drain with the coder ready.
rule "inputs stop"
  CHECK_DRAIN & items > 0
==>
var steps: 0..DRAIN_LIMIT;
begin
  flush := true;
  steps := 0;
  while items > 0 & steps < DRAIN_LIMIT do
    cycle(LEAVES, 0, 0, true, false);
    steps := steps + 1;
  end;
  assert items = 0 "the tree did not drain after the inputs stopped";
  flush := false;
  order_valid := false;
  undefine order_ref;
end;


-- PROPERTIES

-- The span guard on the link side keeps every held timestamp, R included,
-- within 2^15 of the newest. The margin of AHEAD keeps one cycle's step from
-- wrapping past the check.
assume "held timestamps within the span"
  -oldest() < HALF - AHEAD;

invariant "no item lost or duplicated"
  items = held_items();

invariant "node buffers within depth"
  forall n: node_id do b_count[n] <= BUFFER_DEPTH end;
