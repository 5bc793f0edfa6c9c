-- rx_deaggregator window protocol: senders, lossy link and the block's window, slots and acknowledgements

const
  SOURCE_COUNT: 1;
  LINK_DEPTH: 2;
  ACK_DEPTH: 1;
  WINDOW: 4;
  SEQUENCE_SPACE: 16;
  GHOST_SPACE: 32;
  LIFETIME: 8;
  GRANT_SPACE: 4;
  GRANT_LIMIT: 1;
  POSTED_ONLY_FRAMES: true;
  POSTED_CREDITS: 1;
  NONPOSTED_CREDITS: 1;
  REOPEN: true;
  REOPEN_STEP: 4;

type
  source_t: scalarset(SOURCE_COUNT);
  place_t: scalarset(LINK_DEPTH);
  ack_place_t: scalarset(ACK_DEPTH);
  ghost_t: 0..GHOST_SPACE-1;
  wire_t: 0..SEQUENCE_SPACE-1;
  slot_t: 0..WINDOW-1;
  grant_t: 0..GRANT_SPACE-1;
  session_t: 0..1;
  kind_t: enum { POSTED, MIXED };
  slot_state_t: enum { EMPTY, FILLING, COMPLETE, RELEASED };

  -- The ghost is the sequence number one bit wider than the wire carries.
  -- Only ghost % SEQUENCE_SPACE is visible to the block, and the extra bit
  -- and the session exist to catch a frame from an earlier lap or session.
  -- A frame's content is read from the sender's record when the block takes
  -- it, which is exact for every frame that the checks let through.
  frame_t: record
    source: source_t;
    ghost: ghost_t;
    session: session_t;
  end;

  ack_t: record
    source: source_t;
    sequence: wire_t;
    grant: grant_t;
    ghost: ghost_t;
    session: session_t;
  end;

  sender_t: record
    open: boolean;
    base: ghost_t;
    count: 0..WINDOW;
    kind: array [slot_t] of kind_t;
    numbered: grant_t;
    grant: grant_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    frame: frame_t;
    kind: kind_t;
    posted_pending: boolean;
    nonposted_pending: boolean;
  end;

  receiver_t: record
    open: boolean;
    base: ghost_t;
    handed: 0..WINDOW;
    slot: array [slot_t] of slot_record_t;
    dirty: boolean;
    grant: grant_t;
    unused: 0..GRANT_LIMIT;
  end;

var
  sender: array [source_t] of sender_t;
  receiver: array [source_t] of receiver_t;
  session: array [source_t] of session_t;
  reopened: array [source_t] of boolean;
  link: array [place_t] of frame_t;
  ack_link: array [ack_place_t] of ack_t;
  posted_credits: 0..POSTED_CREDITS;
  nonposted_credits: 0..NONPOSTED_CREDITS;

-- Sequence arithmetic

function Wire(g: ghost_t): wire_t;
begin
  return g % SEQUENCE_SPACE;
end;

function GhostAdd(g: ghost_t; n: 0..GHOST_SPACE): ghost_t;
begin
  return (g + n) % GHOST_SPACE;
end;

function WireDistance(to_value: wire_t; from_value: wire_t): wire_t;
begin
  return (to_value + SEQUENCE_SPACE - from_value) % SEQUENCE_SPACE;
end;

function GhostAge(next: ghost_t; g: ghost_t): ghost_t;
begin
  return (next + GHOST_SPACE - g) % GHOST_SPACE;
end;

function GrantAhead(newer: grant_t; older: grant_t): boolean;
var
  difference: grant_t;
begin
  difference := (newer + GRANT_SPACE - older) % GRANT_SPACE;
  return difference >= 1 & difference < GRANT_SPACE / 2;
end;

function SenderNext(s: source_t): ghost_t;
begin
  return GhostAdd(sender[s].base, sender[s].count);
end;

function SlotBusy(s: source_t): boolean;
begin
  return exists i: slot_t do receiver[s].slot[i].state != EMPTY end;
end;

function Receiving(): boolean;
begin
  return exists s: source_t do
           exists i: slot_t do receiver[s].slot[i].state = FILLING end
         end;
end;

function UnusedGrants(): 0..SOURCE_COUNT * GRANT_LIMIT;
var
  total: 0..SOURCE_COUNT * GRANT_LIMIT;
begin
  total := 0;
  for s: source_t do
    total := total + receiver[s].unused;
  end;
  return total;
end;

-- Link lifetime

