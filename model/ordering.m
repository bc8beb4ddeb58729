-- SIZES
const
  CHANNELS: 2;
  SESSIONS: 2;
  GRANTS: 3;                -- grants on channel 0 with both sessions on it
  GRANTS_SPLIT: 2;          -- grants on channel 0 with one session a channel
  GRANTS_OTHER: 1;          -- grants on channel 1, whose bursts can also name a grant never issued
  QUEUE_DEPTH: 2;           -- grant queue of a channel
  SLOTS: 3;                 -- burst buffer slots
  TABLE: 2;                 -- early-burst table entries
  RELEASE_DEPTH: 3;         -- release queue entries

-- These are the rules adopted for the RTL. Setting one to false brings back the variant that the model rejected,
-- so that its counterexample can be reproduced.
  STALL_ON_SEARCH: true;    -- a segment of a channel waits while that channel's table search is pending
  PENDING_UNTIL_EOB: true;  -- a queued burst counts against cut-through until its last beat has left
  EXPIRY_RECHECK: true;     -- an early entry expires only if its channel's queue is still empty when it is freed

-- TYPES
type
  channel_t: 0..CHANNELS-1;
  session_t: 0..SESSIONS-1;
  grant_t: 0..GRANTS;       -- the last one is never issued
  grant_count_t: 0..GRANTS;
  slot_t: 0..SLOTS-1;
  table_t: 0..TABLE-1;
  release_t: 0..RELEASE_DEPTH-1;
  part_t: 0..1;             -- a burst is one segment or two
  part_count_t: 0..2;

  fate_t: enum { SENT, LOST };
  burst_state_t: enum { UNSENT, OPEN, DONE };
  grant_state_t: enum { NEW, QUEUED, DROPPED, RETIRED, RELEASED };
  head_mode_t: enum { IDLE, CUT, BUFFERED };
  release_kind_t: enum { DATA, MISSING, TRUNCATED_STATUS };

  slot_list_t: record
    count: part_count_t;
    slot: array [part_t] of slot_t;
  end;

-- STATE
var
  -- sources
  shared_channel: boolean;                  -- both sessions on channel 0, channel 1 idle
  depth: 1..QUEUE_DEPTH;                    -- grant queue depth of the run
  session: array [session_t] of record
    channel: channel_t;
    open: boolean;                          -- a split burst awaits its second segment
    grant: grant_t;
  end;
  burst: array [channel_t] of array [grant_t] of record
    state: burst_state_t;
    parts: 1..2;
    broken: boolean;                        -- a segment was lost or cut short
  end;
  issued: array [channel_t] of grant_count_t;
  now: grant_count_t;                       -- grant g expires once now > g

  -- grant queues and the correlator
  grant_state: array [channel_t] of array [grant_t] of grant_state_t;
  queue: array [channel_t] of record
    count: 0..QUEUE_DEPTH;
    grant: array [0..QUEUE_DEPTH-1] of grant_t;
  end;
  head: array [channel_t] of record
    mode: head_mode_t;
    data: slot_list_t;
    truncated: boolean;
  end;
  search: array [channel_t] of boolean;     -- the new oldest grant has not been looked up yet
  early: array [table_t] of record
    valid: boolean;
    channel: channel_t;
    grant: grant_t;
    data: slot_list_t;
    complete: boolean;
    expiring: boolean;                      -- chosen to expire, freed in a later step
  end;

  -- burst buffer
  slot: array [slot_t] of record
    used: boolean;
    channel: channel_t;
    grant: grant_t;
    part: part_t;
  end;

  -- release
  release: record
    count: 0..RELEASE_DEPTH;
    entry: array [release_t] of record
      kind: release_kind_t;
      channel: channel_t;
      grant: grant_t;
      data: slot_list_t;
      truncated: boolean;
      sent: part_count_t;
    end;
  end;
  pending: array [channel_t] of 0..RELEASE_DEPTH;

  -- link monitor
  link: array [channel_t] of record
    open: boolean;
    grant: grant_t;
    last_part: part_t;
    parts: part_count_t;
  end;

-- SOURCES
function grant_limit(c: channel_t): grant_count_t;
begin
  if c = 0 & shared_channel then
    return GRANTS;
  elsif c = 0 then
    return GRANTS_SPLIT;
  elsif shared_channel then
    return 0;
  else
    return GRANTS_OTHER;
  endif;
end;

function burst_limit(c: channel_t): 0..GRANTS+1;
begin
  if c = 0 & !shared_channel then
    return GRANTS_SPLIT;
  else
    return grant_limit(c) + 1;
  endif;
