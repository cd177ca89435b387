-- SIZES
-- Entry times wrap at MODULUS, which stands for 2^23. STEP, RANGE and LEAD stand for 2^20
-- and WINDOW for the largest window below it. True event times are kept, to check every
-- modular decision against the true one. The hardware uses differences only, so after every
-- rule all live times are shifted until the smallest is BASE. That keeps them in 0..SPAN-1
-- and folds states that differ only by a constant time.
const
  MODULUS: 16;
  HALF: 8;
  STEP: 2;
  RANGE: 2;
  LEAD: 2;
  LAG: 2;
  WINDOW: 1;
  BASE: 8;
  SPAN: 64;
  KEYS: 1;
  DEPTH: 1;
  SLOTS: 2;
  GHOSTS: 1;
  CHOICES: 14;
  JUMP_FEED: 2;
  JUMP_LIMIT: 4;
  TOGGLE_FEED: 2;
  DISABLE_LIMIT: 4;

-- SCENARIOS
-- JUMPS lets a record or heartbeat take any of the out-of-sequence times below, so feeds can
-- restart. TOGGLES lets the register interface disable and enable a feed. ADVANCE_ANY lets
-- a sweep move the effective horizon by any amount up to STEP; else it moves as far as it may.
-- JUMP_FEED (0, 1, or 2 for both) is the feed that may take such times, at most JUMP_LIMIT
-- times a run. TOGGLE_FEED is the feed whose enable may change, and DISABLE_LIMIT bounds its
-- disables. A disabled feed may always be enabled again, so a run never ends in a state with
-- no rule to fire.
-- HEARTBEATS lets a feed send heartbeats as well as records. HEARTBEAT_FEED and RECORD_FEED
-- (0, 1, or 2 for both) are the feeds that may send heartbeats and records. PROGRESS checks
-- that each feed can always be accepted again (a slow pass over every state). START_BELOW lets
-- the second feed after reset offer a first time below the first feed's reference time.
  JUMPS: false;
  TOGGLES: false;
  ADVANCE_ANY: true;
  HEARTBEATS: true;
  HEARTBEAT_FEED: 2;
  RECORD_FEED: 2;
  PROGRESS: false;
  START_BELOW: true;

-- RULE SWITCHES
-- HOLD_UNLOADED: the range check also holds a feed with a valid watermark while some bank's
-- effective horizon is invalid. FIRST_NEAR_OTHER: a feed's first time after reset or enable
-- is in sequence only within LEAD of the other feed's valid reference time.
-- EVICT_EXPIRED_FIRST: when the age test retires exactly one entry of a full bucket, the
-- bucket gives up that entry without comparing entry times. QUEUED_OF_DISABLED: the horizon
-- keeps the term of a disabled feed's queued records and drops only its watermark term.
-- FLOOR_FIRST: a first time below the floor is out of sequence; any other first time sets the
-- watermark, and its record leaves as a gap. RESTART_CLEARS: a restart clears the watermark,
-- its time is out of sequence, and the effective horizon is left alone. SETTLE: a feed that
-- accepts while it has no valid watermark takes nothing more past a block until the block has
-- cleared.
-- RANGE_PREVIOUS: the range check uses the effective horizon before its latest advance.
-- FLOOR_SETTLED: the floor is the smaller reference time of the enabled feeds in the last state
-- in which every enabled feed had a valid watermark; else release 1.5's floor (the other feed's
-- valid reference time, else the larger kept one). FIRST_HOLD: after a first time the feed
-- takes nothing more until every record that it accepted up to then has left the queue.
-- HOLD_FREEZE: the horizon is frozen while a feed is in that hold.
  HOLD_UNLOADED: false;
  FIRST_NEAR_OTHER: false;
  EVICT_EXPIRED_FIRST: false;
  QUEUED_OF_DISABLED: false;
  FLOOR_FIRST: false;
  RESTART_CLEARS: false;
  SETTLE: false;
  RANGE_PREVIOUS: false;
  FLOOR_SETTLED: false;
  FIRST_HOLD: false;
  HOLD_FREEZE: false;