-- A message that the sender has left LIFETIME numbers behind has left the
-- link. Ages above 2 * LIFETIME belong to frames ahead of the sender's next
-- number, which only a reopen at an old base can leave in the link, and those
-- stay so that the reopen case can be seen.
procedure AgeLink(s: source_t);
var
  next: ghost_t;
  age: ghost_t;
begin
  next := SenderNext(s);
  for p: place_t do
    if !isundefined(link[p].source) & link[p].source = s then
      age := GhostAge(next, link[p].ghost);
      if age > LIFETIME & age <= 2 * LIFETIME then
        undefine link[p];
      endif;
    endif;
  end;
  for p: ack_place_t do
    if !isundefined(ack_link[p].source) & ack_link[p].source = s then
      age := GhostAge(next, ack_link[p].ghost);
      if age > LIFETIME & age <= 2 * LIFETIME then
        undefine ack_link[p];
      endif;
    endif;
  end;
end;

-- Stale messages

-- A frame behind the window can only make the block send its acknowledgement
-- again, and an acknowledgement behind the sender's base is ignored. Each is
-- replaced by one representative of its kind to keep the state count down.
procedure FoldStale(s: source_t);
var
  offset: wire_t;
  advance: wire_t;
begin
  if receiver[s].open then
    for p: place_t do
      if !isundefined(link[p].source) & link[p].source = s then
        offset := WireDistance(Wire(link[p].ghost), Wire(receiver[s].base));
        if offset >= SEQUENCE_SPACE / 2 then
          link[p].ghost := GhostAdd(receiver[s].base, GHOST_SPACE - 1);
          link[p].session := session[s];
        endif;
      endif;
    end;
  endif;
  if sender[s].open then
    for p: ack_place_t do
      if !isundefined(ack_link[p].source) & ack_link[p].source = s then
        advance := WireDistance((ack_link[p].sequence + 1) % SEQUENCE_SPACE,
                                Wire(sender[s].base));
        if advance > sender[s].count & advance >= SEQUENCE_SPACE - LIFETIME then
          ack_link[p].ghost := GhostAdd(sender[s].base, GHOST_SPACE - 2);
          ack_link[p].sequence := Wire(ack_link[p].ghost);
          ack_link[p].grant := sender[s].grant;
          ack_link[p].session := session[s];
        endif;
      endif;
    end;
  endif;
end;

function SenderKind(frame: frame_t): kind_t;
var
  s: source_t;
begin
  s := frame.source;
  if sender[s].open &
     frame.session = session[s] &
     GhostAge(SenderNext(s), frame.ghost) >= 1 &
     GhostAge(SenderNext(s), frame.ghost) <= sender[s].count then
    return sender[s].kind[frame.ghost % WINDOW];
  endif;
  return POSTED;
end;

-- Renumbering

-- After the block's base or grant moves, every number of the source is moved
-- back by the same amount, so that both stay at zero. Only differences and
-- sequence[1:0] are ever compared, and the slots rotate with the numbers, so
-- no behaviour changes and the state count falls by the size of the spaces.
procedure Renumber(s: source_t);
var
  back: ghost_t;
  grant_back: grant_t;
  slots: array [slot_t] of slot_record_t;
  kinds: array [slot_t] of kind_t;
begin
  back := (GHOST_SPACE - receiver[s].base) % GHOST_SPACE;
  slots := receiver[s].slot;
  for i: slot_t do
    receiver[s].slot[(i + back) % WINDOW] := slots[i];
    if slots[i].state != EMPTY then
      receiver[s].slot[(i + back) % WINDOW].frame.ghost := GhostAdd(slots[i].frame.ghost, back);
    endif;
  end;
  receiver[s].base := 0;
  if sender[s].open then
    kinds := sender[s].kind;
    for i: slot_t do
      if isundefined(kinds[i]) then
        undefine sender[s].kind[(i + back) % WINDOW];
      else
        sender[s].kind[(i + back) % WINDOW] := kinds[i];
      endif;
    end;
    sender[s].base := GhostAdd(sender[s].base, back);
  endif;
  for p: place_t do
    if !isundefined(link[p].source) & link[p].source = s then
      link[p].ghost := GhostAdd(link[p].ghost, back);
    endif;
  end;

  grant_back := 0;
  if receiver[s].open then
    grant_back := (GRANT_SPACE - receiver[s].grant) % GRANT_SPACE;
    receiver[s].grant := 0;
    sender[s].grant := (sender[s].grant + grant_back) % GRANT_SPACE;
    sender[s].numbered := (sender[s].numbered + grant_back) % GRANT_SPACE;
  endif;
  for p: ack_place_t do
    if !isundefined(ack_link[p].source) & ack_link[p].source = s then
      ack_link[p].ghost := GhostAdd(ack_link[p].ghost, back);
      ack_link[p].sequence := Wire(ack_link[p].ghost);
      ack_link[p].grant := (ack_link[p].grant + grant_back) % GRANT_SPACE;
    endif;
  end;
  FoldStale(s);
