const
  GROUPS: 3;
  QUEUE_DEPTH: 2;
  WINDOW_DEPTH: 2;
  TREE_DEPTH: 1;            -- items that have left the windows but not the coder
  FIFO_DEPTH: 2;            -- output records
  STAMPS: 16;               -- 4-bit timestamps
  HALF: 8;                  -- stands for 2^15
  GUARD: 4;                 -- stands for 2^14, kept behind G; half of it ahead
  DELTA_MAX: 1;             -- stands for the 30-tick delta record
  LATENESS: 1;
  MAX_HELD: 3;              -- traffic bound: hits in the chip at once

  -- Environment
  LATE_SENDERS: false;      -- front ends may break LATENESS, by less than 2^14
  IDLE_FLUSH: true;         -- IDLE_TIMEOUT is set
  QUICK_CODER: false;       -- while B is invalid and the FIFO has room, hits come one at a time
  R_AHEAD: true;            -- R beats the window insert of the hit that started its request
  PROMPT_HANDSHAKE: true;   -- a group sends at most one hit while R is on its way
  AHEAD: 7;                 -- largest step of a hit past the newest one
  CHECK_DRAIN: true;        -- every state drains once inputs stop
  DRAIN_LIMIT: 60;          -- events allowed for the drain

  -- Rule readings, as written unless a run says otherwise
  FORCED_BROAD: true;       -- every release from a full window whose queue holds a hit is forced
  INTERFACE_ORDER: false;   -- a forced release excuses only the queued hits of its own group
  SPAN_FLOOR: true;         -- the guard is the floor F, raised in rounds (needs FLUSH_ACKNOWLEDGE)
  FLOOR_HOLDS_TREE: true;   -- a round counts the merge tree's items
  GUARD_REFERENCE: false;   -- without the floor: the guard keeps its own reference G, which never moves back
  FLUSH_ACKNOWLEDGE: true;  -- the core acknowledges an invalid R only after draining

type
  stamp: 0..STAMPS-1;
  offset: -HALF..HALF-1;
  group_id: scalarset(GROUPS);
  queue_count: 0..QUEUE_DEPTH;
  window_count: 0..WINDOW_DEPTH;
  tree_count: 0..TREE_DEPTH;
  held_count: 0..MAX_HELD;

  reference: record
    valid: boolean;
    v: stamp;
  end;

  hit: record
    ts: stamp;
    late: boolean;          -- sent more than LATENESS behind R
    displaced: boolean;     -- in the queue when its window made a forced release
    forced: boolean;        -- left by a forced release
    flushed: boolean;       -- left while R was invalid in the core
    pinned: boolean;        -- started the R request in flight
    stale: boolean;         -- sent before a silence of 2^15 ticks or more
  end;

var
  -- FRONT ENDS
  r_front: reference;       -- newest accepted timestamp, kept through an idle timeout

  -- LINK SIDE
  r_link: reference;
  b_link: reference;
  guard_ref: reference;
  floor_ref: reference;     -- F: no held hit is older
  l_flush: boolean;         -- idle flush not yet acknowledged

  -- CROSSINGS
  r_busy: boolean;
  r_flush: boolean;         -- invalid R delivered, acknowledge held back
  r_hold: reference;
  r_cover: array [group_id] of queue_count;  -- covered writes not yet visible in the core
  r_sent: array [group_id] of boolean;       -- hit sent while R was on its way

  -- QUEUES
  queue: array [group_id] of array [0..QUEUE_DEPTH-1] of hit;
  q_count: array [group_id] of queue_count;
  q_unseen: array [group_id] of queue_count;  -- newest writes the core does not see yet

  -- CORE
  r_core: reference;
  in_flight: array [group_id] of boolean;
  flight: array [group_id] of hit;
  window: array [group_id] of array [0..WINDOW_DEPTH-1] of hit;
  w_count: array [group_id] of window_count;
  tree: array [0..TREE_DEPTH-1] of hit;
  t_count: tree_count;
  b_core: reference;        -- coder reference, B
  fifo: 0..FIFO_DEPTH;

  -- CHECKS
  held: held_count;         -- accepted minus coded
  order_ref: reference;     -- newest coded hit that sets the order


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