type
  time_t: 0..SPAN-1;
  offset_t: -SPAN..SPAN;
  reach_t: -SPAN..2 * SPAN;
  key_t: 0..KEYS;
  feed_t: 0..1;
  way_t: 0..1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  entry_state_t: enum { EMPTY, PENDING_DIRECT, PENDING_CONSOLIDATED };

  entry_t: record
    state: entry_state_t;
    key: key_t;
    time: time_t;
  end;

  queued_t: record
    feed: feed_t;
    key: key_t;
    time: time_t;
    reference: time_t;
    in_sequence: boolean;
  end;

  feed_state_t: record
    enabled: boolean;
    valid: boolean;
    reference: time_t;
    last: time_t;
    out: boolean;
    out_time: time_t;
    seen: boolean;                    -- release 1.5: a valid watermark since reset, reference kept
    past: 0..LAG;                     -- records accepted while the check showed a block
    hold: boolean;                    -- first-time hold
  end;

  ghost_t: record
    valid: boolean;
    feed: feed_t;
    key: key_t;
    time: time_t;
  end;

var
  feeds: array [feed_t] of feed_state_t;
  queue: array [slot_t] of queued_t;
  queued: count_t;
  table: array [way_t] of entry_t;
  effective_valid: boolean;
  effective: time_t;
  previous: time_t;                   -- effective horizon before its latest advance
  horizon_valid: boolean;
  horizon: time_t;
  floor_valid: boolean;               -- a settled state since reset
  floor: time_t;
  row_visited: boolean;
  ghosts: array [0..GHOSTS-1] of ghost_t;
  outstanding: 0..SLOTS + 2;          -- records accepted and not yet in a result
  jumps: 0..JUMP_LIMIT;
  disables: 0..DISABLE_LIMIT;

-- TIME ARITHMETIC

function modular(a: time_t; b: time_t): offset_t;
var d: offset_t;
begin
  d := ((a - b) % MODULUS + MODULUS) % MODULUS;
  if d >= HALF then d := d - MODULUS; endif;
  return d;
end;

function magnitude(d: offset_t): offset_t;
begin
  if d < 0 then return -d; endif;
  return d;
end;

function pending(feed: feed_t): entry_state_t;
begin
  if feed = 0 then return PENDING_DIRECT; endif;
  return PENDING_CONSOLIDATED;
end;

function source(state: entry_state_t): feed_t;
begin
  if state = PENDING_DIRECT then return 0; endif;
  return 1;
end;

-- HORIZON

function feed_queued(feed: feed_t): boolean;
begin
  for s: slot_t do
    if s < queued & queue[s].feed = feed then return true; endif;
  endfor;
  return false;
end;

function feed_term(feed: feed_t): time_t;
begin
  for s: slot_t do
    if s < queued & queue[s].feed = feed then return queue[s].reference; endif;
  endfor;
  return feeds[feed].reference;
end;

function counted(feed: feed_t): boolean;
begin
  return feeds[feed].enabled | (QUEUED_OF_DISABLED & feed_queued(feed));
end;

function current_valid(): boolean;
var any: boolean;
begin
  any := false;
  for f: feed_t do
    if feeds[f].enabled then
      any := true;
      if !feeds[f].valid then return false; endif;
    endif;
  endfor;
  return any;
end;

function current_horizon(): time_t;
var h: time_t;
var first: boolean;
begin
  first := true;
  h := 0;
  for f: feed_t do
    if counted(f) & (first | feed_term(f) < h) then
      h := feed_term(f);
      first := false;
    endif;
  endfor;
  return h;
end;

function settled_floor(): time_t;
var f0: time_t;
begin
  if !feeds[1].enabled then return feeds[0].reference; endif;
  if !feeds[0].enabled then return feeds[1].reference; endif;
  f0 := feeds[0].reference;
  if feeds[1].reference < f0 then return feeds[1].reference; endif;
  return f0;
