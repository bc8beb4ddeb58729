Correlator, burst buffer and release
====================================

The back half of the core datapath turns the extractor's segment stream and the MAP link into bursts on the
reassembly link, in grant order for each channel. Five units share the work.

.. list-table::
   :header-rows: 1

   * - Unit
     - Holds
   * - urx_map
     - the last MAP header, the word in expansion and one waiting word
   * - urx_grant_store
     - CHANNELS/8 grant banks, head and count of every queue, three look-ahead registers for the channel in work
   * - urx_correlate
     - the segment input registers, the decision, the early-burst table, the missing scan and the late pass
   * - urx_burst_buffer
     - four line macros, slot links, the length of every slot, the free map and the chain release
   * - urx_release
     - the release queue, the read FIFO, the cut-through skid and the rsm_* registers

Segment path
------------

Segments enter a pair of registers, so seg_ready comes from a flop. The decision takes the first beat of a
segment in the cycle after it arrives and compares it with the oldest grant of the channel in work, which the grant
store holds in a register. The compare is exact on the 24-bit start minislot and the 14-bit SID, in one cycle.
A segment of the oldest grant is routed in that same cycle.

* Cut-through beats go to a two-entry skid in release and reach rsm_* two cycles later.
* Buffered beats go to the buffer's write register and into the macro in the next cycle.
* Dropped beats are discarded.

The route of a segment's first beat holds for its other beats. The end beat of a segment with L set retires
the grant, unless the burst has been dropped. Retiring on the end beat rather than the first beat means that a
buffer which fills in the middle of the last segment leaves the grant in place, and it later retires as missing.

Segments that do not match the oldest grant take a slow path of two cycles: a search of the early-burst table
with the segment's key, then the action. The table search is a 45-bit compare against all 64 entries into a
registered match vector. The key is selected by whether the decision wants the unit (d_wants: a search is
pending, or a segment start of the channel in work waits), not by whether it can act. The head compare and the
grant store's head_ready therefore stay off the search path. They only enable the match register in the end, and
the missing scan loses the unit in every cycle of d_wants.

Look-ahead
~~~~~~~~~~

The grant store keeps the oldest three grants of the channel in work. A retirement shifts them down, and a bank
read for the next one is issued in the following cycle. Its data is written straight into whichever register it
belongs to after any shift in the same cycle. With three registers the decision can retire a grant in every
cycle. An append to the channel in work is written to the bank and, when every older grant is already loaded,
also into the look-ahead register, which saves the read.

Note that on the bank of the channel in work each grant costs a write and, unless it is taken by the look-ahead
in this way, a read. A channel whose queue is long can therefore retire about one grant every two cycles at most.
The unit bench measured 384 one-beat bursts in 422 cycles with the grants streamed in over the MAP link while the
bursts arrived.

Channel in work
~~~~~~~~~~~~~~~

A segment on another channel, or chan_hint while no segment is waiting, moves the channel in work. The store
then reloads its look-ahead, which takes about four cycles, and the table is searched for the new oldest grant
(two more cycles) if the channel has entries. The state of a burst in progress (cut through, or dropped, with its
truncated flag) is saved per channel. A partly buffered burst is found again by the search.

The search is decided in the cycle in which head_valid rises, so a segment start presented in that cycle waits
for it. Were it to wait for the registered request, such a segment would be taken before the search. A
continuation would then find the saved state, which is empty for a buffered burst, and leave with SOB and
TRUNCATED, while its buffered first part stayed in the table.

Matching rules
--------------

For a segment of the oldest grant the decision depends on what has arrived of the burst.

.. list-table::
   :header-rows: 1

   * - State of the oldest grant's burst
     - Segment
   * - nothing arrived
     - cut through if release holds nothing of the channel (query_busy low), otherwise buffered in a new entry.
       A first arriving segment without F marks the burst truncated.
   * - cut through
     - cut through, truncated if the segment has the gap flag and no F
   * - buffered
     - appended to the burst's entry, truncated if the segment has the gap flag and no F
   * - dropped by a full buffer
     - dropped and counted in DROP_SEGMENT; the grant retires as missing

query_busy covers everything that release holds of the channel, from the push until the EOB beat has been
taken by reassembly, so a new cut-through burst can never pass beats of its own channel that are still inside
release.

Segments on the slow path are handled as follows.