end;

-- Closed source bookkeeping

procedure SettleClosed(s: source_t);
begin
  if !receiver[s].open & !SlotBusy(s) then
    receiver[s].unused := 0;
  endif;
end;

procedure ClearSlot(s: source_t; i: slot_t);
begin
  undefine receiver[s].slot[i];
  receiver[s].slot[i].state := EMPTY;
end;

-- Reset

startstate
begin
  undefine link;
  undefine ack_link;
  posted_credits := 0;
  nonposted_credits := 0;
  for s: source_t do
    session[s] := 0;
    reopened[s] := false;
    undefine sender[s];
    sender[s].open := true;
    sender[s].base := 0;
    sender[s].count := 0;
    sender[s].numbered := 0;
    sender[s].grant := 0;
    undefine receiver[s];
    receiver[s].open := true;
    receiver[s].base := 0;
    receiver[s].handed := 0;
    for i: slot_t do
      receiver[s].slot[i].state := EMPTY;
    end;
    receiver[s].dirty := true;
    receiver[s].grant := 0;
    receiver[s].unused := 0;
  end;
end;

-- Sender

ruleset s: source_t; k: kind_t; p: place_t do
  rule "send new frame"
    sender[s].open &
    sender[s].count < WINDOW &
    isundefined(link[p].source) &
    (k = POSTED & POSTED_ONLY_FRAMES |
     k = MIXED & GrantAhead(sender[s].grant, sender[s].numbered))
  ==>
  var
    next: ghost_t;
  begin
    next := SenderNext(s);
    link[p].source := s;
    link[p].ghost := next;
    link[p].session := session[s];
    sender[s].kind[next % WINDOW] := k;
    sender[s].count := sender[s].count + 1;
    if k != POSTED then
      sender[s].numbered := (sender[s].numbered + 1) % GRANT_SPACE;
    endif;
    AgeLink(s);
  end;
end;

ruleset s: source_t; n: slot_t; p: place_t do
  rule "retransmit frame"
    sender[s].open &
    n < sender[s].count &
    isundefined(link[p].source)
  ==>
  var
    ghost: ghost_t;
  begin
    ghost := GhostAdd(sender[s].base, n);
    link[p].source := s;
    link[p].ghost := ghost;
    link[p].session := session[s];
    FoldStale(s);
  end;
end;

-- An acknowledgement that carried only a grant is never repeated by the
-- block. A sender with nothing outstanding re-sends the frame before its base
-- to draw a fresh one, because that frame lies behind the window.
ruleset s: source_t; p: place_t do
  rule "probe for acknowledgement"
    sender[s].open &
    sender[s].count = 0 &
    isundefined(link[p].source)
  ==>
  begin
    link[p].source := s;
    link[p].ghost := GhostAdd(sender[s].base, GHOST_SPACE - 1);
    link[p].session := session[s];
    FoldStale(s);
  end;
end;

ruleset p: ack_place_t do
  rule "receive acknowledgement"
    !isundefined(ack_link[p].source)
  ==>
  var
    s: source_t;
    advance: wire_t;
  begin
    s := ack_link[p].source;
    if sender[s].open then
      advance := WireDistance((ack_link[p].sequence + 1) % SEQUENCE_SPACE,
                              Wire(sender[s].base));
      if advance <= sender[s].count then
        assert ack_link[p].session = session[s] "acknowledgement from an earlier session accepted";
        for n: slot_t do
          if n < advance then
            undefine sender[s].kind[GhostAdd(sender[s].base, n) % WINDOW];
          endif;
        end;
        sender[s].base := GhostAdd(sender[s].base, advance);
        sender[s].count := sender[s].count - advance;
        if GrantAhead(ack_link[p].grant, sender[s].grant) then
          sender[s].grant := ack_link[p].grant;
        endif;
        assert !GrantAhead(sender[s].grant, receiver[s].grant) "grant beyond the block's";
        FoldStale(s);
      else
        assert advance >= SEQUENCE_SPACE - LIFETIME "acknowledgement of an unsent frame";
      endif;
    endif;
    undefine ack_link[p];
  end;
