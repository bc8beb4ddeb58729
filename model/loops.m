-- SIZES
const
  SESSIONS: 2;              -- both in one context macro
  VALUES: 4;                -- context contents, an update adds one
  RECORD_BEATS: 4;          -- beats from any header record to the next one of an accepted frame
  ACK_MAX: 6;               -- core cycles from ctx_req to ctx_ack

  CHANNELS: 2;              -- both in one grant bank
  FIRST_APPENDS: 4;         -- grants appended to channel 0, one more than the look-ahead holds
  OTHER_APPENDS: 1;         -- grants appended to channel 1
  SEARCH_APPENDS: 2;        -- grants appended to channel 0 in the run with table searches
  TIME_LIMIT: 1;            -- the first grant of each channel can pass its limit
  AHEAD: 3;                 -- look-ahead registers
  SCAN_PERIOD: 8;           -- the scan owns one bank cycle in this many
  PASS_CYCLES: 8;           -- a late pass that finds no late entry
  SEGMENT_WAIT_MAX: 22;
  HEAD_WAIT_MAX: 3;
  APPEND_WAIT_MAX: 5;
  OVERDUE_MAX: 20;          -- cycles an expired oldest grant of a channel not in work may wait for the scan

-- These are the rules of the RTL. Setting one to false brings back a variant that the model rejects, so that its
-- counterexample can be reproduced.
  ACCESS_HOLDS_RECORDS: true;   -- a pending context access holds back new header records
  RETURN_AFTER_SHIFT: true;     -- a returning grant lands one place lower when the head retires in its cycle
  SWITCH_WAITS_FOR_SCAN: true;  -- the channel in work does not move to the channel that the scan is working on

-- TYPES
type
  session_t: 0..SESSIONS-1;
  value_t: 0..VALUES-1;
  record_t: enum { NO_RECORD, SHORT, READ_ONLY, UPDATE };
  access_t: enum { ACCESS_IDLE, ACCESS_WAIT, ACCESS_READ, ACCESS_DONE };

  channel_t: 0..CHANNELS-1;
  position_t: 0..FIRST_APPENDS;   -- grant positions in append order, which the head pointer reaches at the end
  ahead_t: 0..AHEAD-1;
  phase_t: 0..SCAN_PERIOD-1;
  decide_t: enum { D_IDLE, D_SEG, D_SLOW, D_RES };
  scan_t: enum { S_REQ, S_DATA, S_SEARCH, S_ACT };

  stage_t: record
    valid: boolean;
    ok: boolean;                -- hdr_ok, the record read the context
  end;
  grant_t: record
    valid: boolean;
    channel: channel_t;
    position: position_t;
  end;

