-- SIZES
-- Two rows of two ways. Key k lives in row k - 1, so every operation meets the bypass both on
-- its own row and on the other one. Times are small and nondecreasing per feed, and a run
-- offers RECORDS records in all, after which the bank keeps running its ager.
const
  ROWS: 2;
  KEYS: 2;
  DEPTH: 2;
  SLOTS: 4;
  RECORDS: 3;
  RESULT_DEPTH: 2;
  AGE_DEPTH: 2;
  TIME_LIMIT: 1;
  WINDOW: 0;
  FORCED_PERIOD: 4;           -- stands for one slot in 16 cycles
  IDLE_SPACING: 3;

-- PLAN SWITCHES
-- Each is true in the plan. The Makefile turns one off at a time to see the checks fail.
  BYPASS_W: true;              -- C takes the row from the W register
  BYPASS_PREVIOUS: true;       -- C takes the row from the previous-write register
  BLOCK_ON_WRITE: true;        -- issue waits while W writes
  HORIZON_QUEUE: true;         -- the horizon counts the queued records
  HORIZON_BROADCAST: true;     -- the horizon counts the record on the broadcast
  EARLY_WATERMARK: false;      -- true moves the watermark at acceptance, a cycle early
  AGE_TO_MERGE: true;          -- the bank sends its age buffer's beats to the merge

-- PROGRESS checks that the queues, the pipeline and the results can always drain; the check
-- is a slow pass over every state, so the Makefile runs it at a smaller size.
  PROGRESS: false;

type
  feed_t: 0..1;
  way_t: 0..1;
  row_t: 0..ROWS-1;
  key_t: 0..KEYS;
  time_t: 0..TIME_LIMIT;
  id_t: 0..RECORDS;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  entry_state_t: enum { EMPTY, PENDING_DIRECT, PENDING_CONSOLIDATED };
  kind_t: enum { NONE, RECORD_OP, AGE_OP };
  outcome_t: enum { MATCH, GAP_EXPIRED, GAP_EVICTED, GAP_OUT_OF_SEQUENCE };

  entry_t: record
    state: entry_state_t;
    key: key_t;
    time: time_t;
    id: id_t;
  end;

  bucket_t: array [way_t] of entry_t;

  record_t: record
    valid: boolean;
    feed: feed_t;
    key: key_t;
    time: time_t;
    reference: time_t;
    in_sequence: boolean;
    id: id_t;
  end;

  op_t: record
    kind: kind_t;
    row: row_t;
    item: record_t;
    horizon: time_t;
    read: bucket_t;
  end;

  result_t: record
    valid: boolean;
    outcome: outcome_t;
    first: id_t;
    second: id_t;
    trigger: id_t;
  end;

  written_t: record
    valid: boolean;
    write: boolean;
    row: row_t;
    data: bucket_t;
    kind: kind_t;
    results: array [0..1] of result_t;
  end;

  ghost_t: record
    valid: boolean;
    feed: feed_t;
    key: key_t;
    time: time_t;
  end;

var
  -- ingress
  tready: array [feed_t] of boolean;
  port: array [feed_t] of record_t;
  beat: array [feed_t] of record valid: boolean; time: time_t; end;
  watermark: array [feed_t] of record valid: boolean; reference: time_t; end;
  offered: id_t;
  -- bank
  queue: array [slot_t] of record_t;
  queued: count_t;
  memory: array [row_t] of bucket_t;
  sequential: array [row_t] of bucket_t;
  at_m: op_t;
  at_c: op_t;
  at_w: written_t;
  previous_write: written_t;
  results: array [0..RESULT_DEPTH-1] of result_t;
  result_count: 0..RESULT_DEPTH;
  result_reserved: 0..RESULT_DEPTH;
  ages: array [0..AGE_DEPTH-1] of result_t;
  age_count: 0..AGE_DEPTH;
  age_reserved: 0..AGE_DEPTH;
  channel: result_t;
  channel_age: boolean;
  age_row: row_t;
  effective_valid: boolean;
  effective: time_t;
  since_age: 0..IDLE_SPACING;
  forced_count: 0..FORCED_PERIOD-1;
  age_due: boolean;
  -- checks
  reported: array [1..RECORDS] of boolean;
  last_trigger: id_t;
  ghosts: array [0..1] of ghost_t;