end;

function frozen(): boolean;
begin
  if !current_valid() then return true; endif;
  for f: feed_t do
    if HOLD_FREEZE & feeds[f].hold then return true; endif;
  endfor;
  return false;
end;

-- The floor is kept under release 1.5's rule as well, for the recovery check.
procedure track_horizon();
begin
  for f: feed_t do
    if feeds[f].hold & !feed_queued(f) then feeds[f].hold := false; endif;
  endfor;
  if current_valid() then
    floor_valid := true;
    floor := settled_floor();
  endif;
  if !frozen() then
    horizon_valid := true;
    horizon := current_horizon();
  endif;
end;

-- ACCEPTANCE

function blocked(feed: feed_t; valid: boolean; reference: time_t): boolean;
var other: feed_t;
begin
  other := 1 - feed;
  if !valid then return false; endif;
  if feeds[other].enabled & (!feeds[other].valid | reference - feeds[other].reference > LEAD) then
    return true;
  endif;
  if RANGE_PREVIOUS & effective_valid & reference - previous > RANGE then return true; endif;
  if !RANGE_PREVIOUS & effective_valid & reference - effective > RANGE then return true; endif;
  if HOLD_UNLOADED & !effective_valid then return true; endif;
  return false;
end;

-- tready is registered and the watermark moves a cycle after acceptance, so a feed can be
-- accepted up to LAG records past a block.
function may_accept(feed: feed_t): boolean;
var count: count_t;
begin
  if !feeds[feed].enabled then return false; endif;
  count := 0;
  for s: slot_t do
    if s < queued & queue[s].feed = feed then count := count + 1; endif;
  endfor;
  if count >= DEPTH then return false; endif;
  if feeds[feed].hold then return false; endif;
  return !blocked(feed, feeds[feed].valid, feeds[feed].reference) | feeds[feed].past < LAG;
end;

-- RELEASE 1.5 FLOOR
function has_floor(state: feed_state_t; other: feed_state_t): boolean;
begin
  return other.valid | state.seen | other.seen;
end;

-- A feed's kept reference is its last one; an invalid feed's reference is its kept one.
function floor_time(state: feed_state_t; other: feed_state_t): time_t;
begin
  if other.valid then return other.reference; endif;
  if state.seen & (!other.seen | state.reference >= other.reference) then return state.reference; endif;
  return other.reference;
end;

-- A first time is offered around the settled floor under either floor rule, so that the
-- recovery check sees the times that the specification takes.
function anchor(feed: feed_t): time_t;
begin
  if feeds[feed].valid then return feeds[feed].reference; endif;
  if FLOOR_FIRST & floor_valid then return floor; endif;
  if FLOOR_FIRST & !FLOOR_SETTLED & has_floor(feeds[feed], feeds[1 - feed]) then
    return floor_time(feeds[feed], feeds[1 - feed]);
  endif;
  if feeds[1 - feed].valid then return feeds[1 - feed].reference; endif;
  return BASE + STEP;
end;

-- Offsets from the anchor: -2 STEP .. 2 STEP, and a jump of about one modulus.
function choice_offset(choice: 0..CHOICES-1): offset_t;
begin
  if choice <= 4 * STEP then return choice - 2 * STEP; endif;
  return MODULUS - STEP + (choice - 4 * STEP - 1);
end;

-- Times that a feed in order would send
function ordinary(feed: feed_t; choice: 0..CHOICES-1): boolean;
begin
  if feeds[feed].valid then
    return choice_offset(choice) >= 0 & choice_offset(choice) <= STEP;
  endif;
  if FLOOR_FIRST then
    return choice_offset(choice) >= -STEP & choice_offset(choice) <= 2 * STEP;
  endif;
  return choice_offset(choice) >= -STEP & choice_offset(choice) <= STEP;