-- STATE
var
  run: 0..2;                    -- 0 the session context, 1 the look-ahead, 2 the look-ahead with table searches

  -- session context
  context: array [session_t] of value_t;     -- the context RAM
  read_data: record                          -- RAM output of last cycle's read
    valid: boolean;
    value: value_t;
  end;
  stage1: stage_t;
  stage2: stage_t;
  record_session: session_t;
  record_update: boolean;                    -- the frame is accepted and sequenced, so it writes back
  context_data: value_t;
  writeback: record
    valid: boolean;
    session: session_t;
    value: value_t;
  end;
  access: access_t;
  request: record                            -- ctx_req and its fields, held until ctx_ack
    valid: boolean;
    write: boolean;
    session: session_t;
    value: value_t;
    age: 0..ACK_MAX;
  end;
  beats: 0..RECORD_BEATS-1;                  -- beats taken since the last header record
  expected: array [session_t] of value_t;    -- the context after every access so far, in port order
  returned: value_t;                         -- what a context read must return
  written: record                            -- write-back of last cycle
    valid: boolean;
    session: session_t;
  end;

  -- grant store
  head: array [channel_t] of position_t;
  count: array [channel_t] of position_t;
  phase: phase_t;
  ahead: array [ahead_t] of grant_t;
  fetched: 0..3;                             -- grants loaded or in flight, two bits
  fetch_pending: boolean;
  fetch_slot: 0..3;                          -- low two bits of the position in flight
  bank_data: grant_t;                        -- bank output of last cycle's read

  -- correlator
  held_valid: boolean;
  held: channel_t;
  load_pending: boolean;
  hint_pending: boolean;
  hint_channel: channel_t;
  decide: decide_t;
  seg_oldest: boolean;
  seg_closes: boolean;
  resolve_pending: boolean;
  head_valid_prev: boolean;
  expired_q: boolean;
  head_stable: boolean;
  pass_busy: boolean;
  pass_channel: channel_t;
  pass_left: 0..PASS_CYCLES-1;
  scan_state: scan_t;
  scan_pointer: channel_t;
  scan_rvalid: boolean;
  scan_position: position_t;
  scan_expired: boolean;

  -- inputs
  beat: record                               -- the correlator's input register
    valid: boolean;
    start: boolean;
    channel: channel_t;
  end;
  fresh: array [0..2] of boolean;            -- a start beat arrives for the coming cycle, and for the two before
  append: record                             -- MAP grant waiting for the bank
    valid: boolean;
    channel: channel_t;
    wait: 0..APPEND_WAIT_MAX;
  end;
  now: position_t;                           -- grant p is past its limit once now > p

  -- bounds
  segment_wait: 0..SEGMENT_WAIT_MAX;
  head_wait: 0..HEAD_WAIT_MAX;
  overdue: array [channel_t] of 0..OVERDUE_MAX;

-- SESSION CONTEXT
function in_flight(s: session_t): boolean;
begin
  return (stage1.valid & stage1.ok & record_update & record_session = s)
       | (stage2.valid & stage2.ok & record_update & record_session = s)
       | (writeback.valid & writeback.session = s);
end;

function holding(): boolean;
begin
  return ACCESS_HOLDS_RECORDS & access != ACCESS_IDLE;
end;

ruleset write: boolean; s: session_t; v: value_t do
  rule "context access requested"
    run = 0 & !request.valid & access = ACCESS_IDLE & (write | v = 0)
  ==>
  begin
    request.valid := true;
    request.write := write;
    request.session := s;
    if write then
      request.value := v;
    endif;
    request.age := 0;
  endrule;
endruleset;

