-- rx_deaggregator release and ordering pipeline, one rule per core_clk cycle

const
  SOURCE_COUNT: 1;
  WINDOW: 4;
  MAX_TLPS: 2;
  QUEUE_WORDS: 2;
  COUNT_SPACE: 8;
  POSTED_CREDIT_LIMIT: 2;
  REQUEST_CREDIT_LIMIT: 1;
  GRANT_LIMIT: 1;
  DRAIN_LIMIT: 64;

  CURSOR_STOP: true;
  ROOM_COUNTS_READ: true;
  STAMP_AT_ISSUE: false;
  GRANTS: true;
  COMPLETIONS: true;
  DRAIN_CHECK: true;

type
  source_t: 0..SOURCE_COUNT-1;
  class_t: enum { POSTED, NONPOSTED, COMPLETION };
  distance_t: 0..WINDOW-1;
  cursor_distance_t: 0..WINDOW;
  tlp_t: 0..MAX_TLPS-1;
  tlp_count_t: 0..MAX_TLPS;
  lane_t: 0..1;
  word_t: 0..QUEUE_WORDS-1;
  count_t: 0..COUNT_SPACE-1;
  tlp_state_t: enum { WAITING, QUEUED, ISSUED };

  frame_t: record
    complete: boolean;
    size: 1..MAX_TLPS;
    class: array [tlp_t] of class_t;
    state: array [tlp_t] of tlp_state_t;
    outstanding: tlp_count_t;
  end;

  cursor_t: record
    distance: cursor_distance_t;
    index: tlp_t;
  end;

  entry_t: record
    source: source_t;
    distance: distance_t;
    index: tlp_t;
  end;

  -- Stamps are held minus the head index of the queue that they refer to.
  -- The hardware only ever compares such differences, so the absolute
  -- counts would multiply the states without adding a behaviour.
  queue_word_t: record
    size: 1..2;
    entry: array [lane_t] of entry_t;
    stamp: array [class_t] of count_t;
  end;

  release_t: record
    valid: boolean;
    class: class_t;
    size: 1..2;
    entry: array [lane_t] of entry_t;
  end;

var
  frame: array [source_t] of array [distance_t] of frame_t;
  cursor: array [source_t] of array [class_t] of cursor_t;
  queue: array [class_t] of array [word_t] of queue_word_t;
  occupancy: array [class_t] of 0..QUEUE_WORDS;
  release: release_t;
  credits: array [class_t] of 0..POSTED_CREDIT_LIMIT;
  unused: array [source_t] of array [class_t] of 0..GRANT_LIMIT;

-- Limits and small helpers

function CreditLimit(c: class_t): 0..POSTED_CREDIT_LIMIT;
begin
  if c = POSTED then
    return POSTED_CREDIT_LIMIT;
  endif;
  return REQUEST_CREDIT_LIMIT;
end;

function Before(d1: cursor_distance_t; i1: tlp_count_t; d2: cursor_distance_t; i2: tlp_count_t): boolean;
begin
  return d1 < d2 | (d1 = d2 & i1 < i2);
end;

function Entries(c: class_t): 0..2 * QUEUE_WORDS;
var
  total: 0..2 * QUEUE_WORDS;
begin
  total := 0;
  for w: word_t do
    if w < occupancy[c] then
      total := total + queue[c][w].size;
    endif;
  end;
  return total;
end;

function HeldGrants(c: class_t): 0..SOURCE_COUNT * GRANT_LIMIT;
var
  total: 0..SOURCE_COUNT * GRANT_LIMIT;
begin
  total := 0;
  for s: source_t do
    total := total + unused[s][c];
  end;
  return total;
end;

function Unissued(s: source_t; c: class_t): 0..WINDOW * MAX_TLPS;
var
  total: 0..WINDOW * MAX_TLPS;
begin
  total := 0;
  for d: distance_t do
    if frame[s][d].complete then
      for i: tlp_t do
        if i < frame[s][d].size & frame[s][d].class[i] = c & frame[s][d].state[i] != ISSUED then
          total := total + 1;
        endif;
      end;
    endif;
  end;
  return total;
end;

-- Cursors

function OnClass(s: source_t; c: class_t; d: cursor_distance_t; i: tlp_count_t): boolean;
begin
  return d < WINDOW &
         frame[s][d].complete &
         i < frame[s][d].size &
         frame[s][d].class[i] = c;
end;