function in_guard(t: stamp; b: stamp): boolean;
var d: stamp;
begin
  d := (t + STAMPS - b) % STAMPS;
  return d < GUARD / 2 | d >= STAMPS - GUARD;
end;

function same(a: reference; b: reference): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | a.v = b.v;
end;

procedure clear_reference(var r: reference);
begin
  r.valid := false;
  undefine r.v;
end;

procedure set_reference(var r: reference; t: stamp);
begin
  r.valid := true;
  r.v := t;
end;


-- WINDOW STATUS

function visible(g: group_id): queue_count;
begin
  return q_count[g] - q_unseen[g];
end;

function queue_idle(g: group_id): boolean;
begin
  return visible(g) = 0 & !in_flight[g];
end;

function flushing(): boolean;
begin
  if FLUSH_ACKNOWLEDGE then
    return r_flush;
  end;
  return !r_core.valid;
end;

function r_test(g: group_id): boolean;
begin
  if flushing() then
    return true;
  end;
  return r_core.valid & diff(r_core.v, window[g][0].ts) >= LATENESS;
end;

function full(g: group_id): boolean;
begin
  return w_count[g] = WINDOW_DEPTH;
end;

function releasable(g: group_id): boolean;
begin
  return w_count[g] > 0 & r_test(g) & (queue_idle(g) | full(g));
end;

function head_valid(g: group_id): boolean;
begin
  return releasable(g) | (full(g) & visible(g) > 0);
end;

function forced(g: group_id): boolean;
begin
  if FORCED_BROAD then
    return full(g) & visible(g) > 0;
  end;
  return full(g) & visible(g) > 0 & !r_test(g);
end;

function group_clear(g: group_id): boolean;
begin
  return !head_valid(g) & queue_idle(g);
end;

function path_empty(): boolean;
begin
  for g: group_id do
    if w_count[g] > 0 | !queue_idle(g) then
      return false;
    end;
  end;
  return t_count = 0;
end;

function drained(): boolean;
begin
  return held = 0 & fifo = 0 & !r_front.valid & !r_link.valid & !r_core.valid & !b_core.valid
         & !b_link.valid & !guard_ref.valid & !floor_ref.valid & !l_flush & !r_busy & !r_flush;
end;


-- SPAN CHECK

-- True when every valid reference and every hit (late ones only if asked)
-- lies on one arc shorter than HALF, so that every modular compare is right.
function on_one_arc(with_late: boolean): boolean;
var
  points: array [0..MAX_HELD+3] of stamp;
  n: 0..MAX_HELD+4;
  fits: boolean;
begin
  n := 0;
  if r_link.valid then points[n] := r_link.v; n := n + 1; end;
  if r_core.valid then points[n] := r_core.v; n := n + 1; end;
  if b_core.valid then points[n] := b_core.v; n := n + 1; end;
  -- with the floor, no compare on the link side reads B
  if b_link.valid & !SPAN_FLOOR then points[n] := b_link.v; n := n + 1; end;
  for g: group_id do
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] & (with_late | !queue[g][i].late) then
        points[n] := queue[g][i].ts; n := n + 1;
      end;
    end;
    if in_flight[g] & (with_late | !flight[g].late) then
      points[n] := flight[g].ts; n := n + 1;
    end;
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[g] & (with_late | !window[g][i].late) then
        points[n] := window[g][i].ts; n := n + 1;
      end;
    end;
  end;
  for i: 0..TREE_DEPTH-1 do
    if i < t_count & (with_late | !tree[i].late) then
      points[n] := tree[i].ts; n := n + 1;
    end;
  end;
  if n = 0 then
    return true;
  end;
  for base: 0..MAX_HELD+3 do
    if base < n then
      fits := true;
      for j: 0..MAX_HELD+3 do
        if j < n & (points[j] + STAMPS - points[base]) % STAMPS >= HALF then
          fits := false;
        end;
      end;
      if fits then
        return true;
      end;
    end;
  end;
  return false;
