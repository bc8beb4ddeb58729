-- SIZES
const
  SESSIONS: 2;              -- both in one context macro
  VALUES: 4;                -- context contents, an update adds one
  RECORD_SPACING: 4;        -- cycles between header records from the parser
  AHB_WAIT_MAX: 3;          -- core cycles a context access may wait

  CHANNELS: 2;              -- both in one grant bank
  APPENDS: 3;               -- grants appended to a channel over the run
  DEPTH: 3;                 -- grant queue depth
  SCAN_PERIOD: 8;           -- the scan owns one bank cycle in this many
  APPEND_WAIT_MAX: 6;
  SEGMENT_WAIT_MAX: 2;
  OVERDUE_MAX: 12;          -- cycles an expired oldest grant of a channel not in work may wait for the scan

-- The values below are the rules adopted for the RTL. The other values bring back the variants that the model
-- rejected, so that their counterexamples can be reproduced.
  AHB_POLICY: 2;            -- 0 a cycle with no record in flight, 1 a free port cycle, 2 priority after the update
  TRACKER_SPACING: true;    -- the tracker counts the four cycles from its own read, not from the parser
  REFILL_EMPTY: true;       -- an empty grant register is read again until it is loaded, segments wait for it
  APPEND_FILLS_EITHER: true;  -- an append to the channel in work fills whichever register is due for it
  SCAN_RECHECK: true;       -- the scan drops its result if the correlator took the channel meanwhile

-- TYPES
type
  session_t: 0..SESSIONS-1;
  value_t: 0..VALUES-1;
  spacing_t: 0..RECORD_SPACING;

  channel_t: 0..CHANNELS-1;
  position_t: 0..APPENDS;   -- grant positions in append order, APPENDS marks none
  phase_t: 0..SCAN_PERIOD-1;
  target_t: enum { OLDEST, NEXT };
  frame_t: enum { NO_FRAME, HEADER, SEGMENTS };

  stage_t: record
    valid: boolean;
    session: session_t;
    value: value_t;           -- the context this record writes
  end;
  register_t: record
    valid: boolean;
    position: position_t;
  end;

-- STATE
var
  loop: 0..1;                 -- 0 the session context, 1 the grant head

  -- session context
  context: array [session_t] of value_t;
  expected: array [session_t] of value_t;    -- the context after every access so far, in port order
  data_stage: stage_t;                       -- read last cycle
  compute_stage: stage_t;
  write_stage: stage_t;
  offer: record                              -- the parser's record, held until taken
    valid: boolean;
    session: session_t;
  end;
  since_offer: spacing_t;
  since_read: spacing_t;
  request: record
    valid: boolean;
    write: boolean;
    session: session_t;
    value: value_t;
    wait: 0..AHB_WAIT_MAX;
  end;

  -- grant head
  head: array [channel_t] of position_t;     -- head pointer
  tail: array [channel_t] of position_t;
  held: record
    valid: boolean;
    channel: channel_t;
  end;
  oldest: register_t;
  next: register_t;
  load: 0..2;                                -- reads still to issue after a channel change
  read: record                               -- bank read issued last cycle
    valid: boolean;
    channel: channel_t;
    target: target_t;
    position: position_t;
  end;
  scan: record
    busy: boolean;                           -- read issued last cycle
    channel: channel_t;
    position: position_t;
    pointer: channel_t;
  end;
  phase: phase_t;
  append: record
    valid: boolean;
    channel: channel_t;
    wait: 0..APPEND_WAIT_MAX;
  end;
  frame: frame_t;
  header_cycles: 0..1;
  starts: array [0..1] of boolean;           -- segment starts in the last two cycles
  segment_wait: 0..SEGMENT_WAIT_MAX;
  now: position_t;                           -- grant p expires once now > p
  overdue: array [channel_t] of 0..OVERDUE_MAX;

-- SESSION CONTEXT
function in_flight(s: session_t): boolean;
begin
  return (data_stage.valid & data_stage.session = s)
       | (compute_stage.valid & compute_stage.session = s)
       | (write_stage.valid & write_stage.session = s);
end;

function pipeline_empty(): boolean;
begin
  return !data_stage.valid & !compute_stage.valid & !write_stage.valid;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