-- A request cursor may take a TLP only where the posted cursor has already
-- passed every posted TLP before it.
function BehindPosted(s: source_t; c: class_t; d: cursor_distance_t; i: tlp_count_t): boolean;
begin
  return c = POSTED |
         !Before(cursor[s][POSTED].distance, cursor[s][POSTED].index, d, i);
end;

-- The class flip-flops let a cursor look through the rest of its frame and
-- the whole of the next one in a single cycle.
procedure Seek(s: source_t; c: class_t; start_distance: cursor_distance_t; start_index: tlp_count_t);
var
  d: cursor_distance_t;
  i: tlp_count_t;
  crossed: 0..2;
  found: boolean;
begin
  d := start_distance;
  i := start_index;
  crossed := 0;
  found := false;
  while !found & crossed < 2 & d < WINDOW do
    if !frame[s][d].complete then
      found := true;
    elsif i < frame[s][d].size & frame[s][d].class[i] = c then
      found := true;
    elsif i + 1 < frame[s][d].size then
      i := i + 1;
    else
      d := d + 1;
      i := 0;
      crossed := crossed + 1;
    endif;
  end;

  -- A cursor without the stop is a slot pointer, and wraps onto the base
  if !CURSOR_STOP & d = WINDOW then
    d := 0;
    i := 0;
  endif;

  cursor[s][c].distance := d;
  cursor[s][c].index := i;
end;

-- Release engine

-- The word whose descriptor read is in flight is written next cycle, so it
-- already takes its place in the queue.
function QueueRoom(c: class_t): boolean;
var
  words: 0..QUEUE_WORDS + 1;
begin
  words := occupancy[c];
  if ROOM_COUNTS_READ & release.valid & release.class = c then
    words := words + 1;
  endif;
  return words < QUEUE_WORDS;
end;

function CanRelease(s: source_t; c: class_t): boolean;
begin
  return OnClass(s, c, cursor[s][c].distance, cursor[s][c].index) &
         BehindPosted(s, c, cursor[s][c].distance, cursor[s][c].index) &
         QueueRoom(c);
end;

function AnyRelease(): boolean;
begin
  return exists s: source_t do
           exists c: class_t do CanRelease(s, c) end
         end;
end;

procedure Release(s: source_t; c: class_t);
var
  d: distance_t;
  i: tlp_t;
  last: tlp_t;
begin
  d := cursor[s][c].distance;
  i := cursor[s][c].index;
  undefine release;
  release.valid := true;
  release.class := c;
  release.size := 1;
  release.entry[0].source := s;
  release.entry[0].distance := d;
  release.entry[0].index := i;
  last := i;

  -- second TLP of the class from the same frame
  for j: tlp_t do
    if release.size = 1 & j > i & OnClass(s, c, d, j) & BehindPosted(s, c, d, j) then
      release.size := 2;
      release.entry[1].source := s;
      release.entry[1].distance := d;
      release.entry[1].index := j;
      last := j;
    endif;
  end;

  for n: lane_t do
    if n < release.size then
      assert frame[s][d].state[release.entry[n].index] = WAITING "TLP released twice";
      frame[s][d].state[release.entry[n].index] := QUEUED;
      frame[s][d].outstanding := frame[s][d].outstanding + 1;
    endif;
  end;

  Seek(s, c, d, last + 1);
end;

-- Ordering engine

-- Eligibility of entry n of the head word of a request queue.
function Eligible(c: class_t; n: lane_t): boolean;
var
  difference: count_t;
begin
  if c = POSTED then
    return true;
  endif;
  if STAMP_AT_ISSUE then
    -- old scheme: the entry holds the count of posted TLPs queued at its
    -- entry and waits until as many have issued
    difference := (COUNT_SPACE - queue[c][0].stamp[POSTED]) % COUNT_SPACE;
    return difference < COUNT_SPACE / 2;
  endif;
  if occupancy[POSTED] = 0 then
    return true;
  endif;
  difference := (queue[POSTED][0].stamp[c] + COUNT_SPACE - n) % COUNT_SPACE;
  return difference >= 1 & difference <= COUNT_SPACE / 2;
end;