end;

function choice_allowed(feed: feed_t; choice: 0..CHOICES-1): boolean;
var t: reach_t;
begin
  t := anchor(feed) + choice_offset(choice);
  if t < 0 | t >= SPAN then return false; endif;
  if !START_BELOW & !floor_valid & !feeds[feed].valid & feeds[1 - feed].valid
     & t < feeds[1 - feed].reference then
    return false;
  endif;
  if ordinary(feed, choice) then return true; endif;
  return JUMPS & jumps < JUMP_LIMIT & (JUMP_FEED = 2 | feed = JUMP_FEED);
end;

-- Sequence rules; returns false for a time out of sequence.
function observe(var state: feed_state_t; other: feed_state_t; t: time_t; var restarted: boolean): boolean;
begin
  restarted := false;
  if !state.valid & FLOOR_FIRST then
    if FLOOR_SETTLED & floor_valid & t < floor then return false; endif;
    if !FLOOR_SETTLED & has_floor(state, other) then
      if t < floor_time(state, other) then return false; endif;
    endif;
    state.valid := true;
    state.seen := !FLOOR_SETTLED;
    state.reference := t;
    state.last := t;
    state.out := false;
    state.out_time := 0;
    return false;
  endif;
  if !state.valid & FIRST_NEAR_OTHER & other.valid & magnitude(t - other.reference) > LEAD then
    return false;
  endif;
  if !state.valid then
    state.valid := true;
    state.seen := true;
    state.reference := t;
    state.last := t;
    state.out := false;
    state.out_time := 0;
    return true;
  endif;
  if state.reference <= t & t <= state.reference + STEP then
    if state.last < t then state.reference := state.last; else state.reference := t; endif;
    state.last := t;
    state.out := false;
    state.out_time := 0;
    return true;
  endif;
  if state.out & state.out_time <= t & t <= state.out_time + STEP & RESTART_CLEARS then
    state.valid := false;
    if FLOOR_SETTLED then state.reference := 0; endif;
    state.last := state.reference;
    state.out := false;
    state.out_time := 0;
    restarted := true;
    return false;
  endif;
  if state.out & state.out_time <= t & t <= state.out_time + STEP then
    state.reference := state.out_time;
    state.last := t;
    state.out := false;
    state.out_time := 0;
    restarted := true;
    return true;
  endif;
  state.out := true;
  state.out_time := t;
  return false;
end;

-- RESULTS

procedure report(records: 1..2);
begin
  assert outstanding >= records "a result reports a record that is not pending";
  outstanding := outstanding - records;
end;

procedure remember(entry: entry_t);
var g: 0..GHOSTS;
begin
  g := GHOSTS - 1;
  while g > 0 do
    ghosts[g] := ghosts[g - 1];
    g := g - 1;
  endwhile;
  ghosts[0].valid := true;
  ghosts[0].feed := source(entry.state);
  ghosts[0].key := entry.key;
  ghosts[0].time := entry.time;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.state := EMPTY;
  entry.key := 0;
  entry.time := 0;
end;

-- Older by modular entry time, then way 0
function older_way(): way_t;
begin
  if modular(table[0].time, table[1].time) <= 0 then return 0; endif;
  return 1;
end;

function truly_older(way: way_t): boolean;
begin
  return table[way].time < table[1 - way].time | (table[way].time = table[1 - way].time & way = 0);
end;

-- CANONICAL TIME