ruleset s: session_t do
  rule "parser offers a record"
    loop = 0 & !offer.valid & since_offer = RECORD_SPACING
  ==>
  begin
    offer.valid := true;
    offer.session := s;
    since_offer := 0;
  endrule;
endruleset;

ruleset write: boolean; s: session_t; v: value_t do
  rule "context access requested"
    loop = 0 & !request.valid & (write | v = 0)
  ==>
  begin
    request.valid := true;
    request.write := write;
    request.session := s;
    if write then
      request.value := v;
    endif;
    request.wait := 0;
  endrule;
endruleset;

rule "context cycle"
  loop = 0
==>
var writing: boolean;
var take_record: boolean;
var take_access: boolean;
var ahb_ready: boolean;
var s: session_t;
begin
  writing := write_stage.valid;

  -- port arbitration
  ahb_ready := request.valid & !writing;
  switch AHB_POLICY
    case 0:
      ahb_ready := ahb_ready & pipeline_empty() & !offer.valid;
    case 1:
      ahb_ready := ahb_ready & !in_flight(request.session) & !offer.valid;
    case 2:
      ahb_ready := ahb_ready & !in_flight(request.session);
  endswitch;
  take_access := ahb_ready;
  take_record := offer.valid & !take_access & (!TRACKER_SPACING | since_read = RECORD_SPACING);
  cover "context access holds a record back" offer.valid & take_access;
  cover "context write waits for an update of its session" request.valid & request.write & in_flight(request.session);
  assert !(take_record & writing) "context read and write in one cycle";

  -- context access
  if take_access then
    s := request.session;
    if request.write then
      context[s] := request.value;
      expected[s] := request.value;
    else
      assert context[s] = expected[s] "context read misses an update";
    endif;
    undefine request;
    request.valid := false;
  elsif request.valid then
    assert request.wait < AHB_WAIT_MAX "context access starved";
    request.wait := request.wait + 1;
  endif;

  -- write-back
  if writing then
    context[write_stage.session] := write_stage.value;
  endif;
  write_stage := compute_stage;
  compute_stage := data_stage;

  -- header record read
  if take_record then
    s := offer.session;
    assert context[s] = expected[s] "record reads a stale context";
    expected[s] := (context[s] + 1) % VALUES;
    data_stage.valid := true;
    data_stage.session := s;
    data_stage.value := expected[s];
    undefine offer;
    offer.valid := false;
    since_read := 0;
  else
    clear_stage(data_stage);
    if since_read < RECORD_SPACING then
      since_read := since_read + 1;
    endif;
  endif;
  if since_offer < RECORD_SPACING then
    since_offer := since_offer + 1;
  endif;
endrule;

invariant "context holds every write, the register write last"
  loop = 0 -> forall s: session_t do in_flight(s) | context[s] = expected[s] endforall;

-- GRANT HEAD
function queued(c: channel_t): position_t;
begin
  return tail[c] - head[c];
end;

function expired(p: position_t): boolean;
begin
  return now > p;
end;

procedure clear_register(var r: register_t);
begin
  undefine r;
  r.valid := false;
end;

procedure set_register(var r: register_t; p: position_t);
begin
  r.valid := true;
  r.position := p;
end;

procedure issue_read(c: channel_t; t: target_t; p: position_t);
begin
  read.valid := true;
  read.channel := c;
  read.target := t;
  read.position := p;
end;

ruleset c: channel_t do
  rule "MAP append requested"
    loop = 1 & !append.valid & tail[c] < APPENDS & queued(c) < DEPTH
  ==>
  begin
    append.valid := true;
    append.channel := c;
    append.wait := 0;
  endrule;
endruleset;

rule "timestamp step"
  loop = 1 & now < APPENDS
==>
begin
  now := now + 1;
endrule;