procedure PopEntries(c: class_t; taken: 0..2);
begin
  if taken = 0 then
    return;
  endif;
  if taken < queue[c][0].size then
    queue[c][0].entry[0] := queue[c][0].entry[1];
    undefine queue[c][0].entry[1];
    queue[c][0].size := 1;
  else
    for w: word_t do
      if w + 1 < QUEUE_WORDS then
        queue[c][w] := queue[c][w + 1];
      endif;
    end;
    undefine queue[c][QUEUE_WORDS - 1];
    occupancy[c] := occupancy[c] - 1;
  endif;
end;

-- Stamps that refer to queue c move down as its head advances.
procedure Rebase(c: class_t; taken: 0..2);
begin
  for k: class_t do
    for w: word_t do
      if w < occupancy[k] then
        if !STAMP_AT_ISSUE & k = POSTED & c != POSTED then
          queue[k][w].stamp[c] := (queue[k][w].stamp[c] + COUNT_SPACE - taken) % COUNT_SPACE;
        endif;
        if STAMP_AT_ISSUE & k != POSTED & c = POSTED then
          queue[k][w].stamp[POSTED] := (queue[k][w].stamp[POSTED] + COUNT_SPACE - taken) % COUNT_SPACE;
        endif;
      endif;
    end;
  end;
end;

-- PCIe order of one TLP against everything of its source still waiting
procedure CheckOrder(e: entry_t; c: class_t);
begin
  for d: distance_t do
    for i: tlp_t do
      if Before(d, i, e.distance, e.index) &
         frame[e.source][d].complete &
         i < frame[e.source][d].size &
         frame[e.source][d].state[i] != ISSUED then
        assert frame[e.source][d].class[i] != POSTED "TLP passed an earlier posted TLP";
        assert frame[e.source][d].class[i] != c "class issued out of order";
      endif;
    end;
  end;
end;

procedure Issue(e: entry_t; c: class_t);
var
  s: source_t;
begin
  s := e.source;
  assert frame[s][e.distance].complete &
         frame[s][e.distance].state[e.index] = QUEUED "TLP issued without release";
  CheckOrder(e, c);
  frame[s][e.distance].state[e.index] := ISSUED;
  frame[s][e.distance].outstanding := frame[s][e.distance].outstanding - 1;
  credits[c] := credits[c] - 1;
  if c != POSTED then
    if GRANTS then
      assert unused[s][c] > 0 "request issued without a grant";
    endif;
    if unused[s][c] > 0 then
      unused[s][c] := unused[s][c] - 1;
    endif;
  endif;
end;

-- Slot tracker

function Done(s: source_t): boolean;
begin
  return frame[s][0].complete &
         frame[s][0].outstanding = 0 &
         forall c: class_t do cursor[s][c].distance > 0 end;
end;

procedure FreeBase(s: source_t);
begin
  for i: tlp_t do
    if i < frame[s][0].size then
      assert frame[s][0].state[i] = ISSUED "slot freed with unissued TLPs";
    endif;
  end;

  for d: distance_t do
    if d + 1 < WINDOW then
      frame[s][d] := frame[s][d + 1];
    endif;
  end;
  undefine frame[s][WINDOW - 1];
  frame[s][WINDOW - 1].complete := false;

  -- a wrapped cursor stands on the freed slot, which becomes the last one
  for c: class_t do
    if cursor[s][c].distance = 0 then
      cursor[s][c].distance := WINDOW - 1;
    else
      cursor[s][c].distance := cursor[s][c].distance - 1;
    endif;
  end;
  for k: class_t do
    for w: word_t do
      if w < occupancy[k] then
        for n: lane_t do
          if n < queue[k][w].size & queue[k][w].entry[n].source = s then
            queue[k][w].entry[n].distance := queue[k][w].entry[n].distance - 1;
          endif;
        end;
      endif;
    end;
  end;
  if release.valid then
    for n: lane_t do
      if n < release.size & release.entry[n].source = s then
        release.entry[n].distance := release.entry[n].distance - 1;
      endif;
    end;
  endif;
end;

-- Reset

startstate
begin
  undefine frame;
  undefine queue;
  undefine release;
  release.valid := false;
  for s: source_t do
    for d: distance_t do
      frame[s][d].complete := false;
    end;
    for c: class_t do
      cursor[s][c].distance := 0;
      cursor[s][c].index := 0;
      unused[s][c] := 0;
    end;
  end;
  for c: class_t do
    occupancy[c] := 0;
    credits[c] := 0;
  end;
end;

-- Environment