* A segment whose start minislot lies after the oldest grant's is early. With F it opens an entry, unless an entry
  with the same key exists, in which case it is dropped. Without F it is appended to its entry. A continuation
  with no entry, or for an entry that is already complete, is dropped.
* Every other segment is dropped: one before the oldest grant, or on a channel with no grant.

The seg_error flag on an end beat and the gap flag on a continuation set the burst's truncated flag, which is
sent on the EOB beat.

Early-burst table
-----------------

Entry e describes the burst whose first slot is slot e. A new entry takes its index from the slot that the buffer
offers, so the table can never be fuller than the buffer, and a full buffer is the only way for a segment to find
no room. An entry holds the channel, SID, start minislot, the tail slot, its age, and the complete and truncated
flags.

When a grant becomes the oldest of the channel in work, after a retirement, a reload, or an append to an empty
queue, the table is searched with its key. The search is skipped when the channel has no entries, so a run of
cut-through bursts is not slowed down.

* A complete burst is queued, its entry is freed and the grant retires. The search repeats for the next grant.
* A partial burst becomes the oldest grant's buffered burst.

Entries of a channel that start before its new oldest grant are freed as late by a pass over the table. Every
table search for a new oldest grant starts one, and the pass keeps that grant's channel and start minislot in
registers of its own. It looks at a group of eight entries a cycle (lane k reads entries k, k + 8, ... k + 56)
and registers the late ones. These are freed one a cycle, and the next group is looked at when the last of them
goes.

* A pass takes nine cycles plus one for each late or expired entry beyond the first in a group.
* Its late outcome depends only on the table and the registered grant, not on later retirements, channel changes
  or an emptied queue. Expiry reads the queues' empty flags at each visit of a group. Since a channel's grants retire in increasing minislot order, an entry that starts before a
  grant that was once the oldest is late in every case.
* A search of the same channel restarts the pass with the later grant, from the group in view, which covers
  everything that the earlier one would have freed. A search of another channel waits until the pass has ended,
  at most about eight cycles, or 65 cycles when every entry of the table is freed in one pass, as when 64
  expired entries reach age two at the same step. The MAC FIFO holds the 16 packets that arrive meanwhile.
* A late entry hands its chain to the walker and counts once in LATE.

A late entry cannot take a segment before it is freed, because such a segment lies before the oldest grant. A
grant that the scan retires starts a pass of its own channel as well, through the pending request below, so a late
entry of a channel that is not in work need not wait for that channel to come into work.

Pending request
~~~~~~~~~~~~~~~

When the scan retires a grant, as missing or by queueing its complete burst, it asks for a pass with that grant's
channel and start minislot, so the pass frees the entries of the channel that lie before the retired grant. Entries
at or after it stay, because the scan does not know the next grant.

The request is scan_pass_request, the AND of the scan's act cycle and its push wish (s_act & s_push_want). It
does not wait for the push itself, whose ready runs through the correlator's own push behind the grant compare,
and an entry before the oldest grant may be freed even if the push slips a cycle. The request is registered in a
pending register of 33 flops.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Holds
   * - pend_valid
     - 1
     - a request waits
   * - pend_scan
     - 1
     - the waiting request is the scan's, not the correlator's
   * - pend_channel
     - 7
     - channel of the pass to come
   * - pend_minislot
     - 24
     - start minislot of the pass to come

The pass registers then take one of three loads.

* A waiting request starts the pass in the first cycle in which the pass is not busy and the correlator starts
  none (pend_start). A correlator start in the cycle of the scan's request therefore comes first, and the request
  starts the pass within 66 cycles, one pass and one cycle.
* A correlator start or restart (do_resolve) while the scan's request waits swaps them (pass_swap). The pass takes
  the scan's request, and the pending register takes the correlator's, with the channel in work (held) and the
  oldest grant's minislot (head_minislot). Restarts of the channel in work thus cannot hold the scan's request off.
* Otherwise do_resolve loads the correlator's request as before. A waiting correlator request is dropped then,
  because a start of the same channel carries a later grant, which covers it, and a start of another channel
  means that the first has left work, so its entries are freed by its next retirement or by expiry.

The scan does not start its next table search while pend_valid is set (s_search is gated by it), so a second
request never finds the register full. After a swap the scan waits for the correlator's request too, so it can
stay in S_SEARCH for up to 132 cycles after each grant that it retires. A scan push that does not go through,
because the release queue is full or the correlator pushes in that cycle, acts again later and repeats its
request, which frees nothing new.