ruleset segment: 0..2; hint: 0..CHANNELS; ending: boolean do
  rule "grant cycle"
    loop = 1
    & (segment = 0 | (frame = SEGMENTS & !(starts[0] & starts[1])))
    & (hint = CHANNELS | frame = NO_FRAME)
    & (!ending | frame = SEGMENTS)
  ==>
  var c: channel_t;
  var arriving_oldest: register_t;
  var arriving_next: register_t;
  var effective_oldest: register_t;
  var effective_next: register_t;
  var start: boolean;
  var retire: boolean;
  var want_read: boolean;
  var read_target: target_t;
  var read_position: position_t;
  var port_used: 0..3;
  var scan_slot: boolean;
  var scan_wants: boolean;
  var scan_done: boolean;
  var next_at_start: register_t;
  var scan_issued: boolean;
  begin
    next_at_start := next;
    scan_issued := false;
    clear_register(arriving_oldest);
    clear_register(arriving_next);
    port_used := 0;
    scan_slot := phase = 0;
    retire := false;
    want_read := false;

    -- bank data of last cycle's read
    if read.valid & held.valid & read.channel = held.channel then
      if read.target = OLDEST then
        set_register(arriving_oldest, read.position);
      else
        set_register(arriving_next, read.position);
      endif;
    endif;
    effective_oldest := arriving_oldest.valid ? arriving_oldest : oldest;
    effective_next := arriving_next.valid ? arriving_next : next;

    -- segment start on the channel in work
    start := segment != 0;
    if start & held.valid then
      c := held.channel;
      if REFILL_EMPTY & queued(c) > 0 & !effective_oldest.valid then
        -- the oldest register is not loaded yet, so the segment waits
        assert segment_wait < SEGMENT_WAIT_MAX "segment start waits too long";
        segment_wait := segment_wait + 1;
        cover "segment waits for the oldest register" true;
        start := false;
      else
        segment_wait := 0;
        if queued(c) = 0 then
          assert !effective_oldest.valid "oldest register holds a grant of an empty queue";
        else
          assert effective_oldest.valid & effective_oldest.position = head[c] "segment compared with the wrong grant";
          retire := segment = 2;
          cover "segment compared with bank data of this cycle" arriving_oldest.valid;
          cover "segment retires a grant in consecutive cycles" retire & starts[0];
        endif;
      endif;
    endif;

    -- deadline of the channel in work
    if !start & held.valid & effective_oldest.valid then
      if expired(effective_oldest.position) then
        assert queued(held.channel) > 0 & effective_oldest.position = head[held.channel] "deadline of a grant that is not the oldest";
        cover "correlator retires its own channel's grant as missing" true;
        retire := true;
      endif;
    endif;

    -- retirement moves the next grant up
    if retire then
      c := held.channel;
      head[c] := head[c] + 1;
      effective_oldest := effective_next;
      clear_register(effective_next);
      if REFILL_EMPTY & !effective_oldest.valid & queued(c) > 0 then
        want_read := true;
        read_target := OLDEST;
        read_position := head[c];
      elsif queued(c) > 1 then
        want_read := true;
        read_target := NEXT;
        read_position := head[c] + 1;
      endif;
    endif;
    oldest := effective_oldest;
    next := effective_next;

    -- loading after a channel change, or refilling an empty register
    if !want_read & held.valid then
      c := held.channel;
      if REFILL_EMPTY then
        if !oldest.valid & queued(c) > 0 then
          want_read := true;
          read_target := OLDEST;
          read_position := head[c];
        elsif oldest.valid & !next.valid & queued(c) > 1 then
          want_read := true;
          read_target := NEXT;
          read_position := head[c] + 1;
        endif;
      elsif load = 2 & queued(c) > 0 then
        want_read := true;
        read_target := OLDEST;
        read_position := head[c];
      elsif load = 1 & queued(c) > 1 then
        want_read := true;
        read_target := NEXT;
        read_position := head[c] + 1;
      endif;
    endif;
    if load > 0 then
      load := load - 1;
    endif;

    -- scan decision on last cycle's read
    scan_done := false;
    if scan.busy then
      if SCAN_RECHECK & held.valid & held.channel = scan.channel then
        cover "scan drops its result for the channel taken in work" expired(scan.position);
        scan_done := true;
      elsif expired(scan.position) & queued(scan.channel) > 0 then
        assert scan.position = head[scan.channel] "scan retires a grant that is not the oldest";
        head[scan.channel] := head[scan.channel] + 1;
        cover "scan retires a grant as missing" true;
        overdue[scan.channel] := 0;
        scan_done := true;
      else
        scan_done := true;
      endif;
      undefine scan.position;
      undefine scan.channel;
      scan.busy := false;
    endif;
    scan_wants := !scan_done & !(held.valid & held.channel = scan.pointer) & queued(scan.pointer) > 0;

    -- bank port: correlator, MAP append, scan, with one cycle in eight for the scan
    undefine read;
    read.valid := false;
    if scan_slot & scan_wants then
      cover "scan slot holds off a correlator read" want_read;
      port_used := port_used + 1;
      scan_issued := true;
    elsif want_read then
      port_used := port_used + 1;
      issue_read(held.channel, read_target, read_position);
      want_read := false;
    elsif append.valid then
      port_used := port_used + 1;
      c := append.channel;
      if held.valid & c = held.channel then
        if APPEND_FILLS_EITHER then
          if tail[c] = head[c] & !oldest.valid then
            cover "append fills the oldest register" true;
            set_register(oldest, tail[c]);
          elsif tail[c] = head[c] + 1 & oldest.valid & !next.valid then
            cover "append fills the look-ahead register" true;
            set_register(next, tail[c]);
          endif;
        elsif !next_at_start.valid then
          set_register(next, tail[c]);
        endif;
      endif;
      tail[c] := tail[c] + 1;
      undefine append;
      append.valid := false;
    elsif scan_wants then
      port_used := port_used + 1;
      scan_issued := true;
    endif;
    assert port_used <= 1 "two accesses of one grant bank in a cycle";

    -- the scan moves on once it has read a channel or found nothing to do there
    if scan_issued then
      scan.busy := true;
      scan.channel := scan.pointer;
      scan.position := head[scan.pointer];
    endif;
    if scan_issued | (!scan_done & !scan_wants) then
      scan.pointer := (scan.pointer + 1) % CHANNELS;
    endif;
    if append.valid then
      assert append.wait < APPEND_WAIT_MAX "MAP append starved";
      append.wait := append.wait + 1;
    endif;

    -- scan bound for channels not in work
    for d: channel_t do
      if !(held.valid & held.channel = d) & queued(d) > 0 & expired(head[d]) then
        assert overdue[d] < OVERDUE_MAX "expired grant not scanned in time";
        overdue[d] := overdue[d] + 1;
      else
        overdue[d] := 0;
      endif;
    endfor;

    -- frame sequence
    starts[1] := starts[0];
    starts[0] := start;
    if hint != CHANNELS then
      held.valid := true;
      held.channel := hint;
      clear_register(oldest);
      clear_register(next);
      -- a read issued in the hint's cycle belongs to the old registers, so its data is dropped
      undefine read;
      read.valid := false;
      load := 2;
      frame := HEADER;
      header_cycles := 0;
    elsif frame = HEADER then
      if header_cycles = 1 then
        frame := SEGMENTS;
        header_cycles := 0;
      else
        header_cycles := header_cycles + 1;
      endif;
    elsif ending then
      frame := NO_FRAME;
    endif;
    phase := (phase + 1) % SCAN_PERIOD;
  endrule;