end;

function at_or_above(t: stamp): boolean;
begin
  return (t + STAMPS - floor_ref.v) % STAMPS < HALF;
end;

-- True when every hit in the chip and B lie at F or above it.
function above_floor(): boolean;
begin
  if b_core.valid & !at_or_above(b_core.v) then return false; end;
  for g: group_id do
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] & !at_or_above(queue[g][i].ts) then return false; end;
    end;
    if in_flight[g] & !at_or_above(flight[g].ts) then return false; end;
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[g] & !at_or_above(window[g][i].ts) then return false; end;
    end;
  end;
  for i: 0..TREE_DEPTH-1 do
    if i < t_count & !at_or_above(tree[i].ts) then return false; end;
  end;
  return true;
end;

-- Lowest timestamp, taken from the newest one sent, that a timely hit still
-- to be coded can have.
function floor(): offset;
var low: offset;
begin
  low := -LATENESS;
  for g: group_id do
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] & !queue[g][i].late & !queue[g][i].displaced & !queue[g][i].stale
         & diff(queue[g][i].ts, r_front.v) < low then
        low := diff(queue[g][i].ts, r_front.v);
      end;
    end;
    if in_flight[g] & !flight[g].late & !flight[g].displaced & !flight[g].stale
       & diff(flight[g].ts, r_front.v) < low then
      low := diff(flight[g].ts, r_front.v);
    end;
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[g] & !window[g][i].late & !window[g][i].displaced & !window[g][i].stale
         & diff(window[g][i].ts, r_front.v) < low then
        low := diff(window[g][i].ts, r_front.v);
      end;
    end;
  end;
  for i: 0..TREE_DEPTH-1 do
    if i < t_count & !tree[i].late & !tree[i].displaced & !tree[i].stale
       & diff(tree[i].ts, r_front.v) < low then
      low := diff(tree[i].ts, r_front.v);
    end;
  end;
  return low;
end;

function hits_in_chip(): 0..32;
var n: 0..32;
begin
  n := t_count;
  for g: group_id do
    n := n + q_count[g] + w_count[g];
    if in_flight[g] then n := n + 1; end;
  end;
  return n;
end;


-- NORMALIZATION

-- Only differences of timestamps matter, so every state is turned until its
-- first valid reference (or its first hit) reads 0. This keeps one state of
-- each class of 16 rotations.
procedure turn(var r: reference; k: stamp);
begin
  if r.valid then
    r.v := (r.v + STAMPS - k) % STAMPS;
  end;
end;

procedure turn_all(k: stamp);
begin
  turn(r_link, k); turn(guard_ref, k); turn(floor_ref, k);
  if !SPAN_FLOOR then turn(b_link, k); end;
  turn(r_hold, k);
  turn(r_core, k); turn(b_core, k); turn(order_ref, k); turn(r_front, k);
  for g: group_id do
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] then
        queue[g][i].ts := (queue[g][i].ts + STAMPS - k) % STAMPS;
      end;
    end;
    if in_flight[g] then
      flight[g].ts := (flight[g].ts + STAMPS - k) % STAMPS;
    end;
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[g] then
        window[g][i].ts := (window[g][i].ts + STAMPS - k) % STAMPS;
      end;
    end;
  end;
  for i: 0..TREE_DEPTH-1 do
    if i < t_count then
      tree[i].ts := (tree[i].ts + STAMPS - k) % STAMPS;
    end;
  end;
end;

procedure normalize();
begin
  if r_link.valid then turn_all(r_link.v); return; end;
  if r_front.valid then turn_all(r_front.v); return; end;
  if r_core.valid then turn_all(r_core.v); return; end;
  if b_core.valid then turn_all(b_core.v); return; end;
  if b_link.valid & !SPAN_FLOOR then turn_all(b_link.v); return; end;
  if r_hold.valid then turn_all(r_hold.v); return; end;
  if guard_ref.valid then turn_all(guard_ref.v); return; end;
  if floor_ref.valid then turn_all(floor_ref.v); return; end;
  if order_ref.valid then turn_all(order_ref.v); return; end;
  for g: group_id do
    if w_count[g] > 0 then turn_all(window[g][0].ts); return; end;
    if in_flight[g] then turn_all(flight[g].ts); return; end;
    if q_count[g] > 0 then turn_all(queue[g][0].ts); return; end;
  end;
  if t_count > 0 then turn_all(tree[0].ts); end;