-- With grants, the sender holds a frame back until its source has a grant
-- for every request in it.
ruleset s: source_t; d: distance_t; size: 1..MAX_TLPS; first: class_t; second: class_t do
  rule "frame completes"
    !frame[s][d].complete &
    (size = 2 | second = POSTED) &
    (COMPLETIONS | first != COMPLETION & second != COMPLETION) &
    (!GRANTS |
     forall c: class_t do
       c = POSTED |
       Unissued(s, c) + (first = c ? 1 : 0) + (size = 2 & second = c ? 1 : 0) <= unused[s][c]
     end)
  ==>
  begin
    frame[s][d].complete := true;
    frame[s][d].size := size;
    frame[s][d].class[0] := first;
    frame[s][d].state[0] := WAITING;
    if size = 2 then
      frame[s][d].class[1] := second;
      frame[s][d].state[1] := WAITING;
    endif;
    frame[s][d].outstanding := 0;
  end;
end;

ruleset c: class_t do
  rule "crossbar returns a credit"
    credits[c] < CreditLimit(c)
  ==>
  begin
    credits[c] := credits[c] + 1;
  end;
end;

-- Clock

-- The choices that the specification leaves to the arbiters are rule
-- parameters: the released class among those ready, the order of the two
-- request heads, how many TLPs the realigner takes, and the source that the
-- rotating grant reaches. Any order the hardware picks is thus covered.

procedure Cycle(picked_source: source_t; picked_class: class_t; request_first: boolean;
                accepted: 0..2; grant_source: source_t);
var
  start_credits: array [class_t] of 0..POSTED_CREDIT_LIMIT;
  start_unused: array [source_t] of array [class_t] of 0..GRANT_LIMIT;
  start_held: array [class_t] of 0..SOURCE_COUNT * GRANT_LIMIT;
  free_base: array [source_t] of boolean;
  releasing: boolean;
  write: release_t;
  taken: array [class_t] of 0..2;
  lanes: 0..2;
  order: array [0..2] of class_t;
  c: class_t;
  word: queue_word_t;
begin
  for k: class_t do
    start_credits[k] := credits[k];
    start_held[k] := HeldGrants(k);
    taken[k] := 0;
  end;
  start_unused := unused;
  for s: source_t do
    free_base[s] := Done(s);
  end;
  write := release;
  releasing := CanRelease(picked_source, picked_class);

  -- issue stage: posted head first, then the request heads
  order[0] := POSTED;
  if request_first then
    order[1] := NONPOSTED;
    order[2] := COMPLETION;
  else
    order[1] := COMPLETION;
    order[2] := NONPOSTED;
  endif;
  lanes := 0;
  for k: 0..2 do
    c := order[k];
    for n: lane_t do
      if lanes < accepted &
         taken[c] = n &
         occupancy[c] > 0 &
         n < queue[c][0].size &
         credits[c] > 0 &
         Eligible(c, n) then
        Issue(queue[c][0].entry[n], c);
        taken[c] := taken[c] + 1;
        lanes := lanes + 1;
      endif;
    end;
  end;
  for k: class_t do
    PopEntries(k, taken[k]);
    Rebase(k, taken[k]);
  end;

  -- release stage: descriptor read now, queue write next cycle
  release.valid := false;
  undefine release.class;
  undefine release.size;
  undefine release.entry;
  if releasing then
    Release(picked_source, picked_class);
  endif;

  -- queue write of last cycle's release
  if write.valid then
    undefine word;
    word.size := write.size;
    word.entry := write.entry;
    if write.class = POSTED then
      if !STAMP_AT_ISSUE then
        word.stamp[NONPOSTED] := Entries(NONPOSTED);
        word.stamp[COMPLETION] := Entries(COMPLETION);
      endif;
    elsif STAMP_AT_ISSUE then
      word.stamp[POSTED] := Entries(POSTED);
    endif;
    assert occupancy[write.class] < QUEUE_WORDS "queue overflow";
    queue[write.class][occupancy[write.class]] := word;
    occupancy[write.class] := occupancy[write.class] + 1;
  endif;

  -- cursors that stand on another class move on
  for s: source_t do
    for k: class_t do
      if !(releasing & s = picked_source & k = picked_class) &
         !OnClass(s, k, cursor[s][k].distance, cursor[s][k].index) then
        Seek(s, k, cursor[s][k].distance, cursor[s][k].index);
      endif;
    end;
  end;

  -- slot tracker
  for s: source_t do
    if free_base[s] then
      FreeBase(s);
    endif;
  end;

  -- grants from credits that no source holds
  if GRANTS then
    for k: class_t do
      if k != POSTED &
         start_unused[grant_source][k] < GRANT_LIMIT &
         start_credits[k] > start_held[k] then
        unused[grant_source][k] := unused[grant_source][k] + 1;
      endif;
    end;
  endif;