-- CLEARING
-- Idle fields are held at fixed values so that equal states compare equal.

procedure clear_entry(var entry: entry_t);
begin
  entry.state := EMPTY; entry.key := 0; entry.time := 0; entry.id := 0;
end;

procedure clear_record(var item: record_t);
begin
  item.valid := false; item.feed := 0; item.key := 0; item.time := 0; item.reference := 0;
  item.in_sequence := false; item.id := 0;
end;

procedure clear_result(var result: result_t);
begin
  result.valid := false; result.outcome := MATCH; result.first := 0; result.second := 0;
  result.trigger := 0;
end;

procedure clear_op(var op: op_t);
begin
  op.kind := NONE; op.row := 0; clear_record(op.item); op.horizon := 0;
  for w: way_t do clear_entry(op.read[w]); endfor;
end;

procedure clear_written(var written: written_t);
begin
  written.valid := false; written.write := false; written.row := 0; written.kind := NONE;
  for w: way_t do clear_entry(written.data[w]); endfor;
  for r: 0..1 do clear_result(written.results[r]); endfor;
end;

-- HELPERS

function row_of(key: key_t): row_t;
begin
  return key - 1;
end;

function pending(feed: feed_t): entry_state_t;
begin
  if feed = 0 then return PENDING_DIRECT; endif;
  return PENDING_CONSOLIDATED;
end;

function distance(a: time_t; b: time_t): time_t;
begin
  if a > b then return a - b; endif;
  return b - a;
end;