A search of the channel in work also waits while the pass works for the scan's request, because the pass serves
one channel and pass_clear then sees another. That wait is at most 65 cycles and usually nine, and it only
touches a channel in work that has entries, since only such a channel searches at every retirement.

Expiry
~~~~~~

Early entries age by one expiry timer, and the same pass frees an entry of age two whose channel has an empty
grant queue.

* The timer holds a step time (step_time, timestamp bits [25:4]). It steps when ts_limit, the registered
  ts_now[25:4] - MISS_ALLOW of the missing grants, lies after the step time by the modular test of a grant's
  limit, and it then loads ts_now[25:4] as the new step time. The compare is registered (step_due), and the
  cycle of a step does not test again, because it still sees the old step time.
* A step raises the age of every open entry by one, up to two. A free entry holds age 0, so an entry opens with
  it even in the cycle of a step, and the age stays off the write enable that the decision drives.
* While the timestamp is not live (ts_valid and CTRL[0], registered as for the missing grants), the timer does
  not step and its step time follows the timestamp. While it is live the groups keep turning when no search runs.
* A lane flags an expired entry when the upper bit of its age is set and its channel's queue is empty. The grant
  store gives an empty flag for every queue from its counts, and each lane picks the flag of its entry's channel.
* Expired entries wait in the group register with the late ones, are freed one a cycle, hand their chains to the
  walker and count in LATE.
* A group visit takes one cycle plus one for each flagged entry beyond the first, so a turn over the table takes
  at most 64 cycles. From the timestamp that causes the second step, the age is set three cycles later, and the
  entry is freed within one turn and eight cycles after that, about 78 cycles. Its slots return behind at most 64
  others at the walker. In the unit bench's expire case the entry of the channel in work was freed 8 cycles
  after the timestamp of its second step was presented.

An entry that waits in the group register must not be reached by anything else before it is freed. With an empty
queue its channel has no oldest grant, so no segment, search or scan can reach it. A grant becomes visible to the
decision and the scan in the cycle after its append. The lane therefore does not flag an entry whose channel is
offered an append in the cycle of the test, and an append offered later withdraws the waiting expired entries of
its channel, for which each lane keeps its entry's channel. A timestamp that turns invalid withdraws them too. An
entry that was freed up to the cycle of the append is gone when the grant is searched, and the grant finds no
burst. Either way the entry is freed or taken by the grant, never both.

Burst buffer
------------

The buffer has 64 slots of 16 lines. Line l of a slot is in macro l mod 4 at address {slot, l[3:2]}. Every
buffered segment starts a new slot, because a segment's last beat can be partly filled and the buffer keeps only
one length (last line and EMPTY) for each slot. A burst of many short segments therefore uses one slot per
segment. Slot links, lengths and the free map are flops.

* The free map offers one slot at a time from a registered pick of its lowest free slot, so a slot can be taken
  in every cycle.
* Release returns a slot when it has issued the read of the slot's last line.
* A freed entry (late, or dropped because the buffer filled) hands its chain to a walker, which returns one slot a
  cycle by following the links.
* A write has the macro first. A read that meets it on the same macro waits one cycle.

Release
-------

The release queue has 64 entries of three kinds: a buffered burst (first and last slot, truncated flag), a
missing status beat, and a truncated status beat. Entries are queued in retirement order, at most one a cycle.
The correlator's own pushes come first, then the missing scan's. rq_ready is a flop and goes low when the queue is
full, which stalls the pushing side.

Every buffered burst holds at least one of the 64 buffer slots until release has issued the read of its last
line, so the queue always has room for every buffered burst. Status entries share the queue, and only they can
fill it beyond that. While rq_ready is low the following waits.

* A burst that closes on the oldest grant keeps its last beat in the input registers, and the segment stream
  stalls behind it.
* A complete burst found by the search stays in the table, and the search repeats until the queue has room.
  Segments of that channel wait meanwhile.
* The missing scan repeats its search of the same channel until the queue has room.
* The deadline of the channel in work is not taken. The correlator goes on deciding segment starts and channel
  changes, so a segment start of that channel can still take the grant whose limit has passed, and a grant left
  behind by a channel change is retired later by the scan.