end;

ruleset picked_source: source_t; picked_class: class_t; request_first: boolean;
        accepted: 0..2; grant_source: source_t do
  rule "core_clk cycle"
    CanRelease(picked_source, picked_class) |
    (!AnyRelease() & picked_source = 0 & picked_class = POSTED)
  ==>
  begin
    Cycle(picked_source, picked_class, request_first, accepted, grant_source);
  end;
end;

-- Drain check

function Drained(): boolean;
begin
  return !release.valid &
         (forall c: class_t do occupancy[c] = 0 end) &
         forall s: source_t do
           forall d: distance_t do !frame[s][d].complete end
         end;
end;

-- From every state, the sender stops after the frames that it has already
-- sent, the crossbar returns posted credits at once and keeps its request
-- credits for good, and the realigner takes every TLP offered. The window
-- must then empty. Only posted progress is guaranteed, as in PCIe. A frame
-- still missing below one that has arrived is taken to hold one posted TLP.
-- The state is restored afterwards, so the check adds no states.
rule "drain check"
  DRAIN_CHECK
==>
var
  saved_frame: array [source_t] of array [distance_t] of frame_t;
  saved_cursor: array [source_t] of array [class_t] of cursor_t;
  saved_queue: array [class_t] of array [word_t] of queue_word_t;
  saved_occupancy: array [class_t] of 0..QUEUE_WORDS;
  saved_release: release_t;
  saved_credits: array [class_t] of 0..POSTED_CREDIT_LIMIT;
  saved_unused: array [source_t] of array [class_t] of 0..GRANT_LIMIT;
  picked_source: source_t;
  picked_class: class_t;
  picked: boolean;
  cycles: 0..DRAIN_LIMIT;
begin
  saved_frame := frame;
  saved_cursor := cursor;
  saved_queue := queue;
  saved_occupancy := occupancy;
  saved_release := release;
  saved_credits := credits;
  saved_unused := unused;

  for s: source_t do
    for d: distance_t do
      if !frame[s][d].complete &
         exists later: distance_t do later > d & frame[s][later].complete end then
        frame[s][d].complete := true;
        frame[s][d].size := 1;
        frame[s][d].class[0] := POSTED;
        frame[s][d].state[0] := WAITING;
        frame[s][d].outstanding := 0;
      endif;
    end;
  end;

  cycles := 0;
  while !Drained() & cycles < DRAIN_LIMIT do
    credits[POSTED] := POSTED_CREDIT_LIMIT;
    picked_source := 0;
    picked_class := POSTED;
    picked := false;
    for s: source_t do
      for c: class_t do
        if !picked & CanRelease(s, c) then
          picked_source := s;
          picked_class := c;
          picked := true;
        endif;
      end;
    end;
    Cycle(picked_source, picked_class, true, 2, 0);
    cycles := cycles + 1;
  end;
  assert Drained() "window drains";

  frame := saved_frame;
  cursor := saved_cursor;
  queue := saved_queue;
  occupancy := saved_occupancy;
  release := saved_release;
  credits := saved_credits;
  unused := saved_unused;
end;

-- Properties

function Queued(s: source_t; d: distance_t): tlp_count_t;
var
  total: tlp_count_t;
begin
  total := 0;
  for i: tlp_t do
    if i < frame[s][d].size & frame[s][d].state[i] = QUEUED then
      total := total + 1;
    endif;
  end;
  return total;
end;

invariant "outstanding count matches queued TLPs"
  forall s: source_t do
    forall d: distance_t do
      !frame[s][d].complete | frame[s][d].outstanding = Queued(s, d)
    end
  end;

invariant "stamp within the queue size"
  STAMP_AT_ISSUE |
  forall w: word_t do
    w >= occupancy[POSTED] |
    (queue[POSTED][w].stamp[NONPOSTED] <= 2 * QUEUE_WORDS &
     queue[POSTED][w].stamp[COMPLETION] <= 2 * QUEUE_WORDS)
  end;

invariant "grants backed by credits"
  forall c: class_t do
    c = POSTED | HeldGrants(c) <= credits[c]
  end;