function live_minimum(): time_t;
var m: time_t;
begin
  m := SPAN - 1;
  for f: feed_t do
    if feeds[f].valid | feeds[f].seen then
      if feeds[f].reference < m then m := feeds[f].reference; endif;
      if feeds[f].last < m then m := feeds[f].last; endif;
    endif;
    if feeds[f].out & feeds[f].out_time < m then m := feeds[f].out_time; endif;
  endfor;
  if effective_valid & effective < m then m := effective; endif;
  if effective_valid & previous < m then m := previous; endif;
  if horizon_valid & horizon < m then m := horizon; endif;
  if floor_valid & floor < m then m := floor; endif;
  for s: slot_t do
    if s < queued then
      if queue[s].time < m then m := queue[s].time; endif;
      if queue[s].reference < m then m := queue[s].reference; endif;
    endif;
  endfor;
  for w: way_t do
    if table[w].state != EMPTY & table[w].time < m then m := table[w].time; endif;
  endfor;
  for g: 0..GHOSTS-1 do
    if ghosts[g].valid & ghosts[g].time < m then m := ghosts[g].time; endif;
  endfor;
  return m;
end;

procedure shift_times(amount: time_t);
begin
  for f: feed_t do
    if feeds[f].valid | feeds[f].seen then
      feeds[f].reference := feeds[f].reference - amount;
      feeds[f].last := feeds[f].last - amount;
    endif;
    if feeds[f].out then feeds[f].out_time := feeds[f].out_time - amount; endif;
  endfor;
  if effective_valid then
    effective := effective - amount;
    previous := previous - amount;
  endif;
  if horizon_valid then horizon := horizon - amount; endif;
  if floor_valid then floor := floor - amount; endif;
  for s: slot_t do
    if s < queued then
      queue[s].time := queue[s].time - amount;
      queue[s].reference := queue[s].reference - amount;
    endif;
  endfor;
  for w: way_t do
    if table[w].state != EMPTY then table[w].time := table[w].time - amount; endif;
  endfor;
  for g: 0..GHOSTS-1 do
    if ghosts[g].valid then ghosts[g].time := ghosts[g].time - amount; endif;
  endfor;
end;

-- A retired entry is forgotten once no record can come near it. No record is accepted more
-- than 2 STEP below a feed's anchor.
procedure forget_ghosts();
var floor: offset_t;
begin
  floor := SPAN;
  for f: feed_t do
    if anchor(f) < floor then floor := anchor(f); endif;
  endfor;
  for s: slot_t do
    if s < queued & queue[s].time < floor then floor := queue[s].time; endif;
  endfor;
  for g: 0..GHOSTS-1 do
    if ghosts[g].valid & ghosts[g].time + WINDOW + 2 * STEP < floor then
      ghosts[g].valid := false;
      ghosts[g].feed := 0;
      ghosts[g].key := 0;
      ghosts[g].time := 0;
    endif;
  endfor;
end;

procedure settle();
begin
  for f: feed_t do
    if !blocked(f, feeds[f].valid, feeds[f].reference) then feeds[f].past := 0; endif;
  endfor;
  -- Release 1.5: a kept reference below the other feed's reference never sets a floor again.
  -- While this feed is invalid, the other feed's reference only rises, or falls to a first time
  -- that is at least the larger kept reference.
  for f: feed_t do
    if !FLOOR_SETTLED & !feeds[f].valid & feeds[f].seen & feeds[1 - f].seen
       & feeds[f].reference < feeds[1 - f].reference then
      feeds[f].reference := feeds[1 - f].reference;
      feeds[f].last := feeds[1 - f].reference;
    endif;
  endfor;
  track_horizon();
  forget_ghosts();
  if live_minimum() > BASE & live_minimum() < SPAN - 1 then
    shift_times(live_minimum() - BASE);
  endif;
end;

procedure clear_feed_time(var state: feed_state_t);
begin
  state.valid := false;
  if !(FLOOR_FIRST & state.seen) then
    state.seen := false;
    state.reference := 0;
  endif;
  state.last := state.reference;
  state.out := false;
  state.out_time := 0;
  state.past := 0;
end;

-- START