endruleset;

invariant "grant registers hold the channel's oldest and next grants"
  loop = 1 & held.valid ->
    ((oldest.valid -> oldest.position = head[held.channel])
     & (next.valid -> (oldest.valid & next.position = head[held.channel] + 1)));

-- START
ruleset which: 0..1 do
  startstate "reset"
  begin
    undefine data_stage;
    undefine compute_stage;
    undefine write_stage;
    undefine offer;
    undefine request;
    undefine context;
    undefine expected;
    undefine held;
    undefine oldest;
    undefine next;
    undefine read;
    undefine scan;
    undefine append;
    undefine head;
    undefine tail;
    undefine starts;
    undefine overdue;
    loop := which;
    if which = 0 then
      for s: session_t do
        context[s] := 0;
        expected[s] := 0;
      endfor;
      data_stage.valid := false;
      compute_stage.valid := false;
      write_stage.valid := false;
      offer.valid := false;
      request.valid := false;
      since_offer := RECORD_SPACING;
      since_read := RECORD_SPACING;
    else
      for c: channel_t do
        head[c] := 0;
        tail[c] := 0;
        overdue[c] := 0;
      endfor;
      held.valid := false;
      oldest.valid := false;
      next.valid := false;
      read.valid := false;
      scan.busy := false;
      scan.pointer := 0;
      append.valid := false;
      starts[0] := false;
      starts[1] := false;
    endif;
    phase := 0;
    load := 0;
    frame := NO_FRAME;
    header_cycles := 0;
    segment_wait := 0;
    now := 0;
  end;
endruleset;