end;

-- Link

ruleset p: place_t do
  rule "drop frame"
    !isundefined(link[p].source)
  ==>
  begin
    undefine link[p];
  end;
end;

ruleset p: place_t; q: place_t do
  rule "duplicate frame"
    !isundefined(link[p].source) &
    isundefined(link[q].source)
  ==>
  begin
    link[q] := link[p];
  end;
end;

ruleset p: ack_place_t do
  rule "drop acknowledgement"
    !isundefined(ack_link[p].source)
  ==>
  begin
    undefine ack_link[p];
  end;
end;

-- Frame input

ruleset p: place_t do
  rule "frame starts"
    !isundefined(link[p].source) &
    !Receiving()
  ==>
  var
    frame: frame_t;
    s: source_t;
    offset: wire_t;
    i: slot_t;
  begin
    frame := link[p];
    undefine link[p];
    s := frame.source;
    offset := WireDistance(Wire(frame.ghost), Wire(receiver[s].base));
    i := frame.ghost % WINDOW;

    if !receiver[s].open then
      -- closed source, counted as outside

    elsif offset < WINDOW then
      if receiver[s].slot[i].state = EMPTY then
        assert frame.session = session[s] "frame from an earlier session accepted";
        assert frame.ghost = GhostAdd(receiver[s].base, offset) "frame from an earlier lap accepted";
        receiver[s].slot[i].state := FILLING;
        receiver[s].slot[i].frame := frame;
        receiver[s].slot[i].kind := SenderKind(frame);
      else
        assert receiver[s].slot[i].frame.ghost = frame.ghost &
               receiver[s].slot[i].frame.session = frame.session
               "in-window frame dropped for a busy slot";
      endif;

    elsif offset >= SEQUENCE_SPACE - SEQUENCE_SPACE / 2 then
      receiver[s].dirty := true;

    else
      assert frame.session != session[s] "frame ahead of the window";
    endif;
  end;
end;

ruleset s: source_t; i: slot_t; failed: boolean do
  rule "frame ends"
    receiver[s].slot[i].state = FILLING
  ==>
  begin
    if failed | !receiver[s].open then
      ClearSlot(s, i);
      SettleClosed(s);
    else
      receiver[s].slot[i].state := COMPLETE;
    endif;
  end;
end;

-- Release and issue

ruleset s: source_t do
  rule "hand frame over"
    receiver[s].open &
    receiver[s].handed < WINDOW &
    receiver[s].slot[GhostAdd(receiver[s].base, receiver[s].handed) % WINDOW].state = COMPLETE
  ==>
  var
    ghost: ghost_t;
    i: slot_t;
    kind: kind_t;
  begin
    ghost := GhostAdd(receiver[s].base, receiver[s].handed);
    i := ghost % WINDOW;

    -- delivered frame is the sender's
    assert receiver[s].slot[i].frame.session = session[s] "stale frame delivered";
    assert receiver[s].slot[i].frame.ghost = ghost "frame delivered out of order";

    kind := receiver[s].slot[i].kind;
    receiver[s].slot[i].state := RELEASED;
    receiver[s].slot[i].posted_pending := true;
    receiver[s].slot[i].nonposted_pending := kind = MIXED;
    receiver[s].handed := receiver[s].handed + 1;
  end;
end;

ruleset s: source_t; i: slot_t do
  rule "issue posted TLP"
    receiver[s].slot[i].state = RELEASED &
    receiver[s].slot[i].posted_pending &
    posted_credits > 0
  ==>
  begin
    receiver[s].slot[i].posted_pending := false;
    posted_credits := posted_credits - 1;
  end;

  rule "issue non-posted TLP"
    receiver[s].slot[i].state = RELEASED &
    receiver[s].slot[i].nonposted_pending &
    nonposted_credits > 0
  ==>
  begin
    assert receiver[s].unused > 0 "non-posted TLP issued without a grant";
    receiver[s].slot[i].nonposted_pending := false;
    nonposted_credits := nonposted_credits - 1;
    receiver[s].unused := receiver[s].unused - 1;
  end;

  rule "free slot of closed source"
    !receiver[s].open &
    receiver[s].slot[i].state = RELEASED &
    !receiver[s].slot[i].posted_pending &
    !receiver[s].slot[i].nonposted_pending
  ==>
  begin
    ClearSlot(s, i);
    SettleClosed(s);
  end;