end;

-- BUFFER
function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if !slot[s].used then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

procedure take_slot(s: slot_t; c: channel_t; g: grant_t; p: part_t; var list: slot_list_t);
begin
  assert !slot[s].used "slot taken twice";
  slot[s].used := true;
  slot[s].channel := c;
  slot[s].grant := g;
  slot[s].part := p;
  list.slot[list.count] := s;
  list.count := list.count + 1;
end;

procedure give_back(var list: slot_list_t);
begin
  for i: part_t do
    if i < list.count then
      assert slot[list.slot[i]].used "slot freed twice";
      undefine slot[list.slot[i]];
      slot[list.slot[i]].used := false;
    endif;
  endfor;
  undefine list;
  list.count := 0;
end;

-- LINK CHECKS
function in_order(c: channel_t; g: grant_t): boolean;
begin
  if grant_state[c][g] != RETIRED & grant_state[c][g] != QUEUED then
    return false;
  endif;
  for k: grant_t do
    if k < g & grant_state[c][k] != RELEASED & grant_state[c][k] != DROPPED then
      return false;
    endif;
  endfor;
  return true;
end;

function whole(c: channel_t; g: grant_t; parts: part_count_t): boolean;
begin
  return parts = burst[c][g].parts & !burst[c][g].broken;
end;

procedure close_burst(c: channel_t; g: grant_t);
begin
  grant_state[c][g] := RELEASED;
  undefine link[c];
  link[c].open := false;
end;

procedure send_data(c: channel_t; g: grant_t; p: part_t; sob: boolean; eob: boolean; truncated: boolean);
begin
  if sob then
    assert !link[c].open "a burst starts inside another burst of its channel";
    assert in_order(c, g) "burst leaves out of grant order";
    link[c].open := true;
    link[c].grant := g;
    link[c].parts := 1;
  else
    assert link[c].open & link[c].grant = g "beat of a burst that is not open";
    assert p > link[c].last_part "beats of a burst out of order";
    link[c].parts := link[c].parts + 1;
  endif;
  link[c].last_part := p;
  if eob then
    assert truncated = !whole(c, g, link[c].parts) "truncated flag wrong";
    close_burst(c, g);
  endif;
end;

procedure send_missing(c: channel_t; g: grant_t);
begin
  assert !link[c].open "missing status inside a burst";
  assert in_order(c, g) "missing status out of grant order";
  grant_state[c][g] := RELEASED;
end;

procedure send_truncated_status(c: channel_t; g: grant_t);
begin
  assert link[c].open & link[c].grant = g "truncated status without its burst";
  assert !whole(c, g, link[c].parts) "truncated status closes a whole burst";
  close_burst(c, g);
end;

-- RELEASE QUEUE
procedure enqueue(kind: release_kind_t; c: channel_t; g: grant_t; var data: slot_list_t; truncated: boolean);
var n: release_t;
begin
  assert release.count < RELEASE_DEPTH "release queue overflow";
  n := release.count;
  release.entry[n].kind := kind;
  release.entry[n].channel := c;
  release.entry[n].grant := g;
  release.entry[n].sent := 0;
  if kind = DATA then
    release.entry[n].data := data;
    release.entry[n].truncated := truncated;
  else
    release.entry[n].data.count := 0;
    release.entry[n].truncated := false;
  endif;
  release.count := release.count + 1;
  pending[c] := pending[c] + 1;
  undefine data;
  data.count := 0;
end;

procedure dequeue();
begin
  for i: release_t do
    if i + 1 < release.count then
      release.entry[i] := release.entry[i + 1];
    endif;
  endfor;
  release.count := release.count - 1;
  undefine release.entry[release.count];
end;

-- GRANT QUEUE
procedure reset_head(c: channel_t);
begin
  undefine head[c];
  head[c].mode := IDLE;
  head[c].data.count := 0;
end;

procedure retire(c: channel_t);
var g: grant_t;
begin
  assert queue[c].count > 0 "retire with no grant";
  g := queue[c].grant[0];
  assert grant_state[c][g] = QUEUED "grant retired twice";
  grant_state[c][g] := RETIRED;
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[c].count then
      queue[c].grant[i] := queue[c].grant[i + 1];
    endif;
  endfor;
  queue[c].count := queue[c].count - 1;
  undefine queue[c].grant[queue[c].count];
  reset_head(c);
  search[c] := queue[c].count > 0;
end;