ruleset kind: record_t; s: session_t do
  rule "context cycle"
    run = 0
    & (kind = NO_RECORD | !holding())
    & ((kind != READ_ONLY & kind != UPDATE) | beats = RECORD_BEATS - 1)
    & (kind = READ_ONLY | kind = UPDATE | s = 0)
  ==>
  var reading: boolean;
  var writing: boolean;
  var issue: boolean;
  var ports: 0..3;
  var next_read: value_t;
  var next_read_valid: boolean;
  begin
    reading := kind = READ_ONLY | kind = UPDATE;
    writing := writeback.valid;
    issue := access = ACCESS_WAIT & !stage1.valid & !stage2.valid & !writeback.valid;

    ports := 0;
    if reading then ports := ports + 1; endif;
    if writing then ports := ports + 1; endif;
    if issue then ports := ports + 1; endif;
    assert ports <= 1 "two accesses of the context RAM in one cycle";
    assert !(reading & ((stage1.valid & stage1.ok) | (stage2.valid & stage2.ok))) "record fields overwritten in use";
    cover "record taken in the cycle a context access is requested" reading & access = ACCESS_IDLE & request.valid;
    cover "context access waits for a write-back" access = ACCESS_WAIT & writing;
    cover "record with hdr_ok low delays a context access"
      access = ACCESS_WAIT & ((stage1.valid & !stage1.ok) | (stage2.valid & !stage2.ok));

    -- RAM port
    next_read_valid := false;
    if reading then
      assert context[s] = expected[s] "record reads a stale context";
      cover "record reads the context written in the cycle before" written.valid & written.session = s;
      next_read := context[s];
      next_read_valid := true;
      if kind = UPDATE then
        expected[s] := (expected[s] + 1) % VALUES;
      endif;
    endif;
    if writing then
      context[writeback.session] := writeback.value;
    endif;
    if issue then
      if request.write then
        cover "context write right after an update of its session"
          written.valid & written.session = request.session;
        context[request.session] := request.value;
        expected[request.session] := request.value;
      else
        next_read := context[request.session];
        next_read_valid := true;
        returned := expected[request.session];
      endif;
    endif;

    -- register side takes ctx_rdata with ctx_ack
    if access = ACCESS_DONE then
      if !request.write then
        assert context_data = returned "context read misses an update";
        cover "context read acknowledged six cycles after its request" request.age = ACK_MAX;
      endif;
      undefine request;
      request.valid := false;
      undefine returned;
    elsif request.valid then
      assert request.age < ACK_MAX "context access not acknowledged in time";
      request.age := request.age + 1;
    endif;

    -- write-back and data registers
    undefine written;
    written.valid := writing;
    if writing then
      written.session := writeback.session;
    endif;
    undefine writeback;
    writeback.valid := stage2.valid & stage2.ok & record_update;
    if writeback.valid then
      writeback.session := record_session;
      writeback.value := (context_data + 1) % VALUES;
    endif;
    if (stage1.valid & stage1.ok) | access = ACCESS_READ then
      context_data := read_data.value;
    else
      undefine context_data;
    endif;
    undefine read_data;
    read_data.valid := next_read_valid;
    if next_read_valid then
      read_data.value := next_read;
    endif;

    -- record stages
    if stage2.valid & stage2.ok then
      undefine record_session;
      undefine record_update;
    endif;
    stage2 := stage1;
    undefine stage1;
    stage1.valid := kind != NO_RECORD;
    if stage1.valid then
      stage1.ok := reading;
    endif;
    if reading then
      record_session := s;
      record_update := kind = UPDATE;
    endif;
    if kind != NO_RECORD then
      beats := 0;
    elsif !holding() & beats < RECORD_BEATS - 1 then
      beats := beats + 1;
    endif;

    -- access control
    switch access
      case ACCESS_IDLE:
        if request.valid then
          access := ACCESS_WAIT;
        endif;
      case ACCESS_WAIT:
        if issue & request.write then
          access := ACCESS_DONE;
        elsif issue then
          access := ACCESS_READ;
        endif;
      case ACCESS_READ:
        access := ACCESS_DONE;
      case ACCESS_DONE:
        access := ACCESS_IDLE;
    endswitch;
  endrule;
endruleset;

invariant "context holds every write, the register write last"
  run = 0 -> forall s: session_t do in_flight(s) | context[s] = expected[s] endforall;

-- GRANT HEAD
function appends(c: channel_t): position_t;
begin
  if c != 0 then
    return OTHER_APPENDS;
  elsif run = 2 then
    return SEARCH_APPENDS;
  else
    return FIRST_APPENDS;
  endif;
end;

function expired(p: position_t): boolean;
begin
  return now > p;
end;

function bank_read(c: channel_t; p: position_t): grant_t;
var g: grant_t;
begin
  undefine g;
  g.valid := p < head[c] + count[c];
  if g.valid then
    g.channel := c;
    g.position := p;
  endif;
  return g;
end;

procedure clear_grant(var g: grant_t);
begin
  undefine g;
  g.valid := false;
end;

-- A beat, a MAP grant, a channel hint and a timestamp step are set between cycles into the registers that they
-- load. A hint set before cycle t is the pulse of cycle t - 1, which the RTL registers in hint_pending. The
-- table's answers, and whether a segment names the oldest grant, ends in this beat and ends its burst, are
-- chosen in the cycle that uses them.
ruleset c: channel_t do
  rule "channel hint"
    run > 0 & !(hint_pending & hint_channel = c)
  ==>
  begin
    hint_pending := true;
    hint_channel := c;
  endrule;

  rule "segment start arrives"
    run > 0 & !beat.valid & decide != D_SEG & !fresh[0] & !(fresh[1] & fresh[2])
  ==>
  begin
    beat.valid := true;
    beat.start := true;
    beat.channel := c;
    fresh[0] := true;
  endrule;

  rule "MAP grant arrives"
    run > 0 & !append.valid & head[c] + count[c] < appends(c)
  ==>
  begin
    append.valid := true;
    append.channel := c;
    append.wait := 0;
  endrule;