Release keeps a count of queued items for each channel, raised when the item is pushed and lowered when its EOB
beat is taken by reassembly. A 7-bit count covers the 64 entries, the entry being read, the beat in flight, the
FIFO and the output register. A flag per channel is registered with the count, and query_busy is the flag of
query_channel. A push or a departure therefore shows in query_busy in the next cycle, as the queue itself does.

Buffered bursts are read one line a cycle into a three-entry FIFO together with their descriptors. Status beats
pass through the same FIFO, so they keep their place in the order. A beat is only issued while the FIFO and the
beat in flight leave room, without credit for a beat that leaves in the same cycle, to keep rsm_ready out of the
macro read path. The rsm_* registers take a cut-through beat whenever one is waiting and otherwise the next FIFO
beat, so cut-through pre-empts a queued burst at any beat. rsm_valid, rsm_data and rsm_desc are held while
rsm_ready is low.

Missing grants
--------------

The limit of a grant is its window end plus MISS_ALLOW, and it has passed when (ts_now[25:4] - limit) mod 2^22
lies between 1 and 2^21 - 1. We register ts_now[25:4] - MISS_ALLOW each cycle and compare it with each window end.
Nothing retires as missing while ts_valid or CTRL[0] is low, on the channel in work as on any other. The expiry
timer steps against the same registered limit (see Expiry).

* The correlator checks the oldest grant of the channel in work in every cycle in which it has no segment start
  waiting. A segment start that is presented in the cycle of the deadline is decided first.
* The missing scan visits the channels in turn, skips the channel in work and reads the oldest grant of each
  other channel. It then searches the table with that grant's key. A complete burst is queued and the grant
  retires. Otherwise a grant whose limit has passed retires as missing. The channel in work never moves to a
  channel that the scan is working on.

A grant that retires as missing queues one entry.

.. list-table::
   :header-rows: 1

   * - What arrived of its burst
     - Queued
   * - nothing, or everything dropped by a full buffer
     - a missing status beat
   * - a part that was cut through
     - a truncated status beat, which closes the burst
   * - a part that was buffered
     - the partial burst with TRUNCATED on its last beat

MISSING counts every grant that retires this way. The scan also releases a complete early burst whose grant has
become the oldest of a channel that is not in work, after an append to that channel's empty queue or after the
scan retired the grant before it, at its next visit of that channel. Each grant that the scan retires, either
way, requests a late pass of its channel (see Pending request).

Grant banks
-----------

Each bank is single port. The look-ahead read of the channel in work comes first, then a MAP append, then the scan.
In one cycle of every eight the scan comes first on the bank that it reads. Every channel is then visited at least
once in CHANNELS x 8 cycles, plus 132 for each grant that the scan retires in the round (see Pending request). The
unit bench saw at most 177 cycles from a window's end to the missing beat on the other channels of a busy bank.

MAP builder
-----------

A header word sets the channel and window end for the grant words after it. A grant word is expanded at one grant
a cycle. One more word is taken while a word expands, and map_ready then goes low until it can move on. map_ready
is also low during a core reset and while the bank of the append is taken by a read.

* A header word whose channel is not below CHANNELS counts once in DROP_GRANT and clears the header, so the grants
  after it are dropped too.
* A grant word with no valid header is expanded like any other, and each of its grants counts in DROP_GRANT.
* A grant for a full queue (32 grants) counts in DROP_GRANT.

Decisions
---------

Where the rules leave a choice, we took the following.

* A table search is due whenever a grant becomes the oldest of the channel in work, by a retirement, by a
  reload at a channel change, or by an append to an empty queue. It runs only when the channel has an entry or
  one was opened in the cycle before. The segments of the channel wait for it, and so do a channel change and a
  deadline.
* A complete burst found by the search retires its grant and the search runs again, so a chain of early bursts
  is queued one per two cycles.
* Late entries are freed by the pass of the search, not when a segment finds them, so STATUS reaches its idle
  figures without further traffic.
* The scan searches only in cycles without d_wants. It waits at most a segment start or one pass, and also while
  its last pass request is pending.
* A late entry of a channel that is not in work is freed by the pass of the first later grant that the scan
  retires, or when the channel comes into work, or by expiry once the channel's queue is empty.
* Entries age by one shared timer instead of keeping their own arrival times, which took 22 flops an entry. Two
  age bits an entry and one step register cost far less area, and expiry becomes coarser by one timer period.