-- CORRELATOR
procedure buffer_segment(c: channel_t; g: grant_t; p: part_t; last: boolean);
var s: 0..SLOTS;
begin
  s := free_slot();
  if s = SLOTS then
    -- full buffer: the burst loses what it had
    cover "full buffer drops a segment of the oldest grant" head[c].data.count > 0;
    give_back(head[c].data);
    reset_head(c);
  else
    if head[c].mode = IDLE then
      head[c].mode := BUFFERED;
      head[c].truncated := p != 0;
    endif;
    take_slot(s, c, g, p, head[c].data);
    if last then
      enqueue(DATA, c, g, head[c].data, head[c].truncated);
      retire(c);
    endif;
  endif;
end;

procedure early_segment(c: channel_t; g: grant_t; p: part_t; last: boolean);
var found: 0..TABLE;
var space: 0..TABLE;
var s: 0..SLOTS;
begin
  found := TABLE;
  space := TABLE;
  for e: table_t do
    if early[e].valid then
      if early[e].channel = c & early[e].grant = g then
        found := e;
      endif;
    elsif space = TABLE then
      space := e;
    endif;
  endfor;
  s := free_slot();

  if found != TABLE then
    if s = SLOTS then
      cover "full buffer frees an early entry" true;
      give_back(early[found].data);
      undefine early[found];
      early[found].valid := false;
    else
      take_slot(s, c, g, p, early[found].data);
      early[found].complete := last;
    endif;
  elsif p = 0 & space != TABLE & s != SLOTS then
    cover "early burst opens an entry" true;
    early[space].valid := true;
    early[space].channel := c;
    early[space].grant := g;
    early[space].data.count := 0;
    take_slot(s, c, g, p, early[space].data);
    early[space].complete := last;
    early[space].expiring := false;
  else
    cover "full table drops a first segment" p = 0 & space = TABLE;
  endif;
end;

procedure cut_through(c: channel_t; g: grant_t; p: part_t; sob: boolean; last: boolean);
var truncated: boolean;
begin
  truncated := head[c].truncated;
  if last then
    retire(c);
  endif;
  send_data(c, g, p, sob, last, truncated);
end;

procedure correlate(c: channel_t; g: grant_t; p: part_t; last: boolean);
var oldest: grant_t;
begin
  if queue[c].count = 0 then
    return;
  endif;
  oldest := queue[c].grant[0];

  if g = oldest then
    if head[c].mode = IDLE & pending[c] = 0 then
      head[c].mode := CUT;
      head[c].truncated := p != 0;
      cover "continuation cuts through without its first segment" p != 0;
      cover "cut-through while another channel's burst is part sent"
        release.count > 0 & release.entry[0].channel != c & release.entry[0].sent > 0;
      cut_through(c, g, p, true, last);
    elsif head[c].mode = CUT then
      cut_through(c, g, p, false, last);
    else
      buffer_segment(c, g, p, last);
    endif;
  elsif g > oldest then
    early_segment(c, g, p, last);
  endif;
end;

procedure deliver(c: channel_t; g: grant_t; p: part_t; last: boolean; fate: fate_t);
begin
  if fate != LOST then
    correlate(c, g, p, last);
  endif;
end;

function input_open(c: channel_t): boolean;
begin
  return (!STALL_ON_SEARCH | !search[c]) & release.count < RELEASE_DEPTH;
end;

-- SOURCES
ruleset s: session_t; g: grant_t; parts: 1..2; fate: fate_t do
  rule "first segment"
!session[s].open & g < burst_limit(session[s].channel) & burst[session[s].channel][g].state = UNSENT & input_open(session[s].channel)
  ==>
  var c: channel_t;
  begin
    c := session[s].channel;
    burst[c][g].parts := parts;
    burst[c][g].broken := fate != SENT;
    if parts = 2 then
      burst[c][g].state := OPEN;
      session[s].open := true;
      session[s].grant := g;
    else
      burst[c][g].state := DONE;
    endif;
    deliver(c, g, 0, parts = 1, fate);
  endrule;
endruleset;

ruleset s: session_t; fate: fate_t do
  rule "second segment"
session[s].open & input_open(session[s].channel)
  ==>
  var c: channel_t;
  var g: grant_t;
  begin
    c := session[s].channel;
    g := session[s].grant;
    burst[c][g].broken := burst[c][g].broken | fate != SENT;
    burst[c][g].state := DONE;
    undefine session[s].grant;
    session[s].open := false;
    deliver(c, g, 1, true, fate);
  endrule;
endruleset;

