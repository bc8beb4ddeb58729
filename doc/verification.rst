Belel-URX verification
======================

The block is verified by one self-checking testbench, ``belel_urx_tb`` in tb/belel_urx_tb.sv, written from the
interface specification alone. It drives every port of one ``belel_urx`` instance (``dut``, parameters at their
defaults) and looks at nothing inside it. The reference model of the whole block is the package ``urx_ref_pkg``
in tb/urx_ref_pkg.sv. The bench runs in Verilator through ``make bench``, the same way the sign-off runs it, and
in the four-state simulator through ``make bench-sim`` (see tools/).

Two levels are built from this tree, belel_urx with 48 channels and belel_urx_c64_cg with 64 channels and clock
gates (URX_CLOCK_GATING). Both take the RTL of rtl/ and the bench of tb/ with the defines of their design
description, and ``make bench`` and ``make LEVEL=belel_urx_c64_cg bench`` run the same 17 runs on them. A sign-off bench
holds twelve runs at most, so the design descriptions list the ten runs of the released bench, and each level's
sign-off configuration adds the six repair runs (sbit to ts_hold below) and count_reset as a second bench of the
same top. The sign-off's bench check runs the ten, and its coverage and mutant checks take the second bench like
the first. The
channel count comes from the define URX_CHANNELS, 48 unless a level defines it, and the design and the model read
the same define. Every run serves both counts. Channels that a case names lie below 48, cases that need the top
channel or bank derive it from CHANNELS, and a channel that must be out of range is out of range at both counts.

Releases 1.1 (belel_urx_c64), 1.2 (belel_urx_c64_eco) and 1.3 (belel_urx_c64_cg as released) are frozen and build
at commit a19f037. The bench and model that judged them are those at that commit. Their results are kept in
sections Results, Functional ECO and Clock gating under the release's name.

Bench structure
---------------

Each clock runs from its own process with a random start phase. The core period comes from ``+period_ns`` and
the other periods are set by the run. Every clock reaches the design's registers through a cell (the OCCs and the
test muxes), so the registers see an edge a few delta cycles after the port does. The bench therefore never acts
on a clock edge. Each clock has a strobe a tenth of a period after its rising edge, and every input of ``dut`` is
driven and every output sampled at that strobe. A level seen at a strobe is the level at the next edge, so a
handshake is decided there: a beat that is valid at a strobe where the bench raises rsm_ready is taken at the next
edge, and so is a MAP word driven while map_ready is high. Reset edges and other timed changes fall between 15%
and 85% of a cycle. The bench works the same way on the RTL and on a netlist with a clock tree.

Port drivers and monitors are separate processes:

- The MAC driver sends queued frames beat by beat on mac_clk. Frames can run back to back, with idle cycles
  after them, or with idle cycles inside them. Unused bytes of the last beat and idle beats carry random data.
  Random inputs from a random start are held only while mac_rst_n is low and return to idle before it rises,
  because the MAC bus never carries a frame without an end.
- The MAP driver holds each word until map_ready. It keeps at most 32 grants outstanding on a channel, counting
  a grant as retired only once its burst or missing beat has been seen at reassembly, so the bench itself never
  overflows a grant queue unless a run asks for it.
- The AHB-Lite master runs one transfer at a time from a single process, which takes transfers from a queue and
  makes their checks. Address and control are driven in the address phase only. In the data phase the master
  returns HTRANS to IDLE and drives a random aligned HADDR and HWRITE 0, as AHB-Lite allows. After hresetn rises
  the first transfer is driven so that the fourth hclk edge takes it, which is the first cycle after the reset
  ends.
- The timestamp driver counts ts_value up by one a ts_clk cycle. A run can step it or hold its value, and the
  model follows both.
- The reassembly monitor drives rsm_ready, with random stalls in some runs, and takes every beat. Runs that
  measure time keep the descriptor and cycle of every taken beat.

Each run has its own process, and register accesses are posted to the master's queue, so no sequence is
compiled twice into one large process. This keeps the build short (see Results).

Frames are built byte by byte from their fields (Ethernet, optional 802.1Q tag, IPv4 or IPv6, L2TPv3 session
and sublayer, segments, padding). The sublayer's first byte carries S as 0x40 and V as 0x80, and its other six
bits are 0x15 unless a run clears them. Segment data is a pattern seeded per segment, so a misplaced or reordered
beat shows up as a data mismatch.

Reference model
---------------

The model is a transaction model of the specification. It parses each frame of 60 bytes or more from its bytes,
checks the session context and the sequence number, walks the segments and matches them against per-channel grant
queues and a 64-entry early-burst table. It takes S from bit 6 (0x40) of the sublayer's first byte and ignores V.
Its output is, per channel, the list of expected items in grant order: a burst (its beats with full descriptors)
or a missing status beat. It also keeps the twenty counters and the session contexts.

The model is fed in the logical order of the stimulus (MAP words and frames as they are queued). Runs leave
enough time for a grant to be appended before a frame that needs it, and give every grant either a window far
ahead or one already past, so that the outcome does not depend on latency. Per-channel output is then the same
whether a burst cuts through or is buffered, which is the point of the ordering rules. The split between
CUT_THROUGH and BUFFERED depends on timing, so only their sum and a lower bound on BUFFERED are checked.

The burst buffer's 64 slots are counted as the interface states them: every buffered segment starts a new slot,
and a burst holds its slots while it is an early entry, the buffered part of its oldest grant's burst, or queued,
until release has read them. How many of them are held when the design takes a segment depends on timing that the
model does not follow: whether an oldest grant's burst found its channel with something queued, whether the
missing scan had already retired a grant that the model retires at once, and how far release has read the queue.
The model therefore bounds the count:

- The least holds the early entries and the part of each oldest grant's burst that is known to be buffered. A
  part is known to be buffered when it came from an early entry, or when a later segment's cut-through beat has
  been seen while the part has shown none, because cut-through beats leave in the order of their segments.
- The most adds every burst that may still be in the buffer, each slot until its last beat has been seen at
  reassembly.

A segment that fits beside the most is taken. One that does not fit even beside the least is dropped and counted
in BUFFER_FULL, and the model follows the drop (an early burst loses its entry, an oldest grant's burst is lost and
the grant later retires as missing). In between, the model takes the segment and lets its burst leave whole or
be lost, and the counters follow what reassembly saw: a missing beat counts in MISSING and BUFFER_FULL instead of
BURSTS, and an early entry that may have been dropped and was then freed as late counts in either BUFFER_FULL or
LATE, with their sum checked. A lost burst leaves its grant waiting for its window, which in the workload lies
beyond the run, so the workload then leaves that channel's items and any MAP words held behind it to the flush.

When a grant retires in any way (by a segment, by a complete burst found for it, or as missing), the model frees
the entries of its channel that start before it and counts them in LATE. Entries before a new oldest grant are
freed at once only when the channel is known to be in work, which is when the grant retired on a segment. After a
missing retirement or an append to an empty queue the model holds them apart as overtaken, and settles them in LATE
at the channel's next retirement or when a segment takes the channel into work. While any entry is held apart, the
STATUS and counter checks accept a value between the sure and the possible counts, as the slot bounds do.