startstate "reset"
begin
  for f: feed_t do
    feeds[f].enabled := true;
    feeds[f].seen := false;
    feeds[f].hold := false;
    clear_feed_time(feeds[f]);
  endfor;
  for s: slot_t do
    queue[s].feed := 0;
    queue[s].key := 0;
    queue[s].time := 0;
    queue[s].reference := 0;
    queue[s].in_sequence := false;
  endfor;
  queued := 0;
  for w: way_t do clear_entry(table[w]); endfor;
  effective_valid := false;
  effective := 0;
  previous := 0;
  horizon_valid := false;
  horizon := 0;
  floor_valid := false;
  floor := 0;
  row_visited := false;
  for g: 0..GHOSTS-1 do
    ghosts[g].valid := false;
    ghosts[g].feed := 0;
    ghosts[g].key := 0;
    ghosts[g].time := 0;
  endfor;
  outstanding := 0;
  jumps := 0;
  disables := 0;
end;

-- FEEDS
-- Key 0 is a heartbeat.

ruleset feed: feed_t; key: key_t; choice: 0..CHOICES-1 do
  rule "accept"
    may_accept(feed) & choice_allowed(feed, choice)
    & (key != 0 | HEARTBEATS & (HEARTBEAT_FEED = 2 | feed = HEARTBEAT_FEED))
    & (key = 0 | RECORD_FEED = 2 | feed = RECORD_FEED)
  ==>
  var t: time_t;
  var before: time_t;
  var in_sequence: boolean;
  var restarted: boolean;
  var settling: boolean;
  begin
    t := anchor(feed) + choice_offset(choice);
    if !ordinary(feed, choice) then jumps := jumps + 1; endif;
    if feeds[feed].valid then before := feeds[feed].reference; else before := t; endif;
    settling := !feeds[feed].valid;
    if blocked(feed, feeds[feed].valid, feeds[feed].reference) then
      feeds[feed].past := feeds[feed].past + 1;
    endif;
    in_sequence := observe(feeds[feed], feeds[1 - feed], t, restarted);

    -- Recovery and the horizon's bound on a first time. With the other feed invalid too, nothing
    -- but the floor may hold a time back.
    if settling & !feeds[1 - feed].valid & floor_valid & t >= floor & !feeds[feed].valid then
      error "a time at or above the floor was out of sequence";
    endif;
    if FLOOR_FIRST & settling & feeds[feed].valid & effective_valid then
      assert t >= effective "a first time lies below the effective horizon";
    endif;

    if SETTLE & settling then feeds[feed].past := LAG; endif;
    if FIRST_HOLD & settling & feeds[feed].valid then feeds[feed].hold := true; endif;
    if restarted & !RESTART_CLEARS then
      effective_valid := false;
      effective := 0;
      previous := 0;
    endif;
    if key != 0 then
      outstanding := outstanding + 1;
      queue[queued].feed := feed;
      queue[queued].key := key;
      queue[queued].time := t;
      queue[queued].reference := before;
      queue[queued].in_sequence := in_sequence;
      queued := queued + 1;
    endif;
    settle();
  end;
end;

ruleset feed: feed_t do
  rule "toggle enable"
    TOGGLES & (TOGGLE_FEED = 2 | feed = TOGGLE_FEED) & (!feeds[feed].enabled | disables < DISABLE_LIMIT)
  ==>
  begin
    if feeds[feed].enabled then disables := disables + 1; endif;
    feeds[feed].enabled := !feeds[feed].enabled;
    clear_feed_time(feeds[feed]);
    settle();
  end;
end;

-- BANK
-- A record operation takes the oldest queued record: probe, then match, insert or evict.

rule "record operation"
  queued > 0