ruleset c: channel_t do
  rule "MAP append"
    issued[c] < grant_limit(c)
  ==>
  var g: grant_t;
  begin
    g := issued[c];
    issued[c] := issued[c] + 1;
    cover "append to an empty queue finds an early entry waiting"
      queue[c].count = 0 & exists e: table_t do early[e].valid & early[e].channel = c endexists;
    if queue[c].count = depth then
      cover "full queue drops a grant" true;
      grant_state[c][g] := DROPPED;
    else
      queue[c].grant[queue[c].count] := g;
      queue[c].count := queue[c].count + 1;
      grant_state[c][g] := QUEUED;
      if queue[c].count = 1 then
        search[c] := true;
      endif;
    endif;
  endrule;
endruleset;

rule "timestamp step"
  now < GRANTS
==>
begin
  now := now + 1;
endrule;

-- TABLE SEARCH
ruleset c: channel_t do
  rule "table search"
    search[c] & release.count < RELEASE_DEPTH
  ==>
  var oldest: grant_t;
  var match: 0..TABLE;
  begin
    if STALL_ON_SEARCH then
      assert head[c].mode = IDLE "search with a burst already under way";
    endif;
    oldest := queue[c].grant[0];
    match := TABLE;
    for e: table_t do
      if early[e].valid then
        if early[e].channel = c & early[e].grant < oldest then
          cover "early entry freed as late" true;
          give_back(early[e].data);
          undefine early[e];
          early[e].valid := false;
        elsif early[e].channel = c & early[e].grant = oldest then
          match := e;
        endif;
      endif;
    endfor;
    search[c] := false;

    if match != TABLE then
      cover "search finds a complete burst" early[match].complete;
      cover "search hands a partial burst to the oldest grant" !early[match].complete;
      if early[match].complete then
        enqueue(DATA, c, oldest, early[match].data, false);
        retire(c);
      else
        head[c].mode := BUFFERED;
        head[c].data := early[match].data;
        head[c].truncated := false;
      endif;
      undefine early[match];
      early[match].valid := false;
    endif;
  endrule;
endruleset;

-- MISSING
ruleset c: channel_t do
  rule "grant expires"
    queue[c].count > 0 & now > queue[c].grant[0] & !search[c] & release.count < RELEASE_DEPTH
  ==>
  var g: grant_t;
  begin
    g := queue[c].grant[0];
    switch head[c].mode
      case IDLE:
        enqueue(MISSING, c, g, head[c].data, false);
      case CUT:
        cover "cut-through burst closed by a truncated status" true;
        enqueue(TRUNCATED_STATUS, c, g, head[c].data, true);
      case BUFFERED:
        cover "partly buffered burst queued truncated" true;
        enqueue(DATA, c, g, head[c].data, true);
    endswitch;
    retire(c);
  endrule;
endruleset;

-- EARLY ENTRY EXPIRY
-- An entry's expiry limit can pass at any moment, so the expiry may fire at any time while its channel's queue is
-- empty. The variant splits it into a choice and a later free that does not look at the queue.
procedure expire(e: table_t);
var c: channel_t;
var g: grant_t;
begin
  c := early[e].channel;
  g := early[e].grant;
  assert queue[c].count = 0 "early entry expires while its channel holds grants";
  assert grant_state[c][g] != QUEUED "expiring entry holds a burst of a queued grant";
  cover "early entry expires" true;
  cover "early entry expires before its continuation arrives"
    exists s: session_t do session[s].open & session[s].channel = c & session[s].grant = g endexists;
  cover "complete early burst expires" early[e].complete;
  give_back(early[e].data);
  undefine early[e];
  early[e].valid := false;
end;

ruleset e: table_t do
  rule "early entry expires"
    early[e].valid & (EXPIRY_RECHECK ? queue[early[e].channel].count = 0 : early[e].expiring)
  ==>
  begin
    expire(e);
  endrule;

  rule "early entry chosen to expire"
    !EXPIRY_RECHECK & early[e].valid & !early[e].expiring & queue[early[e].channel].count = 0
  ==>
  begin
    early[e].expiring := true;
  endrule;
endruleset;

-- RELEASE
rule "release beat"
  release.count > 0
==>
var c: channel_t;
var g: grant_t;
var s: slot_t;
var n: part_count_t;
begin
  c := release.entry[0].channel;
  g := release.entry[0].grant;
  n := release.entry[0].sent;
  if !PENDING_UNTIL_EOB & n = 0 then
    pending[c] := pending[c] - 1;
  endif;

  switch release.entry[0].kind
    case DATA:
      s := release.entry[0].data.slot[n];
      assert slot[s].used & slot[s].channel = c & slot[s].grant = g "buffered beat of another burst";
      send_data(c, g, slot[s].part, n = 0, n + 1 = release.entry[0].data.count, release.entry[0].truncated);
      undefine slot[s];
      slot[s].used := false;
      release.entry[0].sent := n + 1;
    case MISSING:
      send_missing(c, g);
    case TRUNCATED_STATUS:
      send_truncated_status(c, g);
  endswitch;

  if release.entry[0].kind != DATA | release.entry[0].sent = release.entry[0].data.count then
    if PENDING_UNTIL_EOB then
      pending[c] := pending[c] - 1;
    endif;
    dequeue();
  endif;