The model counts a step of ts_value other than +1 at the port, a repeated value included, in TS_JUMPS and then
waits for four clean steps. A further odd step inside that wait restarts it without a count, and no grant retires
as missing while the wait lasts, as the interface states. The first value after ts_rst_n is not a step.

The model keeps the expiry timer on the timestamp ticks at the port, and opens an early entry with age 0 when
its frame is queued. The design steps a few core cycles after the port and opens the entry when the first
segment reaches the correlator, so an entry that opens close to a step can be one step younger in the design.
The model frees an entry of age two as late once its channel has no grant, with the scan enabled and the
timestamp valid. After a reset of the timestamp or of the core the timer follows the timestamp for seven ticks,
three for the reset synchroniser and four for the clean steps. Runs keep such entries clear of a step, except
in case 8 of the ordering run, which queues its frames six units before a step and makes its checks at least
one unit away from the next one. MISS_ALLOW and CTRL[0] move the timer, so case 4 and case 8 write them two
counts into a timestamp unit and fail if the write ends in the next unit.

Two relaxed kinds of grant are used where timing really decides:

- either: the burst whole or a missing beat, for bursts sent at their grant's deadline (R5).
- loose: the burst whole, cut short with TRUNCATED on its last beat, or missing, for frames that a reset can
  cut (R6 and the resets run).

Checker
-------

Every beat taken at reassembly is compared with the head item of its channel: descriptor exactly (SOB, EOB,
MISSING, TRUNCATED, EMPTY, channel, reserved bits, SID) and data in the bytes that EMPTY marks as used. A status
beat must carry rsm_data 0. Order across channels is free. The monitor also checks that rsm_valid and the beat
stay unchanged while rsm_ready is low, that map_ready and rsm_valid are low from the eighth core cycle of a core
reset, that no control output is unknown after reset. scan_out is not checked in functional mode, where it follows the last flop of each chain.

At the end of each run the bench waits until every expected item has been seen, moves the timestamp far ahead
so that every grant left retires as missing, and drains again. It then reads all counters over AHB and compares
them with the model, and reads STATUS (timestamp valid, MAC side running, free slots and early entries as the
model has them, release queue empty). Runs that use sessions read their contexts back and compare them too.

