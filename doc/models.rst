Belel-URX protocol models
=========================

The ordering rules of the correlator, burst buffer and release, and the two loops of the core (the session
context read-modify-write and the grant head), are checked in Murphi before their RTL is written. There are two
models, both run by ``make model`` outside CI:

- ``model/ordering.m`` follows grants, segments, buffer slots, the early-burst table and the release queue as
  messages, one event at a time.
- ``model/loops.m`` follows the two loops of the RTL cycle by cycle, with the registers, pipeline stages, port
  arbitration and tables of urx_session, urx_grant_store and the decision, late pass and missing scan of
  urx_correlate. The two loops share no state, so the model starts each of them from its own start states.

``make model`` compiles each model with rumur (four threads, deadlock detection on states with no rule enabled),
builds the verifier with ``cc -O2 -mcx16`` and runs it. It fails when a verifier reports an error, when a cover
point is never reached, or when a run takes more than five minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Start states
     - States
     - Rules fired
     - Run time
     - Result
   * - ordering
     - 3
     - 11,001,675
     - 53,853,367
     - 145 s
     - no error, 16 of 16 cover points reached
   * - loops
     - 3
     - 12,360,543
     - 49,592,902
     - 113 s
     - no error, 25 of 25 cover points reached

Run times are wall clock on four threads of the 15-core build machine, from one ``make model`` run.

Ordering model
--------------

The model holds two channels, two sessions, the grant queue of each channel, the correlator's state for the oldest
grant (idle, cutting through, or buffered with its slots), a table search flag per channel, the early-burst table,
the buffer slots with their owner, the release queue and a per-channel count of queued work. A monitor on the
reassembly link checks every beat as it leaves.

An early entry whose channel has no queued grant can expire. Its expiry limit can pass at any moment, so the
expiry is one event that may come at any time while the queue is empty. It frees the entry as late and returns
its slots.

Sizes:

- Three runs: both sessions on channel 0 with a two-grant queue, one session on each channel, and both sessions on
  channel 0 with a one-grant queue. The third run is the smallest way to get a grant dropped on a full queue
  followed by a later grant, which frees early entries as late.
- Channel 0 gets three grants (two in the second run), channel 1 one grant. Each channel also sees a burst that
  names a grant that is never issued.
- 3 buffer slots, 2 early-burst entries, 3 release queue entries.
- A burst is one segment or two. The second segment travels in the next frame of the same session, and the other
  session can send frames in between. Each segment is either delivered or lost with its frame.
- Grant g expires when the timestamp passes g, so windows end in grant order. The timestamp, MAP appends, frames of
  each session and release beats are interleaved freely.

What it checks:

- Ownership. Every used slot has exactly one owner (the oldest grant, an early entry or a release entry), no slot is
  taken or freed twice, the table holds one entry per burst, and every grant retires exactly once. No table entry
  outlives its grant, and an entry expires only while its channel holds no grant, so it never holds a burst of a
  queued grant.
- Data. Every buffered beat that leaves belongs to the burst being sent. A burst leaves with SOB on its first beat
  and EOB on its last, and TRUNCATED is set exactly when a segment of it was lost. A truncated status beat only
  closes a burst that was partly cut through.
- Order. Per channel, bursts and missing status beats leave in grant order, no burst starts inside another burst
  of its channel, and the beats of a burst leave in segment order.
- Deadlock. The state graph has no cycle, so every run ends. A final state must be drained: every appended grant
  released, the release queue empty, no search pending, the table empty and every slot free. An entry of a channel
  whose queue stays empty can always expire, so this is also the check that no entry or slot is held for ever.

Left out: segment lengths, beats and the slot links (one segment is one beat and one slot), the stripes over the
buffer macros, SID mismatches (a burst is named by its grant), cut-short segments and sequence gaps (they only set
the truncated flag, as a lost first segment does), duplicate first segments, the MAP word expansion, the
timestamp's invalid period, resets and counters. A cut-through beat leaves in the event that takes its segment,
and the link's ready is free, so release can stall for any time. One table search step handles one grant. The
expiry has no timer, ages or MISS_ALLOW, and it frees an entry in one step.

Loops model
-----------

The model follows the RTL register by register. One rule firing is one core cycle of a loop, and further rules set
the inputs between cycles into the registers that they load.

Session context. Two sessions in one context macro, so every collision is on one single-port RAM. The model holds
the RAM and its read data, the two record stages with hdr_ok, the record fields held from cycle 0, context_data,
the write-back register, and the access state machine (idle, wait, read, done) with ctx_req held until ctx_ack.
The context is a value that each write-back advances by one from context_data. A header record comes in any cycle
in which prs_ready is high: one with hdr_ok low at any time, and one of an accepted frame at least four beats after
the previous record of either kind. An accepted record writes back or not (a dropped or unsequenced frame). The
model keeps the expected context in the order in which accesses take the port, and checks that:

- no record read, write-back and context access meet on the RAM in one cycle,
- the record fields are not overwritten while a record is in flight,
- a record reads every update and register write before it,
- a register read returns every update of records read before it,
- once nothing of a session is in flight, the RAM holds the expected context, so a register write lands last,
- ctx_ack comes at most six core cycles after ctx_req rises.

Grant head. Two channels in one grant bank. The model holds every channel's head and count, the bank's read data,
the scan phase, the three look-ahead registers with the count of grants loaded or in flight, the read in flight
and its slot, and from the correlator the channel in work, load_pending, the pending hint, the decision state
(idle, segment, slow, resolve), resolve_pending, head_valid_prev, expired_q, head_stable, the late pass and the
missing scan (state, pointer, read valid, grant read, expired). A bank word is the grant's position in append
order. A segment start names the oldest grant or not, ends in its first beat or the next one, and ends its burst
or not, which the model chooses when the start is decided. Segment starts reach the decision at most two in any
three cycles, which is the extractor's rate with segments of at least 24 bytes. Hints, MAP grants and timestamp
steps come at any time, and a start can be on either channel whatever the hint.

There are two runs of the grant head:

- Channel 0 gets four grants, one more than the look-ahead holds, and channel 1 one grant. The early-burst table
  stays empty.
- Channel 0 gets two grants and channel 1 one grant. The table can hold entries of the channel in work at any
  time, a search can find a complete burst of the new oldest grant (which retires it), a partial one or nothing,
  the scan's search can find a complete burst, and every search starts a late pass of eight cycles.

The model checks that:

- the look-ahead holds the oldest grants of the channel in work in order, and its count matches the registers
  loaded and the read in flight,
- every segment start is compared with its channel's true oldest grant, or is decided with the queue empty,
- every retirement by a segment, a search or the correlator's deadline is of the oldest grant, the scan retires
  only the grant that it read and never one of the channel in work, and no channel sees two retirements in one
  cycle,
- the bank serves one access a cycle, and the search unit answers one requester,
- a segment start waits at most 22 cycles, the oldest grant of the channel in work is loaded at most 3 cycles
  after it is needed, a MAP grant waits at most 5 cycles for the bank, and an expired oldest grant of a channel
  not in work is retired within 20 cycles.

The four bounds are the largest waits that the model reaches, and each fails when it is lowered by one. They hold
at this size only. The 22 cycles are those of a start on the other channel that arrives while the channel in work
reloads and searches for two new oldest grants in turn, after which it waits for its own reload and for a search
behind the other channel's late pass. The 20 cycles are those of a scan whose search waits for segment starts of
the channel in work and whose push then loses to that channel's deadline. The scan visits every channel within
CHANNELS x 8 cycles (16 here), but its retirement can take longer.

Left out: the contents of the context and the verdict (an update adds one), the other three context macros (an
access waits for every record in flight whatever its macro), the register crossing between hclk and the core, the
payload delay (a full delay only removes records), the grant contents and the compare, the routes of bursts (a
closing segment is taken as cut through, so a buffered closing burst, whose push would also hold off the scan's
push, is not seen, while searches and deadlines do hold it off), release back-pressure (cut_ready and rq_ready stay
high), full queues, the other channels and banks, stray beats and the input skid register, late entries (a pass
takes eight cycles), the expiry of early entries, ts_valid and CTRL[0] (always high), resets, and every limit but
that of each channel's first grant (only it can pass its limit). These cuts keep the model under five minutes.

Decisions
---------

Where the rules as written leave a choice, or fail, we took the following. Each of them is the model's default,
and for the two loops each is what the RTL does.

Ordering:

- A segment of a channel waits while that channel's table search is pending, that is after a retirement or after
  an append to an empty queue until the new oldest grant has been looked up.
- "Nothing queued for release" counts a queued burst until its last beat has left the link, not until release
  takes it from the queue.
- A full buffer that drops a segment of the oldest grant's burst frees the slots that the burst had and leaves the
  grant without a burst. A later segment of that burst is still taken as the grant's own and leaves truncated, so
  the grant retires as missing only when no such segment comes. The same holds when the first segment of an early
  burst was dropped and its grant becomes the oldest before the continuation arrives.
- The truncated status beat of a partly cut-through burst is queued for release like a missing status beat. It
  cannot overtake anything, because nothing else of its channel is queued while the burst cuts through.