end;

-- The coder drops B in the cycle after the core path runs empty under an
-- invalid R, which the model folds into the step that empties it.
procedure settle();
begin
  if b_core.valid & flushing() & path_empty() then
    clear_reference(b_core);
    clear_reference(order_ref);
  end;

  -- the R handshake starts a request on the edge after R changes
  if !r_busy & !same(r_link, r_core) then
    r_busy := true;
    r_hold := r_link;
    for g: group_id do
      r_cover[g] := q_unseen[g];
    end;
  end;

  normalize();
end;


-- START

startstate "reset"
begin
  clear_reference(r_front);
  clear_reference(r_link);
  clear_reference(b_link);
  clear_reference(guard_ref);
  clear_reference(floor_ref);
  l_flush := false;
  r_busy := false;
  r_flush := false;
  clear_reference(r_hold);
  for g: group_id do
    r_cover[g] := 0;
    r_sent[g] := false;
    undefine queue[g];
    q_count[g] := 0;
    q_unseen[g] := 0;
    in_flight[g] := false;
    undefine flight[g];
    undefine window[g];
    w_count[g] := 0;
  end;
  clear_reference(r_core);
  undefine tree;
  t_count := 0;
  clear_reference(b_core);
  fifo := 0;
  held := 0;
  clear_reference(order_ref);
end;


-- FRONT ENDS AND LINK SIDE

-- A hit d ticks from the newest accepted timestamp, which the front ends
-- keep through an idle timeout. Hits more than LATENESS behind it are late
-- senders. No rule can place a hit that lags by 2^14 or more when it comes
-- first after a flush, so late senders stay within that.
ruleset g: group_id; d: offset do
  rule "send"
    held < MAX_HELD & q_count[g] < QUEUE_DEPTH & d <= AHEAD
    & (!r_front.valid | d >= -LATENESS | (LATE_SENDERS & d >= -GUARD))
    & (!QUICK_CODER | b_link.valid | held = 0 | fifo > FIFO_DEPTH - 2)
    & (!PROMPT_HANDSHAKE | !r_busy | !r_sent[g])
  ==>
  var
    t: stamp;
    above: stamp;
    accept: boolean;
    request: boolean;
  begin
    if r_front.valid then
      t := (r_front.v + STAMPS + d) % STAMPS;
    else
      t := (d + STAMPS) % STAMPS;
    end;

    -- span guard
    if SPAN_FLOOR then
      if floor_ref.valid then
        above := (t + STAMPS - floor_ref.v) % STAMPS;
        accept := above < HALF;
      else
        accept := true;
      end;
    elsif GUARD_REFERENCE then
      accept := !guard_ref.valid | in_guard(t, guard_ref.v);
    else
      accept := !b_link.valid | in_guard(t, b_link.v);
    end;
    if l_flush then
      accept := false;
    end;

    if PROMPT_HANDSHAKE then
      r_sent[g] := r_busy;
    end;

    if accept then
      request := false;
      if !r_link.valid | diff(t, r_link.v) > 0 then
        set_reference(r_link, t);
        request := !r_busy & !same(r_link, r_core);
      end;
      if !r_front.valid | diff(t, r_front.v) > 0 then
        set_reference(r_front, t);
      end;
      if GUARD_REFERENCE & !guard_ref.valid then
        set_reference(guard_ref, t);
      end;
      -- the first hit sets the floor 2^14 below itself
      if SPAN_FLOOR & !floor_ref.valid then
        set_reference(floor_ref, (t + STAMPS - GUARD) % STAMPS);
      end;
      queue[g][q_count[g]].ts := t;
      queue[g][q_count[g]].late := r_front.valid & diff(t, r_front.v) < -LATENESS;
      queue[g][q_count[g]].displaced := false;
      queue[g][q_count[g]].forced := false;
      queue[g][q_count[g]].flushed := false;
      queue[g][q_count[g]].pinned := R_AHEAD & request;
      queue[g][q_count[g]].stale := false;
      q_count[g] := q_count[g] + 1;
      q_unseen[g] := q_unseen[g] + 1;
      held := held + 1;
    end;
    settle();
  end;