function feed_count(feed: feed_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if s < queued & queue[s].feed = feed then n := n + 1; endif;
  endfor;
  return n;
end;

-- The horizon counts queued records and the one on the broadcast.
function horizon_valid(): boolean;
begin
  return watermark[0].valid & watermark[1].valid;
end;

function horizon(): time_t;
var h: time_t;
var term: time_t;
begin
  h := TIME_LIMIT;
  for f: feed_t do
    term := watermark[f].reference;
    if HORIZON_BROADCAST & port[f].valid then term := port[f].reference; endif;
    for s := SLOTS - 1 to 0 by -1 do
      if HORIZON_QUEUE & s < queued & queue[s].feed = f then term := queue[s].reference; endif;
    endfor;
    if term < h then h := term; endif;
  endfor;
  return h;
end;

-- C STAGE

procedure decide(op: op_t; bucket: bucket_t; var out: written_t);
var other: feed_t;
var way: way_t;
var found: boolean;
var count: 0..2;
begin
  clear_written(out);
  out.valid := true;
  out.row := op.row;
  out.kind := op.kind;
  out.data := bucket;

  if op.kind = AGE_OP then
    count := 0;
    for w: way_t do
      if bucket[w].state != EMPTY & op.horizon > bucket[w].time + WINDOW then
        out.results[count].valid := true;
        out.results[count].outcome := GAP_EXPIRED;
        out.results[count].first := bucket[w].id;
        count := count + 1;
        ghosts[1] := ghosts[0];
        ghosts[0].valid := true;
        ghosts[0].feed := 0;
        if bucket[w].state = PENDING_CONSOLIDATED then ghosts[0].feed := 1; endif;
        ghosts[0].key := bucket[w].key;
        ghosts[0].time := bucket[w].time;
        clear_entry(out.data[w]);
        out.write := true;
      endif;
    endfor;
    return;
  endif;

  out.results[0].trigger := op.item.id;
  if !op.item.in_sequence then
    out.results[0].valid := true;
    out.results[0].outcome := GAP_OUT_OF_SEQUENCE;
    out.results[0].first := op.item.id;
    return;
  endif;

  other := 1 - op.item.feed;
  for g: 0..1 do
    if ghosts[g].valid & ghosts[g].feed = other & ghosts[g].key = op.item.key
       & distance(ghosts[g].time, op.item.time) <= WINDOW then
      error "an entry was retired as expired while its partner could still come";
    endif;
  endfor;

  found := false;
  for w: way_t do
    if bucket[w].state = pending(other) & bucket[w].key = op.item.key
       & distance(bucket[w].time, op.item.time) <= WINDOW then
      if !found then
        way := w;
        found := true;
      elsif bucket[w].time < bucket[way].time then
        way := w;
      endif;
    endif;
  endfor;
  out.write := true;
  if found then
    out.results[0].valid := true;
    out.results[0].outcome := MATCH;
    out.results[0].first := bucket[way].id;
    out.results[0].second := op.item.id;
    clear_entry(out.data[way]);
    return;
  endif;

  found := false;
  for w: way_t do
    if !found & bucket[w].state = EMPTY then way := w; found := true; endif;
  endfor;
  if !found then
    way := 0;
    if bucket[1].time < bucket[0].time then way := 1; endif;
    out.results[0].valid := true;
    out.results[0].outcome := GAP_EVICTED;
    out.results[0].first := bucket[way].id;
  endif;
  out.data[way].state := pending(op.item.feed);
  out.data[way].key := op.item.key;
  out.data[way].time := op.item.time;
  out.data[way].id := op.item.id;
end;

-- RESULT CHECKS

procedure report(id: id_t);
begin
  if id != 0 then
    assert !reported[id] "a record was reported twice";
    reported[id] := true;
  endif;
end;

procedure consume(result: result_t; age: boolean);
begin
  report(result.first);
  report(result.second);
  if !age then
    assert result.trigger > last_trigger "record results left out of order";
    last_trigger := result.trigger;
  endif;
end;

-- START

startstate "reset"
begin
  for f: feed_t do
    tready[f] := true;
    clear_record(port[f]);
    beat[f].valid := false;
    beat[f].time := 0;
    watermark[f].valid := false;
    watermark[f].reference := 0;
  endfor;
  offered := 0;
  for s: slot_t do clear_record(queue[s]); endfor;
  queued := 0;
  for r: row_t do
    for w: way_t do clear_entry(memory[r][w]); clear_entry(sequential[r][w]); endfor;
  endfor;
  clear_op(at_m);
  clear_op(at_c);
  clear_written(at_w);
  clear_written(previous_write);
  for i: 0..RESULT_DEPTH-1 do clear_result(results[i]); endfor;
  result_count := 0;
  result_reserved := 0;
  for i: 0..AGE_DEPTH-1 do clear_result(ages[i]); endfor;
  age_count := 0;
  age_reserved := 0;
  clear_result(channel);
  channel_age := false;
  age_row := 0;
  effective_valid := false;
  effective := 0;
  since_age := IDLE_SPACING;
  forced_count := 0;
  age_due := false;
  for i: 1..RECORDS do reported[i] := false; endfor;
  last_trigger := 0;
  for g: 0..1 do
    ghosts[g].valid := false; ghosts[g].feed := 0; ghosts[g].key := 0; ghosts[g].time := 0;
  endfor;
end;

-- OFFERS
-- 0 offers nothing; 1 to 4 a record of key 1 or 2 one time step on or at the same time; 5 a
-- record of key 1 out of sequence; 6 a heartbeat one time step on. Heartbeats do not count
-- against RECORDS.
const OFFERS: 7;

function offer_key_of(offer: 0..OFFERS-1): key_t;
begin
  if offer = 0 | offer = 6 then return 0; endif;
  if offer = 5 then return 1; endif;
  return (offer - 1) / 2 + 1;
end;

function offer_step_of(offer: 0..OFFERS-1): 0..1;
begin
  if offer = 0 | offer = 5 then return 0; endif;
  if offer = 6 then return 1; endif;
  return (offer - 1) % 2;
end;

-- ONE CLOCK
-- Inputs: each feed's offer and result_ready at the merge.

ruleset direct_offer: 0..OFFERS-1; consolidated_offer: 0..OFFERS-1; ready: boolean do
rule "clock"
  true
==>
var offer_key: array [feed_t] of key_t;
var offer_step: array [feed_t] of 0..1;
var offer_order: array [feed_t] of boolean;
var bucket: bucket_t;
var next_w: written_t;
var issued: op_t;
var waiting: boolean;
var age_room: boolean;
var result_room: boolean;
var blocked: boolean;
var h: time_t;
var t: 0..TIME_LIMIT + 1;
var next_port: array [feed_t] of record_t;
var base: time_t;
var heartbeat: array [feed_t] of boolean;
begin
  heartbeat[0] := direct_offer = 6;
  heartbeat[1] := consolidated_offer = 6;
  offer_key[0] := offer_key_of(direct_offer);
  offer_step[0] := offer_step_of(direct_offer);
  offer_order[0] := direct_offer != 5;
  offer_key[1] := offer_key_of(consolidated_offer);
  offer_step[1] := offer_step_of(consolidated_offer);
  offer_order[1] := consolidated_offer != 5;

  -- MERGE
  if channel.valid & ready then
    consume(channel, channel_age);
    clear_result(channel);
    channel_age := false;
  endif;

  -- Result channel to the merge, age beats first, from entries written in earlier cycles
  if !channel.valid then
    if AGE_TO_MERGE & age_count > 0 then
      channel := ages[0];
      channel_age := true;
      ages[0] := ages[1];
      clear_result(ages[AGE_DEPTH - 1]);
      age_count := age_count - 1;
    elsif result_count > 0 then
      channel := results[0];
      channel_age := false;
      results[0] := results[1];
      clear_result(results[RESULT_DEPTH - 1]);
      result_count := result_count - 1;
    endif;
  endif;

  -- W: results into the result queue or the age buffer
  if at_w.valid then
    if at_w.kind = RECORD_OP then
      result_reserved := result_reserved - 1;
      if at_w.results[0].valid then
        assert result_count < RESULT_DEPTH "result queue overflow";
        results[result_count] := at_w.results[0];
        result_count := result_count + 1;
      endif;
    else
      age_reserved := 0;
      for r: 0..1 do
        if at_w.results[r].valid then
          assert age_count < AGE_DEPTH "age buffer overflow";
          ages[age_count] := at_w.results[r];
          age_count := age_count + 1;
        endif;
      endfor;
    endif;
  endif;

  -- C: the W register first, then the previous write, then the read data
  if at_c.kind != NONE then
    if BYPASS_W & at_w.valid & at_w.row = at_c.row then
      bucket := at_w.data;
    elsif BYPASS_PREVIOUS & previous_write.valid & previous_write.row = at_c.row then
      bucket := previous_write.data;
    else
      bucket := at_c.read;
    endif;
    assert bucket = sequential[at_c.row] "the row seen at C differs from the sequential row";
    decide(at_c, bucket, next_w);
    sequential[at_c.row] := next_w.data;
  else
    clear_written(next_w);
  endif;

  -- I: issue, blocked while W writes; read data from the SRAM as it stands
  clear_op(issued);
  if forced_count = 0 then age_due := true; endif;
  blocked := BLOCK_ON_WRITE & at_w.valid & at_w.write;
  waiting := queued > 0;
  age_room := age_count + age_reserved = 0 & (effective_valid | horizon_valid());
  result_room := result_count + result_reserved < RESULT_DEPTH;
  if !blocked then
    if age_due & age_room then
      issued.kind := AGE_OP;
    elsif waiting & result_room then
      issued.kind := RECORD_OP;
      issued.item := queue[0];
      issued.row := row_of(queue[0].key);
      for s: slot_t do
        if s + 1 < queued then queue[s] := queue[s + 1]; endif;
      endfor;
      clear_record(queue[queued - 1]);
      queued := queued - 1;
      result_reserved := result_reserved + 1;
    elsif !waiting & age_room & since_age >= IDLE_SPACING then
      issued.kind := AGE_OP;
    endif;
  endif;
  if issued.kind = AGE_OP then
    h := horizon();
    if !effective_valid then
      effective_valid := true;
      effective := h;
    elsif age_row = 0 & horizon_valid() & h > effective then
      effective := h;
    endif;
    issued.row := age_row;
    issued.horizon := effective;
    age_row := (age_row + 1) % ROWS;
    age_reserved := AGE_DEPTH;
    age_due := false;
    since_age := 0;
  elsif since_age < IDLE_SPACING then
    since_age := since_age + 1;
  endif;
  if issued.kind != NONE then issued.read := memory[issued.row]; endif;
  forced_count := (forced_count + 1) % FORCED_PERIOD;

  -- SRAM write and the pipeline registers
  clear_written(previous_write);
  if at_w.valid & at_w.write then
    memory[at_w.row] := at_w.data;
    previous_write := at_w;
  endif;
  at_w := next_w;
  at_c := at_m;
  at_m := issued;

  -- INGRESS
  -- The broadcast writes the port register into the queue; the watermark follows it.
  for f: feed_t do
    if beat[f].valid & !EARLY_WATERMARK then
      watermark[f].valid := true;
      watermark[f].reference := beat[f].time;
    endif;
    beat[f].valid := false;
    beat[f].time := 0;
    if heartbeat[f] & tready[f] then
      t := watermark[f].reference + 1;
      if t <= TIME_LIMIT & watermark[f].valid then
        beat[f].valid := true;
        beat[f].time := t;
        if EARLY_WATERMARK then watermark[f].reference := t; endif;
      endif;
    endif;
    if port[f].valid then
      assert feed_count(f) < DEPTH "bank queue overflow";
      queue[queued] := port[f];
      queued := queued + 1;
      if port[f].in_sequence & !EARLY_WATERMARK then
        watermark[f].valid := true;
        watermark[f].reference := port[f].time;
      endif;
    endif;
    clear_record(next_port[f]);
    if tready[f] & offer_key[f] != 0 & offered < RECORDS then
      base := watermark[f].reference;
      t := base + offer_step[f];
      if t <= TIME_LIMIT then
        offered := offered + 1;
        next_port[f].valid := true;
        next_port[f].feed := f;
        next_port[f].key := offer_key[f];
        next_port[f].time := t;
        next_port[f].in_sequence := offer_order[f];
        next_port[f].id := offered;
        next_port[f].reference := base;
        if EARLY_WATERMARK & offer_order[f] then
          watermark[f].valid := true;
          watermark[f].reference := t;
        endif;
      endif;
    endif;
  endfor;
  port := next_port;

  -- tready: room for one more record in each of the next two cycles
  for f: feed_t do
    tready[f] := DEPTH - feed_count(f) >= 2;
  endfor;
end;
end;

-- PROPERTIES

function places(id: id_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if reported[id] then n := n + 1; endif;
  for f: feed_t do
    if port[f].valid & port[f].id = id then n := n + 1; endif;
  endfor;
  for s: slot_t do
    if s < queued & queue[s].id = id then n := n + 1; endif;
  endfor;
  if at_m.kind = RECORD_OP & at_m.item.id = id then n := n + 1; endif;
  if at_c.kind = RECORD_OP & at_c.item.id = id then n := n + 1; endif;
  for r: row_t do
    for w: way_t do
      if sequential[r][w].state != EMPTY & sequential[r][w].id = id then n := n + 1; endif;
    endfor;
  endfor;
  for r: 0..1 do
    if at_w.valid & at_w.results[r].valid
       & (at_w.results[r].first = id | at_w.results[r].second = id) then n := n + 1; endif;
  endfor;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count & (results[i].first = id | results[i].second = id) then n := n + 1; endif;
  endfor;
  for i: 0..AGE_DEPTH-1 do
    if i < age_count & ages[i].first = id then n := n + 1; endif;
  endfor;
  if channel.valid & (channel.first = id | channel.second = id) then n := n + 1; endif;
  return n;
end;

invariant "every offered record is in exactly one place"
  forall id: 1..RECORDS do
    (id <= offered -> places(id) = 1) & (id > offered -> places(id) = 0)
  endforall;

invariant "reservations cover the results in flight"
  result_count + result_reserved <= RESULT_DEPTH & age_count + age_reserved <= AGE_DEPTH;

liveness "queues, pipeline and results drain"
  !PROGRESS | queued = 0 & at_m.kind = NONE & at_c.kind = NONE & !at_w.valid & result_count = 0
  & age_count = 0 & !channel.valid & !port[0].valid & !port[1].valid;