- A complete burst found by the search retires its grant, and the search then runs again for the next grant.
- An early entry expires only if its channel's queue is still empty in the step that frees it. A grant appended
  after the entry was chosen keeps the entry, which its search then finds.

Session context:

- A pending context access lowers prs_ready, which holds back new header records, and takes the RAM once both
  record stages and the write-back are empty. A record taken in the cycle in which ctx_req rises is still read, so
  the access takes the RAM at most four cycles after ctx_req and is acknowledged at most six cycles after it.
- Records of accepted frames are at least four beats apart, so no read falls in the cycle of a write and the record
  fields held from cycle 0 last until the verdict. The tracker has no write-back forward.

Grant head:

- The look-ahead reads the channel's next grant whenever fewer than min(count, 3) grants are loaded or in flight. A
  returning grant lands one place lower when the head retires in the same cycle.
- A MAP grant waits while a look-ahead read is due on its bank. It goes straight into the look-ahead when every
  older grant is loaded or on its way, which that wait already ensures once a channel is in work.
- One bank cycle in eight belongs to the scan, even against the look-ahead read, which then waits a cycle.
- The channel in work does not move to the channel that the scan is working on, from the scan's read until it
  acts, and the scan skips the channel in work. The scan therefore never has to drop a result.
- A channel change clears the look-ahead in the next cycle and drops a read still on its way.

Findings
--------

Each variant below is the rule as written, or the first choice that we tried. Each is selected by a constant at
the top of its model and gives the counterexample shown. The states to the error are those of one run on four
threads, and they change a little from run to run.

.. list-table::
   :header-rows: 1

   * - Variant (constant)
     - Check that fails
     - States to the error
     - Decision that fixes it
   * - segments not held during the table search (STALL_ON_SEARCH false)
     - a table entry outlives its grant
     - 68,543
     - segments wait for the search
   * - queued work counted until release takes the burst (PENDING_UNTIL_EOB false)
     - a burst starts inside another burst of its channel
     - 1,269,031
     - count until the last beat
   * - expiry chosen while the queue is empty and freed later without looking again (EXPIRY_RECHECK false)
     - early entry expires while its channel holds grants
     - 139,301
     - the free checks the queue again
   * - context access issued without holding back records (ACCESS_HOLDS_RECORDS false)
     - two accesses of the context RAM in one cycle
     - 94
     - records held back while an access is pending
   * - returning grant written where it belonged before the retirement of its cycle (RETURN_AFTER_SHIFT false)
     - look-ahead holds the oldest grants of the channel in work
     - 19,059
     - land one place lower
   * - channel change onto the scan's channel (SWITCH_WAITS_FOR_SCAN false)
     - scan retires a grant of the channel in work
     - 36,878
     - the channel change waits for the scan

The traces, in short:

- STALL_ON_SEARCH. The first segment of burst B is buffered early while A is the oldest grant. A arrives whole and
  retires, B is appended to the empty queue, and B's second segment arrives before the search. It is taken as the
  oldest grant's burst, leaves truncated and retires B, while B's first part stays in the table.
- EXPIRY_RECHECK. A retires as missing while a complete early burst of B waits in the table. The entry is chosen to
  expire, B is appended, and the entry is then freed although B is queued, so B's burst would be lost and B would
  retire as missing.
- ACCESS_HOLDS_RECORDS. A context write waits one cycle with the pipeline empty and takes the RAM in the cycle in
  which a header record arrives.
- RETURN_AFTER_SHIFT. Channel 0 holds two grants after a channel change. The read of the second grant returns in
  the cycle in which a segment retires the first, and the grant lands in the second register instead of the first.
- SWITCH_WAITS_FOR_SCAN. The scan reads channel 1's oldest grant, a hint then moves the channel in work to
  channel 1, and the scan's search finds a complete burst and retires that grant under the look-ahead.

Before the loops model followed the RTL, it modelled the plan and gave the counterexamples below. Their constants
went with that version. The RTL takes the fix of each, except that it holds the channel change for the scan
instead of letting the scan drop its result.

.. list-table::
   :header-rows: 1

   * - Variant of the plan's model
     - Check that failed
     - Fix
   * - access only in a cycle with no record in flight (AHB_POLICY 0)
     - context access starved
     - records held back while an access is pending
   * - access in a free port cycle, records first (AHB_POLICY 1)
     - context access starved
     - records held back while an access is pending
   * - record spacing counted from the parser (TRACKER_SPACING false)
     - context read and write in one cycle
     - records of accepted frames four beats apart
   * - reads only at a channel change and a retirement (REFILL_EMPTY false)
     - segment compared with the wrong grant
     - refill of empty registers
   * - append fills only an empty look-ahead (APPEND_FILLS_EITHER false)
     - grant registers hold the channel's oldest and next grants
     - fill whichever register is due
   * - scan decides without looking at the channel in work again (SCAN_RECHECK false)
     - deadline of a grant that is not the oldest
     - channel change waits for the scan