end;

function can_idle(): boolean;
begin
  return IDLE_FLUSH & r_link.valid;
end;

procedure do_idle();
begin
  clear_reference(r_link);
  if FLUSH_ACKNOWLEDGE then
    l_flush := true;
  end;
end;

-- A silence long enough for timestamps to wrap outlasts every handshake,
-- so it comes after the core has taken the invalid R.
function can_silence(): boolean;
begin
  return r_front.valid & !r_link.valid & !r_core.valid & (!r_busy | r_flush);
end;

procedure do_silence();
begin
  clear_reference(r_front);
  for g: group_id do
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] then queue[g][i].stale := true; end;
    end;
    if in_flight[g] then flight[g].stale := true; end;
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[g] then window[g][i].stale := true; end;
    end;
  end;
  for i: 0..TREE_DEPTH-1 do
    if i < t_count then tree[i].stale := true; end;
  end;
  clear_reference(order_ref);
end;


-- CROSSINGS

function can_see(g: group_id): boolean;
begin
  return q_unseen[g] > 0;
end;

procedure do_see(g: group_id);
begin
  q_unseen[g] := q_unseen[g] - 1;
  if r_cover[g] > 0 then
    r_cover[g] := r_cover[g] - 1;
  end;
end;

-- The request passes one flop more than the queue pointers, so R arrives
-- only after every write it covers is seen.
function can_r_arrive(): boolean;
begin
  return r_busy & !r_flush & forall g: group_id do r_cover[g] = 0 end;
end;

procedure do_r_arrive();
begin
  r_core := r_hold;
  for g: group_id do
    r_sent[g] := false;
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] then queue[g][i].pinned := false; end;
    end;
    if in_flight[g] then flight[g].pinned := false; end;
  end;
  if FLUSH_ACKNOWLEDGE & !r_hold.valid then
    r_flush := true;
  else
    clear_reference(r_hold);
    r_busy := false;
  end;
end;

-- The flush ends once B, dropped after the drain, has reached the link side.
function can_acknowledge(): boolean;
begin
  return r_flush & path_empty() & !b_core.valid & !b_link.valid;
end;

procedure do_acknowledge();
begin
  r_flush := false;
  clear_reference(r_hold);
  r_busy := false;
  clear_reference(guard_ref);
  clear_reference(floor_ref);
  l_flush := false;
end;

-- B is taken as it stands whenever the handshake delivers, so the link
-- side may work with any older value meanwhile.
-- With the floor, the link side reads only whether B is valid, for the
-- flush acknowledge, so it keeps no value.
function can_b_arrive(): boolean;
begin
  if SPAN_FLOOR then
    return b_core.valid != b_link.valid;
  end;
  return !same(b_core, b_link);
end;

procedure do_b_arrive();
begin
  if SPAN_FLOOR then
    b_link.valid := b_core.valid;
    undefine b_link.v;
    return;
  end;
  b_link := b_core;
  if GUARD_REFERENCE & b_link.valid then
    if !guard_ref.valid | diff(b_link.v, guard_ref.v) > 0 then
      guard_ref := b_link;
    end;
  end;
end;


-- FLOOR ROUNDS

-- A round taken as one step: the oldest of R - 2^14, B, every hit in the
-- queues, the reads in flight, the windows and the merge tree, and R on its
-- way, counted from F. F rises to it and never moves back.
function can_floor_round(): boolean;
begin
  return SPAN_FLOOR & floor_ref.valid & r_core.valid & !flushing();
end;

