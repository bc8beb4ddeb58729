Belel-URX protocol models
=========================

The ordering rules of the correlator, burst buffer and release, and the two loops of the core (the session
context read-modify-write and the grant head), are checked in Murphi before their RTL is written. There are two
models, both run by ``make model`` outside CI:

- ``model/ordering.m`` follows grants, segments, buffer slots, the early-burst table and the release queue as
  messages, one event at a time.
- ``model/loops.m`` follows the two loops cycle by cycle, with their registers, pipeline stages and port
  arbitration. The two loops share no state, so the model starts each of them from its own start state.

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
     - 8,457,164
     - 39,413,619
     - 125 s
     - no error, 13 of 13 cover points reached
   * - loops
     - 2
     - 1,298,535
     - 5,229,343
     - 8 s
     - no error, 11 of 11 cover points reached

Run times are wall clock on four threads of the 15-core build machine.

Ordering model
--------------

The model holds two channels, two sessions, the grant queue of each channel, the correlator's state for the oldest
grant (idle, cutting through, or buffered with its slots), a table search flag per channel, the early-burst table,
the buffer slots with their owner, the release queue and a per-channel count of queued work. A monitor on the
reassembly link checks every beat as it leaves.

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
  taken or freed twice, the table holds one entry per burst, and every grant retires exactly once.
- Data. Every buffered beat that leaves belongs to the burst being sent. A burst leaves with SOB on its first beat
  and EOB on its last, and TRUNCATED is set exactly when a segment of it was lost. A truncated status beat only
  closes a burst that was partly cut through.
- Order. Per channel, bursts and missing status beats leave in grant order, no burst starts inside another burst
  of its channel, and the beats of a burst leave in segment order.
- Deadlock. The state graph has no cycle, so every run ends. A final state must be drained: every appended grant
  released, the release queue empty, no search pending and every slot free except those of the early entries
  described under "Findings".

Left out: segment lengths, beats and the slot links (one segment is one beat and one slot), the stripes over the
buffer macros, SID mismatches (a burst is named by its grant), cut-short segments and sequence gaps (they only set
the truncated flag, as a lost first segment does), duplicate first segments, the MAP word expansion, the
timestamp's invalid period, resets and counters. A cut-through beat leaves in the event that takes its segment,
and the link's ready is free, so release can stall for any time. One table search step handles one grant.

Loops model
-----------

Session context. Two sessions in one context macro, so every collision is on one single-port RAM. The context is
a value that each update advances by one. The pipeline has the record read (cycle 0), the data stage (cycle 1),
the compute stage (cycle 2) and the write (cycle 3). The parser offers a record at most every four cycles and holds
it until the tracker takes it. A context access is a request that the register side holds until it is done. The
model keeps the expected context in the order in which accesses take the port, and checks that:

- a record reads every update and register write before it,
- a register read returns every update of frames that arrived before it,
- once nothing of a session is in flight, the RAM holds the expected context, so a register write lands last,
- no read and write meet on the RAM in one cycle,
- a context access waits no more than three core cycles.

Grant head. Two channels in one grant bank, three appends to each channel over the run and a queue depth of three.
The correlator holds the channel in work with its oldest and next registers. A bank read returns its data in the
next cycle, and that data goes straight into the compare of that cycle. Segment starts come on the channel in
work, at most two in three cycles. The missing scan reads the oldest grant of the next channel and retires it in
the following cycle if it has expired. The bank port goes to the scan in one cycle of eight, and otherwise to the
correlator, then the MAP append, then the scan. The model checks that:

- the registers always hold the head and head + 1 of the channel in work,
- every segment is compared with the channel's true oldest grant,
- every retirement, by a segment, by the correlator's deadline check or by the scan, is of the oldest grant, so no
  grant is skipped or retired twice,
- the bank serves one access a cycle,
- a segment start waits at most two cycles, a MAP append at most six, and an expired oldest grant of a channel not
  in work is retired by the scan within twelve cycles.