==>
var head: queued_t;
var other: feed_t;
var candidate: array [way_t] of boolean;
var count: 0..2;
var way: way_t;
var empty_found: boolean;
var expired0: boolean;
var expired1: boolean;
begin
  head := queue[0];
  for s: slot_t do
    if s + 1 < queued then queue[s] := queue[s + 1]; endif;
  endfor;
  queue[queued - 1].feed := 0;
  queue[queued - 1].key := 0;
  queue[queued - 1].time := 0;
  queue[queued - 1].reference := 0;
  queue[queued - 1].in_sequence := false;
  queued := queued - 1;
  other := 1 - head.feed;

  if !head.in_sequence then
    report(1);
  else
    for g: 0..GHOSTS-1 do
      if ghosts[g].valid & ghosts[g].feed = other & ghosts[g].key = head.key
         & magnitude(head.time - ghosts[g].time) <= WINDOW then
        error "an entry was retired as expired while its partner could still come";
      endif;
    endfor;

    count := 0;
    for w: way_t do
      candidate[w] := table[w].state = pending(other) & table[w].key = head.key
                      & magnitude(modular(head.time, table[w].time)) <= WINDOW;
      if table[w].state = pending(other) & table[w].key = head.key then
        assert candidate[w] = (magnitude(head.time - table[w].time) <= WINDOW) "window test aliased";
      endif;
      if candidate[w] then count := count + 1; endif;
    endfor;

    if count > 0 then
      if count = 2 then
        way := older_way();
        assert truly_older(way) "the newer of two candidates matched";
      elsif candidate[0] then way := 0;
      else way := 1;
      endif;
      assert table[way].state = pending(other) "match message for an entry of the wrong state";
      report(2);
      clear_entry(table[way]);
    else
      empty_found := false;
      for w: way_t do
        if !empty_found & table[w].state = EMPTY then
          way := w;
          empty_found := true;
        endif;
      endfor;
      if !empty_found then
        way := older_way();
        if EVICT_EXPIRED_FIRST & effective_valid then
          expired0 := modular(effective, table[0].time) > WINDOW;
          expired1 := modular(effective, table[1].time) > WINDOW;
          if expired0 & !expired1 then way := 0; endif;
          if expired1 & !expired0 then way := 1; endif;
        endif;
        assert truly_older(way) "a full bucket evicted the newer entry";
        assert table[way].state != EMPTY "evict message for an empty way";
        report(1);
      endif;
      table[way].state := pending(head.feed);
      table[way].key := head.key;
      table[way].time := head.time;
    endif;
  endif;
  settle();
end;

-- AGER
-- The bucket's own row, then the rest of the sweep; the effective horizon moves only at the
-- end of a complete sweep, by at most STEP toward the horizon.

rule "age this row"
  effective_valid | horizon_valid
==>
var d: offset_t;
begin
  if !effective_valid then
    effective_valid := true;
    effective := horizon;
    previous := effective;
  endif;
  for w: way_t do
    if table[w].state != EMPTY then
      d := modular(effective, table[w].time);
      assert (d > WINDOW) = (effective - table[w].time > WINDOW) "age test aliased";
      if d > WINDOW then
        remember(table[w]);
        report(1);
        clear_entry(table[w]);
      endif;
    endif;
  endfor;
  row_visited := true;
  settle();
end;

rule "age another row"
  !effective_valid & horizon_valid
==>
begin
  effective_valid := true;
  effective := horizon;
  previous := effective;
  settle();
end;

ruleset advance: 0..STEP do
  rule "end of sweep"
    effective_valid & row_visited & horizon_valid & effective + advance <= horizon
    & (ADVANCE_ANY | advance = STEP | effective + advance = horizon)
  ==>
  begin
    previous := effective;
    effective := effective + advance;
    row_visited := false;
    settle();
  end;
end;

-- PROPERTIES

invariant "every accepted record is queued, pending or reported exactly once"
  outstanding = queued + (table[0].state != EMPTY ? 1 : 0) + (table[1].state != EMPTY ? 1 : 0);

invariant "the horizon is at most the floor"
  !(FLOOR_FIRST & FLOOR_SETTLED & horizon_valid & floor_valid) | horizon <= floor;

liveness "direct feed accepts again"
  !PROGRESS | may_accept(0);

liveness "consolidated feed accepts again"
  !PROGRESS | may_accept(1);