endrule;

-- START
-- Runs: both sessions on channel 0 with a two-grant queue, one session a channel, and both sessions on channel 0
-- with a one-grant queue (the only way this size reaches a full queue followed by a later grant).
ruleset run: 0..2 do
  startstate "reset"
  begin
    shared_channel := run != 1;
    if run = 2 then
      depth := 1;
    else
      depth := QUEUE_DEPTH;
    endif;
    undefine session;
    undefine burst;
    undefine queue;
    undefine head;
    undefine early;
    undefine slot;
    undefine release;
    undefine link;
    for s: session_t do
      session[s].open := false;
      if shared_channel then
        session[s].channel := 0;
      else
        session[s].channel := s;
      endif;
    endfor;
    for c: channel_t do
      for g: grant_t do
        burst[c][g].state := UNSENT;
        grant_state[c][g] := NEW;
      endfor;
      issued[c] := 0;
      queue[c].count := 0;
      reset_head(c);
      search[c] := false;
      pending[c] := 0;
      link[c].open := false;
    endfor;
    for e: table_t do
      early[e].valid := false;
    endfor;
    for s: slot_t do
      slot[s].used := false;
    endfor;
    release.count := 0;
    now := 0;
  end;
endruleset;

-- OWNERSHIP
procedure count_owner(var owners: array [slot_t] of 0..4; list: slot_list_t; from: part_count_t);
begin
  for i: part_t do
    if i >= from & i < list.count then
      owners[list.slot[i]] := owners[list.slot[i]] + 1;
    endif;
  endfor;
end;

function owned_once(): boolean;
var owners: array [slot_t] of 0..4;
begin
  for s: slot_t do
    owners[s] := 0;
  endfor;
  for c: channel_t do
    count_owner(owners, head[c].data, 0);
  endfor;
  for e: table_t do
    if early[e].valid then
      count_owner(owners, early[e].data, 0);
    endif;
  endfor;
  for r: release_t do
    if r < release.count then
      count_owner(owners, release.entry[r].data, release.entry[r].sent);
    endif;
  endfor;
  for s: slot_t do
    if owners[s] != (slot[s].used ? 1 : 0) then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "every used slot has exactly one owner"
  owned_once();

invariant "one table entry per burst"
  forall e: table_t do
    forall f: table_t do
      (e < f & early[e].valid & early[f].valid) -> !(early[e].channel = early[f].channel & early[e].grant = early[f].grant)
    endforall
  endforall;

invariant "no table entry outlives its grant"
  forall e: table_t do
    early[e].valid -> (grant_state[early[e].channel][early[e].grant] != RETIRED
                       & grant_state[early[e].channel][early[e].grant] != RELEASED)
  endforall;

invariant "queued grants in order"
  forall c: channel_t do
    forall i: 0..QUEUE_DEPTH-1 do
      i < queue[c].count -> (grant_state[c][queue[c].grant[i]] = QUEUED & (i > 0 -> queue[c].grant[i - 1] < queue[c].grant[i]))
    endforall
  endforall;

function queued_for(c: channel_t): 0..RELEASE_DEPTH;
var n: 0..RELEASE_DEPTH;
begin
  n := 0;
  for r: release_t do
    if r < release.count then
      if release.entry[r].channel = c & (PENDING_UNTIL_EOB | release.entry[r].sent = 0) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "pending counts the channel's queued work"
  forall c: channel_t do
    pending[c] = queued_for(c)
  endforall;

-- DRAIN
function drained(): boolean;
begin
  if release.count > 0 then
    return false;
  endif;
  for c: channel_t do
    if search[c] | queue[c].count > 0 | head[c].mode != IDLE then
      return false;
    endif;
  endfor;
  for e: table_t do
    if early[e].valid then
      return false;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].used then
      return false;
    endif;
  endfor;
  return true;
end;

-- Every rule moves the run forward, so the state graph has no cycle and every path ends. A final state that is
-- not drained has no rule enabled and is reported as a deadlock. Because an entry of a channel whose queue stays
-- empty can always expire, a drained state holds no entry and no used slot.
rule "drained"
  drained()
==>
begin
end;