endruleset;

rule "segment continues"
  run > 0 & !beat.valid & decide = D_SEG
==>
begin
  beat.valid := true;
  beat.start := false;
end;

rule "timestamp step"
  run > 0 & now < TIME_LIMIT
==>
begin
  now := now + 1;
end;

-- Only the second run has early bursts in the table.
function answers(entries: boolean; complete: boolean): boolean;
begin
  return (!entries | (run = 2 & held_valid & decide = D_IDLE & (resolve_pending | !head_valid_prev) & ahead[0].valid))
       & (!complete | (run = 2 & (decide = D_RES | scan_state = S_ACT)));
end;

-- A segment start is decided in this cycle, or a start on the slow path is routed.
function starting(entries: boolean): boolean;
begin
  if decide = D_SLOW then
    return true;
  endif;
  return decide = D_IDLE & beat.valid & beat.start & held_valid & beat.channel = held & !load_pending
         & (ahead[0].valid | count[held] = 0)
         & !(entries & ahead[0].valid & (resolve_pending | !head_valid_prev));
end;

procedure grant_cycle(entries: boolean; complete: boolean; matches: boolean; finish: boolean; last: boolean);
  var work_count: position_t;
  var work_head: position_t;
  var head_valid: boolean;
  var head_ready: boolean;
  var wanted: 0..AHEAD;
  var fetch_want: boolean;
  var scan_slot: boolean;
  var start_here: boolean;
  var start_held: boolean;
  var head_settled: boolean;
  var head_fresh: boolean;
  var need_resolve: boolean;
  var deadline_due: boolean;
  var want_switch: boolean;
  var target: channel_t;
  var scan_blocks: boolean;
  var ready: boolean;
  var pass_clear: boolean;
  var do_resolve: boolean;
  var do_fast: boolean;
  var do_slow: boolean;
  var do_deadline: boolean;
  var do_switch: boolean;
  var d_wants: boolean;
  var waiting: boolean;
  var start_beat: boolean;
  var seg_beat: boolean;
  var oldest: boolean;
  var closes: boolean;
  var retire_burst: boolean;
  var res_complete: boolean;
  var work_retire: boolean;
  var d_push: boolean;
  var scan_skip: boolean;
  var scan_req: boolean;
  var s_search: boolean;
  var s_found: boolean;
  var s_push_want: boolean;
  var scan_retire: boolean;
  var fetch_go: boolean;
  var app_go: boolean;
  var scan_ack: boolean;
  var ports: 0..3;
  var next_bank: grant_t;
  var next_rvalid: boolean;
  var head_expired: boolean;
  var take_return: boolean;
  var land: 0..3;
  var snoop: boolean;
  var snoop_land: 0..3;
  var app_grant: grant_t;
  var app_work: boolean;
  var app_scan: boolean;
  var next_ahead: array [ahead_t] of grant_t;
  var next_fetched: 0..9;
  begin
    -- GRANT STORE VIEW
    work_count := count[held];
    work_head := head[held];
    head_valid := ahead[0].valid;
    head_ready := !load_pending & (head_valid | work_count = 0);
    wanted := work_count > AHEAD ? AHEAD : work_count;
    fetch_want := !load_pending & fetched < wanted;
    scan_slot := phase = 0;

    -- DECISION
    start_here := beat.valid & beat.start;
    start_held := start_here & held_valid & beat.channel = held;
    head_settled := held_valid & head_ready & !load_pending;
    head_fresh := head_valid & !head_valid_prev;
    need_resolve := (resolve_pending | head_fresh) & head_valid & entries;
    deadline_due := expired_q & head_stable & head_valid;

    want_switch := start_here & !start_held;
    if start_here then
      target := beat.channel;
    elsif !beat.valid & hint_pending then
      target := hint_channel;
      want_switch := hint_channel != held;
    endif;
    scan_blocks := SWITCH_WAITS_FOR_SCAN & want_switch & scan_state != S_REQ & scan_pointer = target;

    ready := decide = D_IDLE & (head_settled | !held_valid);
    pass_clear := !pass_busy | pass_channel = held;
    do_resolve := ready & held_valid & need_resolve & pass_clear;
    do_fast := ready & held_valid & !need_resolve & start_held & matches;
    do_slow := ready & held_valid & !need_resolve & start_held & !matches;
    do_deadline := ready & held_valid & !need_resolve & !start_held & deadline_due;
    do_switch := ready & !need_resolve & !start_held & !do_deadline & want_switch & !scan_blocks;
    d_wants := decide = D_IDLE & held_valid & (need_resolve | start_held);
    waiting := start_here & decide != D_SLOW & !(do_fast | do_slow);
    cover "segment start waits for a table search" ready & held_valid & need_resolve & start_held;
    cover "table search waits for another channel's late pass" ready & held_valid & need_resolve & !pass_clear;
    cover "channel change waits for the scan" ready & !need_resolve & !start_held & want_switch & scan_blocks;
    assert !((decide = D_RES | decide = D_SLOW) & scan_state = S_ACT) "search unit answers two requesters";

    if do_fast | do_slow then
      assert !head_valid | (ahead[0].channel = held & ahead[0].position = head[held])
        "segment compared with the wrong grant";
      assert head_valid | count[held] = 0 "segment decided without the oldest grant";
      cover "segment compared with a grant loaded in the cycle before" do_fast & head_fresh;
    endif;

    -- BEATS AND RETIREMENT
    start_beat := do_fast | decide = D_SLOW;
    seg_beat := decide = D_SEG & beat.valid;
    oldest := false;
    closes := false;
    if start_beat then
      oldest := do_fast;
      closes := finish & last;
    elsif seg_beat then
      oldest := seg_oldest;
      closes := seg_closes;
    endif;
    retire_burst := closes & oldest;
    res_complete := decide = D_RES & complete;
    work_retire := retire_burst | res_complete | do_deadline;
    d_push := res_complete | do_deadline;
    cover "segment start retires a grant in the cycle after a retirement"
      retire_burst & do_fast & head_valid_prev & !head_stable;
    cover "two-beat segment retires its grant at the end beat" retire_burst & seg_beat;
    cover "search retires a complete early burst" res_complete;
    cover "correlator retires its own channel's grant as missing" do_deadline;

    if work_retire then
      assert held_valid & head_valid & count[held] > 0
             & ahead[0].channel = held & ahead[0].position = head[held]
        "retirement of a grant that is not the oldest";
    endif;

    -- MISSING SCAN
    scan_skip := (held_valid & scan_pointer = held) | (do_switch & target = scan_pointer);
    scan_req := scan_state = S_REQ & !scan_skip;
    s_search := scan_state = S_SEARCH & !d_wants;
    s_found := scan_state = S_ACT & complete;
    s_push_want := s_found | (scan_state = S_ACT & scan_expired);
    scan_retire := s_push_want & !d_push;
    cover "scan waits for the search unit" scan_state = S_SEARCH & d_wants;
    cover "scan push waits for the correlator's push" s_push_want & d_push;
    cover "scan retires a grant as missing" scan_retire & !s_found;
    cover "scan releases a complete early burst" scan_retire & s_found;

    if scan_retire then
      assert !(held_valid & held = scan_pointer) "scan retires a grant of the channel in work";
      assert count[scan_pointer] > 0 & scan_position = head[scan_pointer] "scan retires a grant that is not the oldest";
    endif;

    -- BANK PORT
    fetch_go := fetch_want & !(scan_req & scan_slot);
    app_go := append.valid & !(fetch_want | (scan_req & scan_slot));
    scan_ack := scan_req & (scan_slot | !(fetch_want | append.valid));
    ports := 0;
    if fetch_go then ports := ports + 1; endif;
    if app_go then ports := ports + 1; endif;
    if scan_ack then ports := ports + 1; endif;
    assert ports <= 1 "two accesses of the grant bank in one cycle";
    cover "scan slot holds off a look-ahead read" fetch_want & scan_req & scan_slot;
    cover "MAP append waits for a look-ahead read" append.valid & fetch_want;

    next_rvalid := scan_ack & count[scan_pointer] != 0;
    head_expired := head_valid & expired(ahead[0].position);
    clear_grant(next_bank);
    if fetch_go then
      next_bank := bank_read(held, work_head + fetched);
    elsif scan_ack then
      next_bank := bank_read(scan_pointer, head[scan_pointer]);
    endif;

    -- LOOK-AHEAD
    take_return := fetch_pending & !load_pending;
    if take_return then
      land := (fetch_slot + 4 - work_head % 4 + 4 - (RETURN_AFTER_SHIFT & work_retire ? 1 : 0)) % 4;
    endif;
    app_work := app_go & append.channel = held;
    app_scan := app_go & append.channel = scan_pointer;
    snoop := app_work & !load_pending & fetched = work_count & work_count - (work_retire ? 1 : 0) < AHEAD;
    if snoop then
      snoop_land := work_count - (work_retire ? 1 : 0);
    endif;
    undefine app_grant;
    if app_go then
      app_grant.valid := true;
      app_grant.channel := append.channel;
      app_grant.position := head[append.channel] + count[append.channel];
    endif;

    undefine fetch_slot;
    if fetch_go then
      fetch_slot := (work_head + fetched) % 4;
    endif;
    if load_pending then
      for k: ahead_t do
        clear_grant(ahead[k]);
      endfor;
      fetched := 0;
      fetch_pending := false;
    else
      for k: ahead_t do
        next_ahead[k] := ahead[k];
      endfor;
      if work_retire then
        next_ahead[0] := ahead[1];
        next_ahead[1] := ahead[2];
        clear_grant(next_ahead[2]);
      endif;
      if take_return then
        assert !held_valid | bank_data.valid "look-ahead takes an unwritten bank word";
        cover "returning grant lands one place lower after a retirement" work_retire;
        if land < AHEAD then
          assert !held_valid | !next_ahead[land].valid "look-ahead register written twice";
          next_ahead[land] := bank_data;
        endif;
      endif;
      if snoop then
        cover "append goes straight into the oldest register" snoop_land = 0;
        cover "append goes straight into the last register" snoop_land = AHEAD - 1;
        cover "append enters the look-ahead in the cycle of a retirement" work_retire;
        assert !held_valid | !next_ahead[snoop_land].valid "look-ahead register written twice";
        next_ahead[snoop_land] := app_grant;
      endif;
      for k: ahead_t do
        ahead[k] := next_ahead[k];
      endfor;
      next_fetched := fetched + (fetch_go ? 1 : 0) + (snoop ? 1 : 0) + 4 - (work_retire ? 1 : 0);
      assert !held_valid | (next_fetched >= 4 & next_fetched - 4 <= AHEAD) "look-ahead count out of range";
      fetched := next_fetched % 4;
      fetch_pending := fetch_go;
    endif;

    -- QUEUE POINTERS
    assert !(work_retire & scan_retire & held = scan_pointer) "two retirements of one channel in one cycle";
    for x: channel_t do
      if work_retire & held = x then
        head[x] := head[x] + 1;
        if !app_work then
          count[x] := count[x] - 1;
        endif;
      elsif scan_retire & scan_pointer = x then
        head[x] := head[x] + 1;
        if !app_scan then
          count[x] := count[x] - 1;
        endif;
      elsif app_go & append.channel = x then
        count[x] := count[x] + 1;
      endif;
    endfor;
    phase := (phase + 1) % SCAN_PERIOD;

    -- CORRELATOR REGISTERS
    if hint_pending & (do_switch | (do_fast & hint_channel = held)) then
      hint_pending := false;
      undefine hint_channel;
    endif;

    if work_retire | do_resolve then
      resolve_pending := true;
    elsif ready & !need_resolve then
      resolve_pending := false;
    elsif decide = D_RES & !complete then
      resolve_pending := false;
    elsif head_fresh then
      resolve_pending := true;
    endif;

    head_valid_prev := head_valid & head_ready;
    expired_q := head_expired;
    head_stable := head_valid & head_ready & !work_retire & !load_pending & !do_switch;

    if do_resolve then
      pass_busy := true;
      pass_channel := held;
      pass_left := PASS_CYCLES - 1;
    elsif pass_busy & pass_left = 0 then
      pass_busy := false;
      undefine pass_channel;
      undefine pass_left;
    elsif pass_busy then
      pass_left := pass_left - 1;
    endif;

    switch decide
      case D_IDLE:
        if do_resolve then
          decide := D_RES;
        elsif do_slow then
          decide := D_SLOW;
        elsif do_fast & !finish then
          decide := D_SEG;
          seg_oldest := true;
          seg_closes := last;
        endif;
      case D_SLOW:
        if finish then
          decide := D_IDLE;
        else
          decide := D_SEG;
          seg_oldest := false;
          seg_closes := false;
        endif;
      case D_RES:
        decide := D_IDLE;
      case D_SEG:
        if seg_beat then
          decide := D_IDLE;
          undefine seg_oldest;
          undefine seg_closes;
        endif;
    endswitch;

    if do_switch then
      held_valid := true;
      held := target;
      cover "channel changes while a grant is on its way from the bank" fetch_go;
    endif;
    load_pending := do_switch;

    -- MISSING SCAN REGISTERS
    switch scan_state
      case S_REQ:
        if scan_skip then
          scan_pointer := (scan_pointer + 1) % CHANNELS;
        elsif scan_ack then
          scan_state := S_DATA;
        endif;
      case S_DATA:
        if scan_rvalid then
          assert bank_data.valid & bank_data.channel = scan_pointer "scan reads an unwritten bank word";
          scan_position := bank_data.position;
          scan_state := S_SEARCH;
        else
          scan_state := S_REQ;
          scan_pointer := (scan_pointer + 1) % CHANNELS;
        endif;
      case S_SEARCH:
        if s_search then
          scan_state := S_ACT;
          scan_expired := expired(scan_position);
        endif;
      case S_ACT:
        if s_push_want & !scan_retire then
          scan_state := S_SEARCH;
        else
          scan_state := S_REQ;
          scan_pointer := (scan_pointer + 1) % CHANNELS;
          undefine scan_position;
          undefine scan_expired;
        endif;
    endswitch;
    scan_rvalid := next_rvalid;
    bank_data := next_bank;

    -- BOUNDS
    if waiting then
      assert segment_wait < SEGMENT_WAIT_MAX "segment start waits too long";
      segment_wait := segment_wait + 1;
    else
      segment_wait := 0;
    endif;

    if append.valid & !app_go then
      assert append.wait < APPEND_WAIT_MAX "MAP append waits too long";
      append.wait := append.wait + 1;
    elsif append.valid then
      undefine append;
      append.valid := false;
    endif;

    if held_valid & !load_pending & count[held] > 0 & !ahead[0].valid then
      assert head_wait < HEAD_WAIT_MAX "oldest grant not loaded in time";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    endif;

    for d: channel_t do
      if !(held_valid & held = d) & count[d] > 0 & expired(head[d]) then
        assert overdue[d] < OVERDUE_MAX "expired grant not retired by the scan in time";
        overdue[d] := overdue[d] + 1;
      else
        overdue[d] := 0;
      endif;
    endfor;

    if start_beat | seg_beat then
      undefine beat;
      beat.valid := false;
    endif;
    fresh[2] := fresh[1];
    fresh[1] := fresh[0];
    fresh[0] := false;