* Expiry is tested in the eight lanes of the late pass, which cover the whole table within 64 cycles and the
  channel in work like any other. The missing scan skips the channel in work, and a pass of its own for each
  empty channel would hold the searches of the channel in work.
* An append to an empty queue keeps the entries of its channel that the expiry has not freed yet, and they wait
  for its grant like any early burst. Freeing them later could free an entry that a search has just found.
* An entry that lies after all grants of its channel expires once they have retired, because no later search
  would free it.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Strobe
     - One pulse for
   * - evt_segment
     - every segment decided, dropped ones included
   * - evt_cut, evt_buffered
     - a segment routed to cut-through, or to the buffer with a slot for its first beat, at that beat
   * - evt_drop_segment
     - a segment dropped by the matching rules
   * - evt_buffer_full
     - a segment that found no slot, at its first beat or later (one that ran out after its first beat is also
       counted as buffered)
   * - evt_late
     - an entry freed as late or expired
   * - evt_missing
     - a grant retired as missing
   * - evt_burst
     - an EOB beat without MISSING taken by reassembly
   * - evt_truncated
     - an EOB beat with TRUNCATED taken by reassembly, truncated status beats included

Reset
-----

A core reset clears the grant queues, the look-ahead, the header, the table, the free map, the release queue and
every pipeline register that holds a valid flag. map_ready and rsm_valid are low while it lasts, and seg_ready,
cut_ready and rq_ready are low in the reset cycles. The slot links and lengths, the table's key fields and the
data registers have no reset, because nothing reads them before they are written.

Unit bench
----------

tests/unit/urx_correlate_tb.sv connects the five units and drives the segment stream, the MAP link and the
timestamp directly. It checks, for every channel, the sequence of bursts and status beats against the expected
list (SID, start minislot, beats in order, TRUNCATED, MISSING), that rsm_* is held while rsm_ready is low, and
that every slot and entry is free at the end. Some cases run twice, the second time with rsm_ready low in a
quarter of the cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - basic
     - four bursts of one channel cut through in order
   * - r2
     - plan review R2: grants 100, 200, 300, 400, the first unused, bursts 300 and 200 in that order, and a burst
       at 250 without a grant that is freed as late
   * - r3
     - plan review R3: one unused grant followed by a steady stream on the channel
   * - split_early
     - the rest of a partly buffered burst does not overtake its buffered part
   * - lost_frame
     - a lost frame inside a split burst marks it truncated, and so does a lost first segment
   * - preempt
     - a cut-through burst of one channel finishes while a 120-beat queued burst of another is released
   * - append_empty
     - a complete early burst is released when its grant is appended to an empty queue, on the channel in work
       and on another one
   * - r5
     - plan review R5: a burst presented from six cycles before to three cycles after its grant's deadline gets
       exactly one outcome, and the next grant is not skipped
   * - r9
     - plan review R9: one late grant, then 2,048-byte bursts buffered and released with no drop
   * - full
     - 70 early bursts behind an unused grant: 64 buffered and 6 dropped as buffer full. The timer steps twice and
       the queue drains before the grants of the last 33 buffered bursts come, so those entries expire and every
       later grant goes missing.
   * - drops
     - a segment on a channel with no grant, one before the oldest grant, a continuation with no entry
   * - r13
     - plan review R13: sustained one-beat bursts on channel 24 while grants expire on channels 25 to 31
   * - rate
     - 384 one-beat bursts on one channel with the grants streamed over the MAP link
   * - reset
     - a core reset in mid-burst, then a clean burst
   * - map
     - grant word before a header, header with a bad channel, full queue
   * - r4
     - plan review R4: a 313-beat burst split over two segments with another burst of the channel between them,
       buffered on one channel and cut through on another
   * - partial
     - missing grants with a partly cut-through and a partly buffered burst, on the channel in work and through
       the scan
   * - expire
     - entries of an empty queue expire at the second timer step on the channel in work and on another one, a
       continuation meanwhile is dropped, an entry of a channel with a grant waits, the timer does not step while
       CTRL[0] or ts_valid is low, and the time spent so does not count
   * - expire_append
     - an append to the empty queue at 16 offsets around the second step, on the channel in work and off it,
       gives either the released burst or LATE and a missing grant
   * - expire_group
     - eight entries expire from one group while the grant of the last is appended at 32 offsets, so the
       withdrawal of waiting entries is exercised