procedure lower(var low: offset; t: stamp);
begin
  if diff(t, floor_ref.v) < low then
    low := diff(t, floor_ref.v);
  end;
end;

procedure do_floor_round();
var low: offset;
begin
  low := diff((r_core.v + STAMPS - GUARD) % STAMPS, floor_ref.v);
  if b_core.valid then lower(low, b_core.v); end;
  if r_link.valid then lower(low, r_link.v); end;
  if r_hold.valid then lower(low, r_hold.v); end;
  for g: group_id do
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] then lower(low, queue[g][i].ts); end;
    end;
    if in_flight[g] then lower(low, flight[g].ts); end;
    for i: 0..WINDOW_DEPTH-1 do
      if i < w_count[g] then lower(low, window[g][i].ts); end;
    end;
  end;
  if FLOOR_HOLDS_TREE then
    for i: 0..TREE_DEPTH-1 do
      if i < t_count then lower(low, tree[i].ts); end;
    end;
  end;
  if low > 0 then
    floor_ref.v := (floor_ref.v + low) % STAMPS;
  end;
end;


-- CORE

function can_read(g: group_id): boolean;
begin
  return visible(g) > 0 & !in_flight[g] & w_count[g] < WINDOW_DEPTH;
end;

procedure do_read(g: group_id);
begin
  flight[g] := queue[g][0];
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH - 1 then queue[g][i] := queue[g][i + 1]; end;
  end;
  undefine queue[g][QUEUE_DEPTH - 1];
  q_count[g] := q_count[g] - 1;
  in_flight[g] := true;
end;

function can_insert(g: group_id): boolean;
begin
  return in_flight[g] & !flight[g].pinned;
end;

procedure do_insert(g: group_id);
var
  x: hit;
  k: window_count;
begin
  assert w_count[g] < WINDOW_DEPTH "read data with no room in the window";
  x := flight[g];

  -- equal timestamps keep arrival order
  k := w_count[g];
  while k > 0 & diff(x.ts, window[g][k - 1].ts) < 0 do
    window[g][k] := window[g][k - 1];
    k := k - 1;
  end;
  window[g][k] := x;
  w_count[g] := w_count[g] + 1;
  in_flight[g] := false;
  undefine flight[g];
end;

-- The merge tree taken as one step: the head leaves when every other
-- group is clear or shows a head that is not older.
function can_merge(g: group_id): boolean;
begin
  return head_valid(g) & t_count < TREE_DEPTH
         & forall k: group_id do
             k = g | group_clear(k)
             | (head_valid(k) & diff(window[k][0].ts, window[g][0].ts) >= 0)
           end;
end;

procedure do_merge(g: group_id);
var x: hit;
begin
  x := window[g][0];
  x.forced := forced(g);
  x.flushed := flushing();
  if x.forced then
    for i: 0..QUEUE_DEPTH-1 do
      if i < q_count[g] & diff(queue[g][i].ts, x.ts) < 0 then
        queue[g][i].displaced := true;
      end;
    end;
  end;
  for i: 0..WINDOW_DEPTH-1 do
    if i < WINDOW_DEPTH - 1 then window[g][i] := window[g][i + 1]; end;
  end;
  undefine window[g][WINDOW_DEPTH - 1];
  w_count[g] := w_count[g] - 1;
  tree[t_count] := x;
  t_count := t_count + 1;
end;

function can_code(): boolean;
begin
  return t_count > 0 & fifo <= FIFO_DEPTH - 2;
end;

procedure do_code();
var
  x: hit;
  lift: offset;