end;

ruleset entries: boolean; complete: boolean do
  rule "grant cycle"
    run > 0 & answers(entries, complete) & !starting(entries)
  ==>
  begin
    grant_cycle(entries, complete, false, false, false);
  endrule;
endruleset;

-- Shapes 0 and 1 route a slow start, in one beat or two. Shape 2 is a start that does not name the oldest grant,
-- and shapes 3 to 6 name it, in one beat or two, and end its burst or not.
ruleset complete: boolean; shape: 0..6 do
  rule "grant cycle with a segment start"
    run > 0
    & (decide = D_SLOW | (beat.valid & beat.start))
    & (decide = D_SLOW) = (shape <= 1)
    & (shape <= 2 | ahead[0].valid)
    & answers(false, complete)
    & starting(false)
  ==>
  begin
    grant_cycle(false, complete, shape >= 3, shape = 1 | shape = 3 | shape = 5, shape >= 5);
  endrule;
endruleset;

function ahead_loaded(): 0..AHEAD;
var n: 0..AHEAD;
begin
  n := 0;
  for k: ahead_t do
    if ahead[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "look-ahead holds the oldest grants of the channel in work"
  run > 0 & held_valid & !load_pending ->
    forall k: ahead_t do
      ahead[k].valid -> (ahead[k].channel = held & ahead[k].position = head[held] + k & k < count[held])
    endforall;

invariant "look-ahead count matches its registers"
  run > 0 & held_valid & !load_pending ->
    (fetched = ahead_loaded() + (fetch_pending ? 1 : 0)
     & forall k: ahead_t do (k > 0 & ahead[k].valid) -> ahead[k - 1].valid endforall);

-- START
ruleset which: 0..2 do
  startstate "reset"
  begin
    undefine context;
    undefine read_data;
    undefine stage1;
    undefine stage2;
    undefine record_session;
    undefine record_update;
    undefine context_data;
    undefine writeback;
    undefine access;
    undefine request;
    undefine beats;
    undefine expected;
    undefine returned;
    undefine written;
    undefine head;
    undefine count;
    undefine phase;
    undefine ahead;
    undefine fetched;
    undefine fetch_pending;
    undefine fetch_slot;
    undefine bank_data;
    undefine held_valid;
    undefine held;
    undefine load_pending;
    undefine hint_pending;
    undefine hint_channel;
    undefine decide;
    undefine seg_oldest;
    undefine seg_closes;
    undefine resolve_pending;
    undefine head_valid_prev;
    undefine expired_q;
    undefine head_stable;
    undefine pass_busy;
    undefine pass_channel;
    undefine pass_left;
    undefine scan_state;
    undefine scan_pointer;
    undefine scan_rvalid;
    undefine scan_position;
    undefine scan_expired;
    undefine beat;
    undefine fresh;
    undefine append;
    undefine now;
    undefine segment_wait;
    undefine head_wait;
    undefine overdue;
    run := which;
    if which = 0 then
      for s: session_t do
        context[s] := 0;
        expected[s] := 0;
      endfor;
      read_data.valid := false;
      stage1.valid := false;
      stage2.valid := false;
      writeback.valid := false;
      access := ACCESS_IDLE;
      request.valid := false;
      beats := RECORD_BEATS - 1;
      written.valid := false;
    else
      for c: channel_t do
        head[c] := 0;
        count[c] := 0;
        overdue[c] := 0;
      endfor;
      phase := 0;
      for k: ahead_t do
        ahead[k].valid := false;
      endfor;
      fetched := 0;
      fetch_pending := false;
      bank_data.valid := false;
      held_valid := false;
      held := 0;
      load_pending := false;
      hint_pending := false;
      decide := D_IDLE;
      resolve_pending := false;
      head_valid_prev := false;
      expired_q := false;
      head_stable := false;
      pass_busy := false;
      scan_state := S_REQ;
      scan_pointer := 0;
      scan_rvalid := false;
      beat.valid := false;
      for i: 0..2 do
        fresh[i] := false;
      endfor;
      append.valid := false;
      now := 0;
      segment_wait := 0;
      head_wait := 0;
    endif;
  end;
endruleset;