Left out: the context contents and verdicts (a dropped frame writes nothing and is not modelled), the four context
macros, the register crossing between hclk and the core, the grant contents and the early-burst table, the other
six channels of a bank, and full grant queues. The timestamp can step in any cycle. Frames arrive one after the
other, and a channel hint comes only after the previous frame's last segment start.

Decisions
---------

Where the rules as written leave a choice, or fail, we took the following. Each of them is the model's default.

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

Session context:

- A pending context access (read or write) takes the RAM in the first cycle that has no write-back and no record of
  its own session in flight. It goes before a header record offered in that cycle, which waits a cycle.
- The tracker spaces its context reads four cycles apart from its own last read, not from the parser's offer.
- With these two rules no read is ever issued in a write's cycle, so the write-back forward has nothing to do. The
  model leaves it out, and the RTL does not need it.

Grant head:

- An empty grant register of the channel in work is read from the bank whenever the queue holds its grant. A
  retirement that finds the look-ahead empty reads the new oldest grant. A segment start that finds the oldest
  register not yet loaded while the queue holds a grant waits.
- The scan's cycle in eight goes to the scan even against the correlator. The correlator's read then waits a cycle.
- A MAP append to the channel in work fills the oldest register if the queue was empty, or the look-ahead if the
  queue held only the oldest grant and the oldest register is loaded. The test uses the registers after the
  retirement of the same cycle.
- The scan drops its result when the correlator has taken the channel between the scan's read and its decision.
- A channel hint cancels a bank read issued in its cycle, because its data belongs to the registers that the hint
  clears.

Findings
--------

Each variant below is the rule as written, or the first choice that we tried. Each is selected by a constant at
the top of its model and gives the counterexample shown.

.. list-table::
   :header-rows: 1

   * - Variant (constant)
     - Check that fails
     - States to the error
     - Decision that fixes it
   * - segments not held during the table search (STALL_ON_SEARCH false)
     - deadlock, an early entry is never freed
     - 4,791,823
     - segments wait for the search
   * - queued work counted until release takes the burst (PENDING_UNTIL_EOB false)
     - a burst starts inside another burst of its channel
     - 2,439,984
     - count until the last beat
   * - access only in a cycle with no record in flight (AHB_POLICY 0)
     - context access starved
     - 17,408
     - access before the record
   * - access in a free port cycle, records first (AHB_POLICY 1)
     - context access starved
     - 10,548
     - access before the record
   * - record spacing counted from the parser (TRACKER_SPACING false)
     - context read and write in one cycle
     - 7,932
     - spacing from the tracker's own read
   * - reads only at a channel change and a retirement (REFILL_EMPTY false)
     - segment compared with the wrong grant
     - 12,259
     - refill of empty registers
   * - append fills only an empty look-ahead (APPEND_FILLS_EITHER false)
     - grant registers hold the channel's oldest and next grants
     - 699
     - fill whichever register is due
   * - scan decides without looking at the channel in work again (SCAN_RECHECK false)
     - deadline of a grant that is not the oldest
     - 3,703
     - scan drops its result

Two more findings need no change to the RTL but belong in the specification:

- An early entry of a channel whose queue is empty is not freed until the next append to that channel, which frees
  it as late or matches it. Until then it holds its slots. The model allows such entries in a drained state, and
  the cover point "early entry waits for a later append" shows that they occur. A channel that gets no more grants
  keeps them until a core reset.
- "The grant later retires as missing" after a full-buffer drop is not always true (see the third ordering
  decision).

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
4. Context access and a record in one cycle. A CTX_CMD write is issued while the tracker is idle, and a header
   record of a session in the same context macro arrives in the cycle the access takes the RAM. The next record
   follows four cycles after the first. Both frames must be checked against their own updated contexts (expected
   sequence and gap count as the frames imply).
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
   not be skipped, and a segment of the next grant must be matched to it.