These findings need no change to the RTL but belong in the specification:

- "The grant later retires as missing" after a full-buffer drop is not always true (see the third ordering
  decision).
- Until the first channel change after a core reset, the look-ahead follows channel 0, because the channel in
  work resets to 0 while no channel is in work. The scan skips only a valid channel in work, so it can retire
  channel 0's grants under the look-ahead. The registers and their count are then stale, but the first channel
  change reloads them before any compare. The model checks the look-ahead only once a channel is in work.
- A segment start of another channel waits while the channel in work searches the table for each new oldest grant
  in turn, because a pending search goes before a channel change. The wait is bounded by the channel's early
  bursts, and it reaches 22 cycles in the model.
- The retirement of an expired grant by the scan can take longer than the visit period of CHANNELS x 8 cycles,
  since the scan's search waits for cycles in which the decision does not want the search unit and its push gives
  way to the correlator's.

Bench cases
-----------

Each counterexample is a testbench case. The expected outcome is the one that the decisions above give.

1. Search and a continuation. Channel c has grants A and B. The first segment of burst B, which is split over two
   frames of session 1, arrives while A is the oldest and is buffered as early. Burst A arrives whole in a frame of
   session 2, cuts through and retires A. The second segment of B opens the next frame of session 1 and reaches
   the correlator as early as the extractor allows. B must leave whole after A, without TRUNCATED, and STATUS must
   show 64 free slots and an empty early-burst table afterwards.
2. Cut-through behind a queued burst. Channel c has grants A, B and C. B's first segment arrives early, A arrives
   whole and cuts through, and B's second segment completes B, which is queued. rsm_ready is held low after B's
   first beat, and burst C arrives whole. C must be buffered and leave after B's EOB beat, and no SOB beat of
   channel c may appear between B's SOB and EOB.
3. Context access at full rate. One session sends 64-byte frames back to back, a header record every four core
   cycles. During the stream software reads the session's context through CTX_CMD and later writes it. Both
   transfers must complete, the read must return the context with every update of the frames before it, and the
   written context must be the one in the RAM after the frames in flight. The same is repeated with the access to
   a second session in the same context macro.
4. Context access and a record in one cycle. A CTX_CMD write is issued while the tracker is idle, and the next
   frame, of a session in the same context macro, is offered so that its header record would arrive in the cycle
   in which the access takes the RAM. The next record follows four cycles after the first. The records must be
   held back until the access is done, and both frames must be checked against their own updated contexts
   (expected sequence and gap count as the frames imply).
5. Expired oldest grant at a channel change. Channel c holds two grants, and the first is past its window end plus
   MISS_ALLOW when the frame's channel hint arrives. The frame's first segment, of the second grant's burst,
   reaches the correlator three cycles after the hint. The first grant must leave as MISSING, and the burst must
   be matched to the second grant and cut through. The case is repeated with the hint placed so that the scan's
   cycle in eight falls on the correlator's first read.
6. Append to an empty queue of the channel in work. Channel c has no grant when its frame's hint arrives. A MAP
   grant word for c is taken in the next cycle, and the frame's segment for that grant reaches the correlator three
   cycles after the hint. The segment must be matched and cut through, not dropped as having no grant.
7. Scan against a channel change. The missing scan reads channel d's expired oldest grant in the cycle in which the
   hint for a frame of d arrives. That grant must leave exactly one MISSING status beat, the next grant of d must
   not be skipped, and a segment of the next grant must be matched to it. The case is repeated with a complete
   early burst of d's oldest grant in the table, which must leave as a burst.
8. Expiry against an append. Channel c's only grant retires as missing while a complete early burst of grant B
   waits in the table. B's entry reaches its expiry limit, and B's grant word is offered on the MAP link in each
   cycle from a few cycles before the expiry to a few after it, one run per cycle. Whenever B is appended before
   the entry is freed, B must leave as a burst and LATE must not count. Otherwise LATE counts once and B leaves
   as MISSING.
9. Read return against a retirement. Channel c holds two grants when a segment start of c arrives without a hint.
   The segment is the whole burst of the first grant and is decided in the first cycle in which the look-ahead
   holds that grant, while the read of the second grant returns. A one-beat burst of the second grant follows
   two cycles later. Both bursts must be matched and cut through.