end;

ruleset s: source_t do
  rule "free base slot"
    receiver[s].open &
    receiver[s].handed > 0 &
    !receiver[s].slot[receiver[s].base % WINDOW].posted_pending &
    !receiver[s].slot[receiver[s].base % WINDOW].nonposted_pending
  ==>
  begin
    assert receiver[s].slot[receiver[s].base % WINDOW].state = RELEASED "base slot freed before release";
    ClearSlot(s, receiver[s].base % WINDOW);
    receiver[s].base := GhostAdd(receiver[s].base, 1);
    receiver[s].handed := receiver[s].handed - 1;
    receiver[s].dirty := true;
    Renumber(s);
  end;
end;

-- Credits and grants

rule "posted credit returns"
  posted_credits < POSTED_CREDITS
==>
begin
  posted_credits := posted_credits + 1;
end;

rule "non-posted credit returns"
  nonposted_credits < NONPOSTED_CREDITS
==>
begin
  nonposted_credits := nonposted_credits + 1;
end;

ruleset s: source_t do
  rule "grant non-posted credit"
    receiver[s].open &
    receiver[s].unused < GRANT_LIMIT &
    UnusedGrants() < nonposted_credits
  ==>
  begin
    receiver[s].unused := receiver[s].unused + 1;
    receiver[s].grant := (receiver[s].grant + 1) % GRANT_SPACE;
    receiver[s].dirty := true;
    Renumber(s);
  end;
end;

-- Acknowledgements

ruleset s: source_t; p: ack_place_t do
  rule "send acknowledgement"
    receiver[s].open &
    receiver[s].dirty &
    isundefined(ack_link[p].source)
  ==>
  begin
    ack_link[p].source := s;
    ack_link[p].ghost := GhostAdd(receiver[s].base, GHOST_SPACE - 1);
    ack_link[p].sequence := Wire(ack_link[p].ghost);
    ack_link[p].grant := receiver[s].grant;
    ack_link[p].session := session[s];
    receiver[s].dirty := false;
  end;
end;

-- Closing and opening

ruleset s: source_t do
  rule "close source"
    REOPEN &
    !reopened[s] &
    receiver[s].open
  ==>
  begin
    receiver[s].open := false;
    receiver[s].handed := 0;
    receiver[s].dirty := false;
    undefine receiver[s].grant;
    for i: slot_t do
      if receiver[s].slot[i].state = COMPLETE then
        ClearSlot(s, i);
      endif;
    end;
    SettleClosed(s);
    undefine sender[s];
    sender[s].open := false;
  end;

  -- The controller writes the new base while the source is closed and empty,
  -- then opens it, and restarts the sender at the same number.
  rule "open source"
    REOPEN &
    !receiver[s].open &
    !SlotBusy(s)
  ==>
  var
    base: ghost_t;
  begin
    assert receiver[s].unused = 0 "grants kept by an empty closed source";
    base := GhostAdd(receiver[s].base, REOPEN_STEP);
    session[s] := 1 - session[s];
    reopened[s] := true;
    receiver[s].open := true;
    receiver[s].base := base;
    receiver[s].handed := 0;
    receiver[s].dirty := true;
    receiver[s].grant := 0;
    sender[s].open := true;
    sender[s].base := base;
    sender[s].count := 0;
    sender[s].numbered := 0;
    sender[s].grant := 0;
    AgeLink(s);
    Renumber(s);
  end;
end;

-- Properties

invariant "frame in at most one slot"
  forall s: source_t do
    forall i: slot_t do
      forall j: slot_t do
        i = j |
        receiver[s].slot[i].state = EMPTY |
        receiver[s].slot[j].state = EMPTY |
        receiver[s].slot[i].frame.ghost != receiver[s].slot[j].frame.ghost |
        receiver[s].slot[i].frame.session != receiver[s].slot[j].frame.session
      end
    end
  end;

invariant "grants backed by credits"
  UnusedGrants() <= nonposted_credits;

-- Each source is closed and reopened at most once. Closing empties the
-- sender, so the goals count only after the reopen, where closing is no
-- longer a way out.
liveness "sent frames acknowledged"
  forall s: source_t do
    (reopened[s] | !REOPEN) &
    sender[s].open &
    sender[s].count = 0
  end;

liveness "grants reach the sender"
  forall s: source_t do
    (reopened[s] | !REOPEN) &
    sender[s].open &
    sender[s].grant = receiver[s].grant
  end;