begin
  x := tree[0];
  for i: 0..TREE_DEPTH-1 do
    if i < TREE_DEPTH - 1 then tree[i] := tree[i + 1]; end;
  end;
  undefine tree[TREE_DEPTH - 1];
  t_count := t_count - 1;
  held := held - 1;

  if order_ref.valid & !x.late & !x.displaced & !x.stale then
    assert diff(x.ts, order_ref.v) >= 0 "hit left after a newer one";
  end;
  if !x.stale & (INTERFACE_ORDER | (!x.forced & !x.flushed)) then
    if !order_ref.valid | diff(x.ts, order_ref.v) > 0 then
      set_reference(order_ref, x.ts);
    end;
  end;

  -- Every hit still to be checked is at least the floor, so lifting the
  -- check's reference to it loses nothing and keeps it within the span.
  if order_ref.valid & r_front.valid then
    lift := floor();
    if diff(order_ref.v, r_front.v) < lift then
      order_ref.v := (r_front.v + STAMPS + lift) % STAMPS;
    end;
  end;

  -- escape and delta-0 record, or one delta record
  if b_core.valid & diff(x.ts, b_core.v) >= 0 & diff(x.ts, b_core.v) <= DELTA_MAX then
    fifo := fifo + 1;
  else
    fifo := fifo + 2;
  end;
  set_reference(b_core, x.ts);
end;

function can_send_record(): boolean;
begin
  return fifo > 0;
end;

procedure do_send_record();
begin
  fifo := fifo - 1;
end;


-- EVENTS

rule "idle timeout" can_idle() ==> begin do_idle(); settle(); end;
rule "long silence" can_silence() ==> begin do_silence(); settle(); end;
rule "R arrives" can_r_arrive() ==> begin do_r_arrive(); settle(); end;
rule "flush acknowledge" can_acknowledge() ==> begin do_acknowledge(); settle(); end;
rule "B arrives" can_b_arrive() ==> begin do_b_arrive(); settle(); end;
rule "floor round" can_floor_round() ==> begin do_floor_round(); settle(); end;
rule "code" can_code() ==> begin do_code(); settle(); end;
rule "link sends a record" can_send_record() ==> begin do_send_record(); settle(); end;

ruleset g: group_id do
  rule "queue write seen" can_see(g) ==> begin do_see(g); settle(); end;
  rule "queue read" can_read(g) ==> begin do_read(g); settle(); end;
  rule "window insert" can_insert(g) ==> begin do_insert(g); settle(); end;
  rule "merge" can_merge(g) ==> begin do_merge(g); settle(); end;
end;


-- DRAIN

-- Fires the first event that can happen, in a fixed order that keeps the
-- slow ones (idle timeout, long silence) for last.
function step_drain(): boolean;
begin
  for g: group_id do
    if can_see(g) then do_see(g); settle(); return true; end;
  end;
  if can_r_arrive() then do_r_arrive(); settle(); return true; end;
  for g: group_id do
    if can_insert(g) then do_insert(g); settle(); return true; end;
  end;
  for g: group_id do
    if can_read(g) then do_read(g); settle(); return true; end;
  end;
  for g: group_id do
    if can_merge(g) then do_merge(g); settle(); return true; end;
  end;
  if can_code() then do_code(); settle(); return true; end;
  if can_send_record() then do_send_record(); settle(); return true; end;
  if can_b_arrive() then do_b_arrive(); settle(); return true; end;
  if can_acknowledge() then do_acknowledge(); settle(); return true; end;
  if can_idle() then do_idle(); settle(); return true; end;
  if can_silence() then do_silence(); settle(); return true; end;
  return false;
end;

-- From any state the inputs may stop. The chip must then drain, R and B
-- included, and the model goes on from the empty state.
rule "inputs stop"
  CHECK_DRAIN & !drained()
==>
var
  steps: 0..DRAIN_LIMIT;
  moved: boolean;
begin
  steps := 0;
  moved := true;
  while moved & !drained() & steps < DRAIN_LIMIT do
    moved := step_drain();
    steps := steps + 1;
  end;
  assert drained() "the chip did not drain after the inputs stopped";
end;


-- PROPERTIES

invariant "no hit lost or duplicated"
  held = hits_in_chip();

invariant "window room covers the read in flight"
  forall g: group_id do
    w_count[g] + (in_flight[g] ? 1 : 0) <= WINDOW_DEPTH
  end;

invariant "timely hits and references stay within the span"
  on_one_arc(false);

invariant "all held hits stay within the span"
  on_one_arc(true);

invariant "no held hit lies below the floor"
  !floor_ref.valid | above_floor();