The last line of a run is BENCH PASS, or BENCH FAIL with the number of errors. Each failure is printed on its
own BENCH FAIL line with the cycle, the stimulus and the expected and seen values. A watchdog ends every run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Clocks
     - What it checks
     - Review case
   * - test=workload
     - all at their real periods
     - Eight sessions on seven channels in five banks (six at 64 channels), the last channel among them, IPv4
       and IPv6, tagged and untagged, sequenced and not. One to three bursts a frame, 16 to 3,000 bytes, some
       split over two frames of a session, some sent ahead of an earlier grant, one grant in twelve never
       served. V set on one frame in eight, chosen by frame number. Gaps between and inside frames, counter and
       STATUS reads beside the traffic, rsm_ready high. Gives the activity for power.
     - S1
   * - test=throughput
     - mac_clk at the core period
     - 100 minimum frames of one session between two marked frames, then nine 9,216-byte frames with two 4,579-byte
       segments each. Prints ``FIGURE cycles_per_packet`` (the figure bench_cycles_per_packet) (gap between the marked frames at reassembly, less the
       first marked frame's five beats, over 100) and ``FIGURE bits_per_cycle`` (bits of eight long frames over the
       cycles between the first and the ninth). No frame may be lost.
     - R1, S3
   * - test=r1
     - real periods
     - Ten 9,216-byte frames of one session with 382 16-byte bursts each, grants streamed 16 a word. The first
       five at line rate, the last five after reassembly has been held off for 100 MAC cycles so that the FIFO
       is nearly full. All 3,820 bursts out whole and in grant order, no drop counted.
     - R1
   * - test=review
     - ts_clk 16 ns
     - R2 (channel 5, grants at 100, 200, 300 and 400, the first unused, bursts 300 and 200 from two sessions,
       STATUS shows two entries and 62 free slots, then 100 missing and 200, 300, 400 released). R3 (an unused
       grant followed by 30 bursts in a steady stream across its expiry). R4 (a 5,000-byte burst as 3,000 bytes
       ending frame N and 2,000 bytes opening frame N+1, another session's frame on the channel between them).
       R9 (two channels, each with a late grant and 2,048-byte bursts, release reading the buffer while the other
       channel writes to it, at line rate with no drop). 20% stalls except in R9.
     - R2, R3, R4, R9
   * - test=ordering
     - ts_clk 16 ns
     - Case 1 (G2 split, its first segment before G1's burst, its last after). Case 2 (a three-segment burst with
       frame 11 lost, then one with its first frame lost, both delivered with TRUNCATED). Case 3 (an 8,000-byte
       queued burst released while another channel's 4,000-byte burst cuts through). Case 4 (a complete early burst
       released when its grant is appended to an empty queue, with MISS_ALLOW at 64 units so that the entry, which
       stays at least 65 units, cannot expire before the append). 25% stalls in cases 1 to 4 and 6 to 8. Case 5
       (channels 14 and 15 each hold 32 grants and 31 complete 256-byte early bursts, 62 table entries in all.
       Channel 30 then streams frames of two 400-byte bursts back to back with rsm_ready high, and the head bursts
       of 14 and 15 arrive after its fourth frame, so both chains retire. No frame may be lost, MAC_RESET_DROPS
       stays 0, and every burst of the three channels is delivered whole). Case 6 (43 early bursts without a grant
       on channel 20 fill the table up to entry 42, two bursts of channel 21 split over two frames each open entries
       in adjacent slots, one of them entry 43, and are appended to. Both are released whole, and the second grant
       of channel 20 then frees all 43 entries as late, at least five in every lane. STATUS must show an empty table
       and 64 free slots). Case 7 (channel 42 cuts through the first segment of a burst and channel 18 a
       continuation whose first frame was lost. Channels 5, 40 and 16 are then taken into work before both bursts
       end in later frames of their sessions. Each must leave as one burst, that of channel 18 with TRUNCATED, and
       the bursts of channels 40 and 16 must start with SOB. Then the grants of channels 42 and 22 expire after a
       first segment has cut through, while channel 5 is in work, and each must be closed by a truncated status
       beat). Case 8 (stragglers, with MISS_ALLOW at 12 units, so that the timer steps every 13 units. Channel 25
       has three grants and 62 early bursts of one slot each lying after all of them, and channel 26 two grants, an
       early burst of its second grant and a straggler after it. Together they take all 64 entries and slots, so
       that every entry index ages. The frames are queued six units before a step, and the grants of channel 25
       retire as missing four units after that step. In the last unit before the second step, 18 units after the
       frames were queued and so past MISS_ALLOW + 1, STATUS must still show 64 entries and no free slot, with LATE
       unchanged. From the second step, 19 units after the frames and so within 2 x (MISS_ALLOW + 1), the 62 entries
       of channel 25 must be freed with their slots within the crossing (16 cycles and three ts_clk periods) plus
       CHANNELS x 8 + 128 cycles, LATE must rise by exactly 62 and nothing may be released on channel 25. The two
       entries of channel 26 have reached age two while its first grant is queued, and stay. With CTRL[0] low, the
       first grant's burst releases both grants and the straggler must stay. It must be freed within CHANNELS x 8 +
       128 cycles of CTRL[0] rising. Channels 33 to 35 then fill all 64 entries and slots with early bursts sent out
       of order, with no BUFFER_FULL, and release them in grant order once their head bursts arrive).
     - S1, S2, S3, S5
   * - test=expiry
     - ts_clk 8 ns
     - R5: 81 bursts, each sent from 40 core cycles before to 40 after the edge that makes its grant expire.
       Each is delivered whole or its grant is missing, never both, the grant after it is always served, and
       the sweep crosses the deadline. The run prints the first missing and the last delivered trial.
       R13: 16-byte bursts back to back on channel 16 while grants of channels 17 to 23 in the same bank expire.
       Each missing beat must appear within CHANNELS x 8 core cycles (384 at 48 channels, 512 at 64), plus three
       ts_clk periods and 16 core cycles for the crossing, of the expiry edge. Scan on the work bank: the first
       channel of the second bank from the top (channel 32 in bank 4 at 48 channels, 48 in bank 6 at 64) stays in
       work with an empty queue, and grants of the other seven channels of that bank and of the top bank expire
       together. The correlator does not read the work bank, so the scan must retire its grants as fast as those
       of the top bank. The widest step between the missing beats of neighbouring channels retired in one sweep
       may exceed that of the top bank by one cycle at most.
     - R5, R13
   * - test=errors
     - ts_clk 16 ns
     - A grant word before any header, headers for channels CHANNELS and 127 and a grant word after them,
       which still finds no header, and ignored word classes. AHB sizes other than 32 bits and misaligned
       addresses (ERROR, nothing written), unused addresses, writes to read-only registers,
       reads of CTX_CMD and COUNT_CLEAR (0), and back-to-back transfers whose address phase falls in the last
       cycle of the previous data phase. Unknown session, ID mismatch, contexts naming channels CHANNELS and
       70. Wrong EtherType, IP version, IHL, protocol, next header, a second tag, a tagged IPv6 frame ending in
       its header, and a 60-byte IPv4 frame, which is a frame of its session. Sequence numbers in order, with
       gaps of 2 and 32,767, duplicates, late frames, S clear and wrap through 0. A mac_rx_error frame, a
       segment past the frame end, a bad segment (LEN 5), a
       LEN 0 header before a further segment, seven trailing bytes, and eight trailing bytes that read as a
       header for the channel's oldest grant. Bad segments (LEN 15) near the frame end at all 16 byte phases,
       cut by the end of the frame or followed by one to eight bytes. Segments before the oldest grant, with the
       oldest minislot but another SID, continuations without an entry, and on a channel with no grant.
       COUNT_CLEAR. Full MAC FIFO: rsm_ready is held low while a 250-byte frame, a 6,000-byte frame and three
       374-byte frames arrive back to back at line rate. The first comes out whole. The second must be cut, so
       its burst matches the frame up to a 16-byte boundary of the frame and ends with TRUNCATED on one zero
       byte, after at least 112 frame beats (128 less the first frame's 16). The other three are dropped whole
       and their grants retire as missing. MAC_RESET_DROPS must then read exactly 4 and MAC_ERRORS exactly 1,
       and two frames sent 150 MAC cycles after rsm_ready rises come out whole. Context writes and reads of
       other sessions beside a stream of 64-byte frames, and the context of the streamed session after it. A full
       grant queue (33 grants). A full buffer (66 early bursts over three channels, STATUS shows 64 entries and no
       free slot). An early entry freed as late. MISS_ALLOW holding off an expired window, the missing scan turned
       off and on, two timestamp steps, and a ts reset. Its expired test grant is taken from the fourth core edge
       after ts_rst_n falls, where the first STATUS read must already show the timestamp invalid.
     - R2, S2
   * - test=resets
     - ts_clk 16 ns, 48 ns in the long ts reset
     - All four resets together at their minimum lengths from random inputs at the start. R6: mac_rst_n for 32
       MAC cycles in each of the twelve beats of a frame, then a frame that starts in the first cycle after the
       reset ends (the fourth mac_clk edge after mac_rst_n rises), which must be dropped whole and counted, so
       MAC_RESET_DROPS must be exactly 12. Frames 150 cycles later are delivered exactly. R7: hresetn alone when
       idle after one to four transfers, the first read in the first cycle after the reset ends, no spurious
       access (a repeated context read or counter clear would show); hresetn in each of ten cycles of a pending
       context write (old or new value, neighbour untouched); core_rst_n alone when idle after odd and even
       counts (context 17 survives) and in each of eight cycles of a pending write. A 300-cycle core reset with
       an AHB read (ERROR) and a MAP header held across it, then taken. A core reset in mid traffic, a ts reset
       at its minimum length in traffic, and a long one. In the long one an expired grant of the channel in work
       is taken from the fourth core edge after ts_rst_n falls and must not retire while the timestamp is
       invalid. STATUS[0] must read 0 from that edge on, still 0 in a read that starts four core cycles after
       the third +1 step and ends before the fourth, and 1 in a read that starts four core cycles after the
       fourth step and ends before the fifth. The steps count from the register's first value, at the fourth
       ts_clk edge after ts_rst_n rises. Every reset together at its minimum length from random MAC inputs.
     - R6, R7
   * - test=strays
     - ts_clk 16 ns
     - One session on each channel, and a stray between the first two grants of every channel, a third of them
       partial. At 48 channels, channels 1 to 16 get a second stray, so that the strays fill the table at both
       counts (64 entries, no free slot). By channel mod 4 the stray lies 40 minislots after the first grant, one
       before the second, across the wrap of the minislot count, or one after the first with the second 0x7FFFF0
       away. The grants retire as missing by the scan in four waves of one unit each, 64 units apart, while
       channel 0 and then channel 1 hold the work. Wave 0 must keep every stray, wave 1 must free the 63 strays of
       the other channels within the bound with LATE exactly 63 higher, wave 2 must keep the stray of channel 0,
       and wave 3 frees it at MISS_ALLOW 0. The missing beats of each wave are held to the visit bound. Then an
       early burst on every channel, and a second one on channels 1 to 16 at 48 channels, fills the table again
       with no BUFFER_FULL, and every channel's oldest grant releases its bursts in grant order. Last, channel 37
       runs at MISS_ALLOW 2^21 - 1 with a stray, an entry at its second grant's minislot under another SID and
       part of that grant's own burst. The first retirement keeps all three, the second frees the stray (LATE one
       higher) and closes the partial burst with TRUNCATED, and the entry at the minislot expires once MISS_ALLOW
       is back at 0.
     - E3, F5
   * - test=contention
     - ts_clk 16 ns
     - Channel 3 is in work with a two-slot entry of its own behind all its grants and retires 381 grants in a
       row, three 9,216-byte frames of 127 64-byte bursts at line rate, so every retirement restarts its pass.
       Meanwhile the grants of channel 9, and in later trials of channels 10 to 13, 4 to 7 (the bank of channel 3)
       and CHANNELS - 2, CHANNELS - 1, 0 and 1 (across the scan's wrap), expire in one unit, each channel with a
       stray between its earlier grant and the expiring one. The storm starts 24 to 40 timestamp counts before
       the limit, at random. Each trial checks that the strays are kept through the earlier grants, freed within
       the bound with LATE raised by the group's size, that the missing beats come within the visit bound, that
       the storm outlasts the stray bound, and that the table is empty once channel 3's entry goes with its last
       storm grant.
     - F1, F2
   * - test=sbit
     - ts_clk 16 ns
     - Four sessions, one for each header kind (IPv4 or IPv6, tagged or not), with seen 1 and expected e in their
       contexts. Frames whose first sublayer byte is exactly 0x40 carry e, e + 1, e + 1 and e + 3 on each, so
       DROP_DUPLICATE and GAPS must both rise by 4 and every context must read expected e + 4, seen 1 and gap
       count 1. A burst split across a lost frame must leave with TRUNCATED. Frames with V and S both set are
       checked as frames with S. Frames with V alone (0x80) on four other sessions carry numbers out of
       order, and all of them must be taken with no context change and the last one's burst delivered.
     - none
   * - test=ahb_reset
     - ts_clk 16 ns
     - 56 writes to MISS_ALLOW (the first from 852,460 to 1,601,884), CTRL, CTX_LO and CTX_HI in turn, each met
       by hresetn, which is held for 8 hclk cycles. HWDATA changes to other data at the fall. In the first 28
       the fall lies 0.6 to 3.0 ns (15% to 75% of the hclk cycle) after the edge that took the address, and the
       first read, at the fourth hclk edge after hresetn rises, must return OKAY and the old value. In the other
       28 it lies in data-phase cycles 2 to 8, four writes to a cycle at 15%, 35%, 55% and 75% of it. The first
       read must then return OKAY and the old value for a fall in cycle 2, the old or the new value for a later
       one, and never the data of HWDATA after the fall. A write that completed before its fall must read the new
       value, and at least one write cut by hresetn must have completed in the core.
     - none
   * - test=strays48
     - ts_clk 16 ns, no stalls
     - Channels 2, 7, 12, 19, 25, 30, 38 and 44 each open eight strays between their first and second grants,
       which fill the table, and then leave work. The scan retires six grants of each channel as missing in one
       unit, and a seventh grant far ahead keeps every queue from emptying, so that no stray can expire. All 64
       strays must be freed within the stray bound of 48 retirements, with LATE exactly 64 higher. Channel 40
       then sends its second grant's burst before its first. The burst must be buffered and released after the
       first in grant order, with BUFFER_FULL 0.
     - E3
   * - test=ctx_reset
     - ts_clk 16 ns
     - 64 context writes (CTX_CMD = 1) on contexts 20 to 27, each met by a core reset held for 34 cycles. The fall
       lies 4 to 7 core cycles after the address in the first 16 trials and runs on past the end of an
       undisturbed write in the other 48, always away from a core edge. A write that ends with OKAY must have
       written the new context, and one that ends with ERROR must have left the old one.
     - none
   * - test=short_frames
     - ts_clk 16 ns, mac_clk at the core period
     - A burst, a 60-byte frame and a burst on one session, with no drop and no gap. A burst split over two frames
       around a 60-byte frame of its session, with no TRUNCATED. 40 frames of 60 to 63 bytes back to back, with no
       drop, gap or duplicate. Frames of 60 to 63 bytes of every header kind, each followed by an 80-byte frame.
       The 6 of 16 that end inside their header (untagged IPv6 under 62 bytes and every tagged IPv6 one) must be
       dropped in DROP_PROTOCOL, and each leaves a gap at the frame after it.
     - none
   * - test=ts_hold
     - ts_clk 48 ns
     - One repeated value of ts_value (a step of 0). STATUS[0] must read 0 after the repeat and after three clean
       steps, and 1 after the fourth, and TS_JUMPS must rise by one. Then a stop of 12 ts_clk edges, with a grant
       whose window has already passed appended during it. TS_JUMPS rises by one in all, STATUS[0] stays 0 until
       four clean steps after the stop, and the grant must not retire until then and must end as a missing beat.
       Each STATUS read starts eight core cycles after a ts_clk edge and must end before the next edge.
     - none
   * - test=count_reset
     - ts_clk 16 ns
     - One session with seen 1 and expected 7,000 in its context, and frames of four beats with lower numbers,
       which are dropped as duplicates. A frame before the sweep must count once in FRAMES and DROP_DUPLICATE.
       In each of 48 trials a frame is sent and core_rst_n falls d core cycles after the core strobe that follows
       its first beat, for d from 0 to 47, away from a core edge, and is held 34 core cycles. Once the register
       path answers again, every counter must read 0. A frame after the sweep must again count once, and the
       context must be unchanged.
     - none

``BENCH_PLUSARGS`` at the top of tb/bench.mk lists the runs, one plusargs entry each, in the order above. For the
sign-off, the design descriptions of both levels list the first ten and their sign-off configurations the other
seven. The sign-off adds ``+period_ns=1``.

The stray runs time the frees at the ports. STATUS is read back to back, LATE is read before and after, and a read
that ended before a limit passed must show every entry still held. A margin is measured at the end of the first
read that shows an entry gone, so it is short by up to one read. The bounds are those of Belel-URX interface,
section Stray early entries, from the strobe at which the bench drives the first value past the limit, plus the
crossing that the expiry checks allow (16 core cycles and three ts_clk periods, 64 cycles at the 16 ns ts_clk of
these runs).

Under the define URX_BENCH_PROBE, and only there, the bench also counts from the correlator's own signals the
cycles in which its search starts a pass while the scan acts on a grant that it retires (the tie of row F2), the
scan's retirements while the pass is busy, and the longest stay of the scan in its search state. Netlist runs
leave the define unset, and nothing else in the bench looks inside the design.

Results
-------

The table gives the 17 runs of the bench of this tree on the RTL of commit f997a3c in Verilator with the bench's
own command (``make bench``), at the default seed. Every run passes at both levels. The figures are those of
belel_urx, with the figure of belel_urx_c64_cg in brackets where it differs. The times are the median of three
runs of each entry, one after another, with no other job on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds at 48, 64
     - Figures
   * - test=workload
     - 0.26, 0.25
     -
   * - test=throughput
     - 0.15, 0.13
     - bench_cycles_per_packet 4.000, bench_bits_per_cycle 128.00
   * - test=r1
     - 0.26, 0.28
     - 3,820 bursts in grant order, no drop
   * - test=review
     - 0.20, 0.20
     -
   * - test=ordering
     - 0.40, 0.46
     - case 8: stragglers freed within 165 cycles of the second step, bound 576 (704), the straggler of channel 26
       within 24 cycles of CTRL[0] rising, bound 512 (640)
   * - test=expiry
     - 0.42, 0.56
     - R5 first missing 15 cycles before the nominal expiry edge, last delivered 16 before. R13 worst 64 cycles,
       bound 424 (bound 552). Widest scan step 9 cycles on bank 4 and on bank 5 (banks 6 and 7)
   * - test=errors
     - 0.32, 0.45
     - full MAC FIFO: a frame of 375 beats cut after 134, three frames dropped whole
   * - test=resets
     - 0.41, 0.63
     - long ts reset: STATUS reads 10.4 ns after steps 3 and 4
   * - test=strays
     - 0.87, 1.17
     - wave 1 freed from 42 to 450 cycles after the limit, bound 6,783 (38 to 590, bound 9,023). Worst margin
       649 cycles (641)
   * - test=contention
     - 0.40, 0.62
     - worst margin 650 cycles (730)
   * - test=sbit
     - 0.07, 0.10
     -
   * - test=ahb_reset
     - 0.09, 0.12
     - 28 of 28 writes met in the first data cycle left their register unchanged. Of 28 met in data cycles 2 to
       8, 4 left it unchanged, 24 completed in the core with their own data and none had completed before the
       fall
   * - test=strays48
     - 0.17, 0.24
     - 64 strays freed from 147 to 267 cycles after the limit, bound 6,915 (171 to 315, bound 7,043)
   * - test=ctx_reset
     - 0.51, 0.66
     - an undisturbed context write ends 36.4 core cycles after its address. 28 writes end with OKAY and were
       done, 36 with ERROR and were not
   * - test=short_frames
     - 0.06, 0.08
     -
   * - test=ts_hold
     - 0.05, 0.05
     -
   * - test=count_reset
     - 0.37, 0.43
     - 48 core resets, 0 to 47 core cycles after a duplicate frame's first beat

The 17 runs take about 5.0 seconds together at 48 channels and 6.4 seconds at 64. A build of belel_urx took 79
seconds at four jobs on the same machine, beside other jobs.

We also ran the following, and every run passed:

- Seeds 1 to 20 (``+seed=N``) of sbit, ahb_reset, strays48, ctx_reset, short_frames, ts_hold and count_reset, and
  seeds 1 to 5 of the other ten runs, at both levels, 380 runs.
- Every run from all ones and from random initial values on seeds 1 and 2 at both levels, 102 runs. The build adds
  ``--x-initial unique --x-assign unique``, and the runs take ``+verilator+rand+reset+1``, or
  ``+verilator+rand+reset+2`` with ``+verilator+seed+N``.
- Every run in the four-state simulator at both levels (``make bench-sim``). Its random choices differ from
  Verilator's, so its figures differ a little (ctx_reset ends 27 writes with OKAY and 37 with ERROR).

The runs sbit, ahb_reset, strays48, ctx_reset, short_frames and ts_hold each fail on the RTL without the repair
that they cover, on the default seed and on each of seeds 1 to 10:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL without the repair
     - Result there
     - Result on the present RTL
   * - test=sbit
     - 753b67f
     - fails at 48 and 64: DROP_DUPLICATE and GAPS read 0 where 4 are wanted, the contexts are unchanged and no
       burst carries TRUNCATED
     - passes at both levels
   * - test=ahb_reset
     - 753b67f
     - 0 of 28 writes met in the first data cycle and 0 of 4 met in the second leave their register unchanged
     - 28 of 28 and 4 of 4
   * - test=strays48
     - daf73ab, 48 channels
     - the 64 entries stay and LATE does not rise. Channel 40's second burst finds the table full (BUFFER_FULL 1)
       and its grant is answered with a missing beat
     - freed within the bound (see the table above)
   * - test=ctx_reset
     - 753b67f
     - trials 1 to 17 end with ERROR although the context was written
     - 28 writes end with OKAY and were done, 36 with ERROR and were not
   * - test=short_frames
     - 753b67f
     - DROP_PROTOCOL reads 1 where 0 is wanted
     - passes
   * - test=ts_hold
     - 753b67f
     - STATUS[0] stays 1, TS_JUMPS stays 0 and the grant retires while the timestamp should be invalid
     - passes

Two one-line faults of the RTL stand in tests/cases as patches, each with the run that must show it at the
ports of ``dut``:

- bench_session_drop_duplicate_without_reset.patch leaves urx_session's duplicate strobe out of its reset, so a
  strobe that stands when core_rst_n falls is counted in DROP_DUPLICATE after the reset. count_reset fails on it.
- bench_ahb_wdata_in_every_data_cycle.patch lets urx_ahb take HWDATA at every edge of a write's data phase, not
  at the first alone, so data that HWDATA carries after hresetn falls is written. ahb_reset fails on it.

``make bench-faults`` (tb/bench_faults.sh) builds the bench on a copy of rtl/ with each patch applied, runs the
named run and passes only if the run fails with the line that names the fault (``counter DROP_DUPLICATE reads 1,
model 0``, or a write that reads back the data of HWDATA after the fall). Every landing runs it at belel_urx_c64_cg.
``make bench-faults-bad`` gives it the present RTL, on which both runs pass, and requires both cases to fail with
FAULT NOT SHOWN. The sign-off configurations of both levels list the two patches as faults, which the sign-off's
faults check plants in a copy of the project, where ``make bench`` of the one run must fail and print that line.
The runs of both checks are recorded in runs/bench03.rst.

.. list-table::
   :header-rows: 1

   * - RTL
     - count_reset
     - ahb_reset
   * - duplicate strobe without its reset
     - fails at both levels on the default seed and seeds 1 to 10: trial 8 or 9 (on some seeds both) reads
       DROP_DUPLICATE 1 where the model has 0
     - passes
   * - HWDATA taken at every data-phase edge
     - passes
     - fails at both levels on the default seed and seeds 1 to 10: 9 of the 28 late trials, falls in data cycles
       3, 4 and 5, read back the data of HWDATA after the fall
   * - present
     - passes on the default seed and seeds 1 to 20 at both levels
     - passes on the default seed and seeds 1 to 20 at both levels

The unit benches of tests/unit (Front half of the datapath, section Unit benches) pass on the present RTL:
urx_session_tb, which builds and reads S at bit 6, on seeds 1 to 5, and urx_regs_tb and urx_timestamp_tb (21 jumps
made, 21 counted) unchanged.

Release 1.1 was judged by the eight runs of the bench of commit e091fb5, whose seeds 1 to 100 passed at both
channel counts, 1,600 runs (runs/bench02.rst). The whole sign-off of belel_urx_c64, run c64full01
(runs/signoff05.rst), passed the bench check with all eight runs at 64 channels, and the gatesim check with 16 of
16, the eight runs on the synthesized and on the final netlist, each passing from three random starts and from all
ones. The four-state bench on the final netlist failed in the same run and passed on the same build with the bench
of commit ab05a22 (see Misses).

Five earlier failures are closed:

- Case 5 of the ordering run failed while the release queue had 32 entries. The two chains of complete early
  bursts filled the queue, the correlator stopped taking segments of channel 30, and the MAC FIFO overflowed with
  rsm_ready high. This was a fault of the RTL. It passes with the 64-entry queue.
- The workload run lost frames at the MAC crossing on seeds 1 and 3 while the release queue had eight entries,
  for the same reason.
- The resets run failed on seeds 4, 5 and 6 (a watchdog in R6, and MAC_RESET_DROPS 20 against 12). This was a
  fault of the bench. The random MAC inputs of the start were held until every reset had ended, so the MAC side
  took frames without an end once mac_rst_n had risen. The inputs now return to idle before mac_rst_n rises.
- The expiry run failed on seeds 11, 12 and 25, where a burst sent up to 22 cycles after its expiry edge was
  delivered while an earlier trial had gone missing. This was a fault of the bench, which required the outcome
  to change once along the sweep. The specification leaves that cycle free (see Readings of the
  specification).
- The workload run hung at seed 27 at both channel counts. A 10-slot early burst found 61 of the 64 slots held
  and the design dropped it, as the interface requires, while the model counted 53 and waited for the burst. The
  model had counted only early entries and a burst's slots as a whole. This was a fault of the bench. The model
  now counts a run of slots for every segment and bounds the slots held (see Reference model). Both bounds
  reach 61 there, so the drop is predicted and checked, and the workload's stimulus is unchanged.

Functional ECO
--------------

Release 1.2 (belel_urx_c64_eco) added the late pass of stray early entries to release 1.1 as a functional ECO.
It is frozen and builds at commit a19f037, and the bench and model that judged it are those at that commit: the
eight runs of release 1.1 with strays and contention. The late pass, the model's handling of late entries and
both runs are now part of every level built from this tree (sections Reference model and Runs), and the results
below are those of release 1.2.

We ran the ten runs of release 1.2 on its RTL in Verilator with the bench's own command and ``+period_ns=1``, and
strays and contention on the RTL of release 1.1 as well.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seeds
     - Result
   * - test=strays
     - release 1.2
     - 1 to 100 and the default
     - every seed passes, worst margin 551 cycles
   * - test=contention
     - release 1.2
     - 1 to 100 and the default
     - every seed passes, worst margin 658 cycles
   * - test=contention, probe build
     - release 1.2
     - 1 to 100
     - every seed passes, the tie in 87 of the 400 trials, the scan at most 14 cycles in its search state
   * - test=workload, test=ordering
     - release 1.2
     - 1 to 100
     - every seed passes
   * - the other six runs
     - release 1.2
     - 1 to 20
     - every seed passes
   * - test=strays, test=contention
     - release 1.1
     - the default
     - both fail, and no stray of a channel that stays out of work is freed

The sign-off of release 1.2, run ecofull01, ran the ten runs in the four-state simulator on the final netlist
(runs/signoff06.rst). How the stray runs were brought to pass is recorded in runs/eco01.rst.

Clock gating
------------

belel_urx_c64_cg builds the RTL of rtl/ with URX_CHANNELS=64 and URX_CLOCK_GATING and runs the 16 runs of
section Runs (see Results). The macro gates show in simulation: the SRAM models run on the gated clocks, so an
enable that misses an access breaks the runs (mutant 16 of release 1.3's draw, a session context's gated clock
stuck at 1, fails the workload run).

Release 1.3, this level as released, is frozen at commit a19f037 and was judged by the bench of release 1.2. Its
ten runs passed on the gated RTL in Verilator and in the sign-off's bench check, on the synthesized and the final
netlist from three random starts and from all ones, and in the four-state simulator on the final netlist (run
cgfull01, runs/signoff07.rst).

The own checks cover what the bench cannot:

* The OCC check on the netlist walks each domain's tree through clock gates and counts flops behind register
  gates and every SRAM clock pin (60 pins on the final netlist, 39 behind gates). Its bench holds each counted
  gate's enable inside the cell, open in capture and closed in shift, so that only SE can open a gate while the
  chains shift. It therefore does not show that the enables which the scan loads open the gates in capture.
* The scan shift check lists every gate outside the OCCs and requires each gated clock to follow scan_clk with
  the enables held low, beside the shift of every chain.
* The X-propagation check builds the level's RTL with its defines and watches the enable and the clock of every
  SRAM gate and both OCC gates after reset. The register gates come from synthesis, so the RTL check cannot see
  them; the four-state runs on the netlist do.
* The shift clock check reads the final DEF under the shift constraints and counts the register and SRAM clock
  pins that get no edge.

Each has a bad input on the gated level, and in run cgfull01 of release 1.3 these failed as they must: a core gate
clocked from the MAC controller (chains), a register gate with SE tied low (scan shift), a session context gate
with SE tied low (OCC on the netlist), and the grant store's fetch count without its reset behind the grant banks'
gate enables (X-propagation), which the older X-propagation bench passes.

The mutant draw of release 1.3 has two survivors in the gating logic. One inverts the clock into a session
context's gate, so that the macro is clocked on the falling edge: its inputs come from rising-edge registers
and its output is read at the next rising edge, so no simulation without delays tells it apart. The other holds
ren_in of a FIFO macro at 1, which the read gate makes redundant. Neither can be caught by a better test.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules ("all") and 20 more in the control logic
("control"), and asks for 26 and 14 of them to be caught. Its figures for the present RTL and bench come from
the sign-off and stand in its run records (runs/). Those below belong to the releases.

In the sign-off of release 1.0, run full07, the check read 28 of 30 and 19 of 20, with survivors 12, 27 and 95.
Case 8 of the ordering run was then widened to all 64 entries, and the check read 29 of 30 and 19 of 20 with
survivors 12 and 95, also with the model's slot count of commit e091fb5 and in run c64full01 of release 1.1 at 64
channels. The draw of release 1.2, run ecofull01, read 28 of 30 and 19 of 20 (runs/signoff06.rst).

We read each survivor at its RTL line and either added a case that fails with it or showed that no legal input
makes it change the ports. A case is proved by applying the mutant by hand to a copy of the RTL outside rtl/,
building the bench on it and seeing the run fail. The same bench passes on the real RTL (see Results). Cases
written for survivors of earlier draws stay in the runs (the scan on the work bank in the expiry run, case 6 of
the ordering run).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Case
     - Result with the mutant
   * - 29 (all)
     - urx_correlate mode_saved, held[1] stuck at 0 in the compare with channel 42, so the state of a burst in
       progress on channel 42 is not saved when the channel in work moves away
     - test=ordering, case 7
     - ``BENCH FAIL cycle 10206 channel 42 burst sid 0011 minislot 0 beat 19 of 32``, the continuation seen
       with SOB, and ``BENCH FAIL cycle 13057 channel 42 burst sid 0016 minislot 51 expired after 13 beats``,
       closed by a missing beat instead of a truncated status beat
   * - 27 (all)
     - urx_correlate entry_age, the assignment of age 0 inverted
     - test=ordering, case 8 with all 64 entries
     - ``BENCH FAIL ordering 8: STATUS 000106f5 624 cycles after the second step, want 2 entries and 62 free
       slots``, one entry left and LATE one short, on the sign-off's mutated netlist
   * - 12 (all)
     - urx_burst_buffer write_valid set instead of cleared by reset
     - none
     - no change at the ports, see below
   * - 95 (control)
     - urx_extract slot_eop of slot 3, the shift condition inverted
     - none
     - no change at the ports, see below

The compare of survivor 29 is one of the 48 that decide which channel's saved state a channel change writes.
Before case 7, no run continued a cut-through burst on channel 42 across a channel change, so the mutant
survived. We also built a copy with held[1] forced to 0 in every one of these compares, which stores the state
of each channel with bit 1 set under the channel with bit 1 cleared. It fails the ordering run on channels 40 and
16, whose first beats lose SOB (and channel 16 takes the TRUNCATED of channel 18), and on channels 42, 18 and 22.
It also fails the workload run on channel 47.

Two survivors cannot change the ports under any legal input:

- Survivor 12 makes the buffer write a macro in every reset cycle and in the first cycle after the reset, with
  whatever the write registers hold. A core reset frees every slot, and release reads a slot line only after its
  burst has written it, because the read stops at the slot's last line, which is recorded when that line is
  written. The read that the spurious write could delay (rd_ready) is never requested in those cycles, since
  release has no current entry until it pops one from its queue, which is empty after the reset. The spurious
  data is therefore always overwritten before it is read.
- Survivor 95 changes slot_eop of slot 3 only. The other fields and slots keep the real condition. The real
  condition holds slot 3 for a drop of 0 and leaves it alone otherwise. The mutant holds it for a drop of 0 and
  loads an index beyond the window for a larger drop. After a drop of one or more slots, slot 3 is valid only if
  it is loaded from the input in the same cycle, and that load takes priority over the shift. A slot below it
  that takes slot 3's flag in a shift is valid afterwards only if it is loaded from the input in that cycle, too.
  Every read of slot_eop outside the shift is qualified by slot_valid, so the value that the mutant writes is
  never seen.

Copies of the RTL with survivor 12, and with survivor 95 writing 1 into slot 3's flag, passed all eight runs of
that bench, as the reasoning above expects.

Coverage
--------

The sign-off's coverage check runs every run of the level on the RTL with line and branch coverage, against a
bar of 90% for both, and every landing runs it. No code is excluded. Its figures for the present RTL and bench
come from the sign-off and stand in its run records (runs/). Those below belong to the releases.

In the sign-off of release 1.0, run full07, the eight runs reached 98.7% of the lines (1,264 of 1,281) and 98.5%
of the branches (678 of 688), and run c64full01 of release 1.1 read the same at 64 channels, with the same
unreached arms. Release 1.2's ten runs read 98.69% and 98.56% in run ecofull01 (runs/signoff06.rst). The full
MAC FIFO case, back-to-back AHB transfers, bad segments at every byte phase near a frame's end and context
accesses beside a stream were added to the errors run for arms that the first sign-off runs left
(runs/signoff02.rst). The check runs the default seed, in which the buffer is full only at the first slot of an
early burst (the full buffer case of the errors run). The arms for a drop later in a segment and for an oldest
grant's burst (lines 613, 685 and 984) therefore stay unreached. The arms that no run reached at releases 1.0 and
1.1 are listed below as the check gave them, with the line numbers of that RTL.

.. list-table::
   :header-rows: 1

   * - Line
     - Arm
     - Code
   * - urx_correlate.v:387
     - if
     - ``if (hit) begin``
   * - urx_correlate.v:421
     - case
     - ``default: begin``
   * - urx_correlate.v:510
     - cond_then
     - ``d_sid = start_beat ? in_sid : seg_sid_q;``
   * - urx_correlate.v:606
     - else
     - ``end else if (start_route == ROUTE_BUF) begin``
   * - urx_correlate.v:613
     - if
     - ``if (short_drop & beat_oldest) begin``
   * - urx_correlate.v:685
     - if
     - ``if (slot_short) begin``
   * - urx_correlate.v:803
     - if
     - ``if (~search_by_scan | (s_push_want & ~s_push)) begin``
   * - urx_correlate.v:984
     - elsif
     - ``end else if (kill_short & (short_index == e[5:0])) begin``
   * - urx_extract.v:234
     - else
     - ``if (end_slot != 2'd2) begin``
   * - urx_regs.v:172
     - if
     - ``if (ctx_req_q && !request_sync) begin``

Options
-------

These plusargs are for diagnosis and are not part of any sign-off run:

- ``+stall=N`` sets the reassembly stall rate to N percent in every run.
- ``+trace_ahb`` prints the AHB ports in every cycle of a transfer, ``+trace_model`` prints each grant and
  segment as the model takes it.
- ``+seed=N`` reseeds the bench's random choices.

Note that the MAC bus has no ready, so reassembly stalls at line rate can overflow the MAC crossing FIFO. Only
the full FIFO case of the errors run does this on purpose. The other runs that stall reassembly leave idle time
on the MAC bus, and case 5 of the ordering run and the workload run keep rsm_ready high wherever they send at
line rate.

Readings of the specification
-----------------------------

Where the interface note leaves a choice, the model takes the reading below. A run that depends on one of them
names it in its failure message.

- A bad segment (LEN 1 to 15) is skipped and the walk goes on after it. It is counted in DROP_SEGMENT and not in
  SEGMENTS.
- The segment list ends when eight bytes or fewer are left. A frame under 60 bytes, and an IPv6 frame that ends
  inside its header, counts as ending in its header (DROP_PROTOCOL).
- Frames that arrive while the MAC side is in reset are not counted. A frame that starts after the MAC reset
  ends and before the flush acknowledgement closes is dropped whole and counted in MAC_RESET_DROPS.
- A reset ends three cycles of its clock after its port rises, and the first access after it is made in the
  next cycle.
- BURSTS counts released bursts and not missing status beats.
- A continuation of the oldest grant's burst that arrives without its first segment starts the delivered burst
  with SOB, and its last beat carries TRUNCATED.
- A grant that retires as missing after part of its burst has arrived closes that burst with TRUNCATED, by a
  truncated status beat (SOB 0, EOB 1, EMPTY 15, zero data) after a part that was cut through, or by the flag
  on the last beat of a buffered part. Either way the burst counts in BURSTS and TRUNCATED, and the grant in
  MISSING. A missing status beat is accepted there only for the relaxed kinds of grant (see Reference model)
  and for bursts cut by a full MAC FIFO, where a reset, the FIFO or a deadline race decides.
- A segment with the oldest grant's minislot and another SID is dropped.
- A segment of the oldest grant's buffered burst that finds the buffer full loses the whole burst. Later segments
  of that burst are dropped and counted in DROP_SEGMENT, and the grant retires as missing. A later segment is
  still taken only for an early burst whose grant has become the oldest by the time it arrives.
- Cut-through beats leave in the order in which their segments arrived, also across channels. The model uses
  this only to learn that a burst which has shown no beat was buffered.
- A grant word of n grants before any header counts n dropped grants. The runs use n = 1 there.
- A header word dropped for its channel leaves no header, so a grant word after it is treated as one before any
  header. It is dropped and counted in DROP_GRANT.
- The timestamp is invalid three core cycles after ts_rst_n falls. Because the fall lies between two core edges,
  the runs check it from the fourth core edge after the fall.
- map_ready and rsm_valid may stay high for up to seven core cycles after core_rst_n falls, while the reset
  passes its synchroniser.
- After a MAC reset, frames that start 150 MAC cycles or more after release must be taken.
- Near its deadline a burst can be delivered after an earlier trial of the sweep went missing. A channel that
  is not in work waits for the missing scan, and when a burst's channel is taken into work, its segment start
  can meet the first deadline check and is then taken first. R5 therefore checks one outcome per grant, not
  the cycle of the crossover.

Not checked
-----------

- Scan shift, the OCC pulse counts and the four-state reset check have their own scripts.
- Netlist runs, coverage and mutants were not run on the present RTL and bench. They belong to the sign-off,
  whose gatesim check runs every run two-state on the synthesized and the final netlist, from three random starts
  and from all ones, and ``make bench-sim-gate`` runs them four-state on the final netlist. They passed at each
  release (see Results, Functional ECO and Clock gating). Note that the RTL's if statements can hide an unknown
  that a four-state run on the netlist shows, as in review row R17, where the core left reset before the
  timestamp reset had crossed.
- The full MAC FIFO is provoked once, with rsm_ready held low. Where the frame is cut depends on the depth of
  the core pipeline, so the run checks a lower bound on the cut point and reports it (134 of 375 beats). A cut
  inside a frame's header, a start of frame that meets a pending close beat, and a FIFO that fills with
  rsm_ready high are not provoked.
- An hclk reset while a context access waits behind frames in the tracker (the access request falls before the
  tracker answers) is not provoked.
- Cycle timing inside the block (the tracker's four-cycle loop and the correlator's one-cycle compare) is seen
  only through throughput and the R1 drop count.
- The exact split between CUT_THROUGH and BUFFERED, and counters around a reset before the next COUNT_CLEAR.
- AHB context accesses that meet a frame's update of the same session (accepted in either form that the
  specification allows). A burst whose grant expires while it is partly received is checked only where the part
  arrived well before the deadline, as in case 7 of the ordering run. A segment that meets the deadline in the
  middle of a burst is not provoked.
- The expiry of an early entry in the cycles around a MAP append to its channel, where the specification allows
  either outcome, and an entry held back by an invalid timestamp rather than by CTRL[0]. The correlator's unit
  bench has cases for both (expire_append and expire).
- An entry that opens within a few cycles of a timer step, whose age the bench cannot predict, and so an entry
  that expires near the early end of its window (MISS_ALLOW + 1 units after its first segment). The timer after
  a core reset is also not checked, since the specification does not give its step time then.
- MAC bus protocol errors, such as a start of frame inside a frame or a frame without an end. The
  specification does not say what they do, so the bench never drives them.
- Error frames with more than one segment. Only a segment that ends at the frame's last byte is known to be cut
  short when the error arrives.
- That the timestamp stays valid until the third core edge after ts_rst_n falls. An AHB read cannot be placed
  against the core edge at which STATUS is sampled, so only the latest edge at which it turns invalid is
  checked.
- Whether a segment found the buffer full, where the model's bounds on the slots held leave both outcomes open.
  Such a burst is checked by its outcome only (whole, lost with its grant missing, or its later part alone
  with TRUNCATED), and the split of the drop between BUFFER_FULL and LATE for an entry freed as late only by
  their sum.
- Channel counts other than 48 and 64.
- A second scan request while one is pending cannot be made at the ports, since the scan does not search
  meanwhile. The contention run only drives four consecutive channels into it. The tie of row F2 is counted only
  in the probe build.
- Every stray of the strays and strays48 runs is an entry whose grant never existed. No run places an entry whose
  grant has already retired.
- Freeing times are checked per wave, not per stray, because STATUS gives counts only. In wave 1 of the strays
  run all 63 strays share one deadline, and in strays48 all 64.
- The model's overtaken entries are settled at the next retirement or segment of their channel. A channel taken
  into work by a frame without segments (chan_hint alone) is not followed, and the stray runs check only final
  counts against the model there.
- In ctx_reset the 16 falls 4 to 7 core cycles after the address can only end with ERROR, because a write's
  request leaves the AHB slave four hclk edges after its data phase starts. An undisturbed context write ends
  36.4 core cycles after its address, so the OKAY outcome is reached only by the trials that run on toward the
  end of the write and past it.
- ahb_reset places the fall of hresetn at four points of each of the first eight cycles of the data phase, 15%
  to 75% of the hclk cycle after an edge. A fall in the address phase, or exactly on an hclk edge, is not
  provoked, and no fall comes after cycle 8. On the default seed and seeds 1 to 20 at both levels, of the 28
  late falls 4 leave their register unchanged, 24 meet a write that then completes in the core with its own
  data, and none comes after its write has completed on the bus, so the check on such a write is not reached.
- count_reset meets the counting of duplicate frames alone with a core reset. The other counted events (a frame
  of an unknown session, a gap, a protocol drop and the rest) are not provoked at a reset. The bench cannot see
  which trial meets the strobe: on the RTL with the duplicate strobe's reset removed, trial 8 or 9 fails (on some
  seeds both), and the sweep runs to trial 47.
- The read of ts_hold that expects STATUS[0] at 1 starts eight core cycles after the fourth clean ts_clk edge, so
  the cycle in which the timestamp turns valid again is bounded by that read, not checked exactly.
- Frames under 60 bytes are never sent, so their drop in DROP_PROTOCOL is not checked.

Misses
------

No run of section Results fails on the present RTL and bench. On earlier benches, none of seeds 1 to 100 failed
at either channel count on the bench of commit e091fb5 (runs/bench02.rst), nor on the RTL of release 1.2 in the
runs of section Functional ECO.

The four-state bench on the final netlist (``make bench-sim-gate``) failed all eight runs in the whole sign-off
of belel_urx_c64, run c64full01, although each printed BENCH PASS (runs/bench02.rst, section Four-state runs on
the netlist). The reference model of commit e091fb5 had four loops over one channel's queue written as
``foreach (expected[c][k])`` with ``c`` a fixed channel. The four-state simulator warns about two loop variables
there, and its closing summary of warnings came after BENCH PASS, so the last line of each run was no longer its
verdict. Some simulators also take ``c`` there as a loop variable of its own. Commit ab05a22 rewrote the four
loops to count ``k`` over the selected queue alone. The check was run again with that bench on the same build,
beside the release run c64release01 of the level, and on the final netlist of the 48-channel run full07. Both
passed all eight runs (runs/signoff05.rst, section Release run).
