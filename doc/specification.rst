Belel-URX specification
=======================

Belel-URX is the upstream pseudowire receiver and burst correlator of one slice of the remote-PHY cable core chip.
The chip plan has eight slices, one per 100GbE port, with 64 upstream channels a slice. The block takes L2TPv3
pseudowire frames from its MAC, checks each session's sequence numbers, cuts the DOCSIS burst segments out of the
payload, matches every burst with the grant that the CCAP issued for it, and hands the bursts to reassembly in
grant order. A grant whose burst never arrives is reported as missing once its window has passed.

The design has two channel counts, built from the same RTL and scripts (see Sizing by CHANNELS). The 64-channel
count also has a third level, belel_urx_c64_eco, which is release 1.1 with one functional change made as an ECO on
its signed-off routed database (see Stray early entries), and a fourth, belel_urx_c64_cg, which builds from the
same RTL with clock gates in front of its register banks and SRAMs, laid out anew (see Clock gating). Every
level is flat, in the ASAP7 PDK, with the core at 1.0 GHz, and timed in three modes (functional, scan shift and
at-speed capture).

.. list-table::
   :header-rows: 1

   * - Level
     - Channels
     - Grant banks
     - SRAMs
     - Channels in eight slices
     - State
   * - belel_urx
     - 48
     - 6
     - 16
     - 384
     - releases 1.0 and 1.4, signed off by runs full07 and full08
   * - belel_urx_c64
     - 64
     - 8
     - 18
     - 512, as the chip plan
     - release 1.1, runs c64full01, c64release01 and c64own01
   * - belel_urx_c64_eco
     - 64
     - 8
     - 18
     - 512, as the chip plan
     - release 1.2, runs ecofull01 and ecorelease01
   * - belel_urx_c64_cg
     - 64
     - 8
     - 18
     - 512, as the chip plan
     - releases 1.3, 1.4 and 1.5 with clock gating, signed off by runs cgfull01, cgfull02 and cgfull03

The module is belel_urx at every level, with the same ports. Everything seen at the ports and registers, with
the field tables, is in Belel-URX interface, and the units' streams are in Belel-URX units and internal
interfaces.

Units and pipeline
------------------

The datapath runs west to east across the die, one 128-bit beat a cycle. Every unit runs on the core clock except
the write side of the MAC crossing, the AHB slave and the timestamp register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - MAC crossing FIFO
     - urx_mac_fifo
     - mac_clk to core_clk
     - 128 entries of 128 data bits in two 128x64 two-clock macros, with the sideband (sop, eop, empty, error) in
       a flop array on the write side and Gray-coded pointers
   * - header parser
     - urx_parser
     - core_clk
     - checks Ethernet II with at most one 802.1Q tag, IPv4 or IPv6 and protocol 115, and issues one header record
       a frame with the payload offset (hdr_offset)
   * - session tracker
     - urx_session
     - core_clk
     - session context read-modify-write in four 256x64 macros, sequence check, gap count, channel and verdict,
       and the payload delay (urx_payload_delay) of eight beats
   * - segment extractor
     - urx_extract
     - core_clk
     - walks the segment headers, shifts each segment to beat alignment and tags its first and last beat
   * - MAP builder
     - urx_map
     - core_clk
     - takes MAP words, expands them into grants and appends them to the channel's queue
   * - grant store
     - urx_grant_store
     - core_clk
     - CHANNELS/8 macros of 256x64 (six at 48 channels, eight at 64) with 32 grants a channel, head pointers and
       counts in flops, the look-ahead of the channel in work, port arbitration
   * - correlator
     - urx_correlate
     - core_clk
     - matches each segment with the oldest grant, keeps the early-burst table and runs the missing scan
   * - burst buffer
     - urx_burst_buffer
     - core_clk
     - 16 KB in four 256x128 macros, 64 slots of 256 bytes, slot links and free list in flops
   * - release
     - urx_release
     - core_clk
     - release queue in retirement order, cut-through merge, reassembly link
   * - timestamp
     - urx_timestamp
     - ts_clk to core_clk
     - registers the DOCSIS timestamp, Gray-codes it and synchronises it into the core clock
   * - registers
     - urx_ahb, urx_regs
     - hclk, core_clk
     - AHB-Lite slave on hclk, settings and counters on the core clock, a four-phase level handshake between them
   * - clocking
     - urx_occ, urx_clock_mux
     - 
     - two on-chip clock controllers (core_clk and mac_clk) and two test muxes (hclk and ts_clk)

Every SRAM, clock gate and synchroniser stands behind one of the wrappers urx_ram_256x64, urx_ram_256x128,
urx_ram_2c128x64, urx_icg, urx_sync and urx_reset_sync.

A frame holds one packet of one session, and a session belongs to one channel, so every segment of a frame is on
that channel. Segments follow the L2TPv3 sublayer back to back. Each has an 8-byte header and at least 16 data
bytes and names its burst by SID and start minislot. A burst travels whole in one segment or split over segments
in consecutive frames of its session. The field positions, the MAP word, the grant entry, the session context and
the 32-bit descriptor are defined in Belel-URX interface, sections Frame format, MAP word, Session context and
Burst matching and release.

Rates
-----

The requirement is a sustained rate of one packet every four core cycles and 128 payload bits a cycle.

* The MAC fills the FIFO at 781.25 MHz x 128 bits = 100 Gb/s. The core drains one beat a cycle, 128 Gb/s, so the
  core side has 28% in hand.
* A frame is at least 60 bytes, four beats. The parser issues each header record with the frame's fifth beat, or
  with its eop beat if the frame is shorter, because the longest header (tagged IPv6) ends in the fifth beat at
  byte 65. A frame under 60 bytes, or one that ends inside its header, is dropped (DROP_PROTOCOL), so records of
  accepted frames are at least four cycles apart, and the session loop below relies on it. A record issued as
  early as the header allows would break this. A 64-byte untagged IPv6 frame (record with its fourth beat)
  followed by an untagged IPv4 frame (record with its third beat) would give records three cycles apart, and the
  second read would meet the first write on one macro.
* A segment start needs at least 24 input bytes (an 8-byte header and 16 data bytes), 1.5 beats, so segment
  starts come at most two in three cycles, and two can come in consecutive cycles.
* Each segment starts a new output beat. A segment of LEN bytes takes (LEN + 8)/16 input beats and gives
  ceil(LEN/16) output beats. The worst ratio is at LEN 17, with 25 input bytes giving two output beats, which is
  2 / (25/16) = 1.28. At line rate the extractor then emits 0.78125 x 1.28 = 1.0 beat a cycle, so the reassembly
  link has no margin in that case and rsm_ready must stay high.
* Release sends at most one beat a cycle. Every buffered beat costs one write and one read on the burst buffer,
  and the four buffer macros give four accesses a cycle.

We measure the rate on the core side with the FIFO never empty. The throughput run reports core cycles per frame
over back-to-back 64-byte frames (at most 4.0) and frame bits taken from the FIFO per core cycle over frames of
long segments (at least 128). On the RTL it gives 4.000 cycles a packet and 128.00 bits a cycle.

The FIFO also sets how long reassembly can hold rsm_ready low. From an empty FIFO the MAC fills its 128 entries in
128 / 0.78125 = 164 core cycles, and a full FIFO drains at 1 - 0.78125 = 0.22 beats a cycle, in 585 cycles. The
MAC cannot be stopped, so these figures go to chip integration.

The two loops
-------------

Session context
~~~~~~~~~~~~~~~

The requirement allows a read-modify-write of at most five core cycles. We use four, so the next header record,
which comes four cycles later at the earliest, reads the updated context from the SRAM.

===== ============================================================================================
Cycle Session tracker
===== ============================================================================================
0     header record arrives, read issued to macro index[9:8] at address index[7:0]
1     SRAM data registered
2     new context computed (ID compare, sequence check, gap count, verdict)
3     write issued, for an accepted frame with S set
4     earliest read for the next record, which sees the written context
===== ============================================================================================

The tracker has no write-back forward, because no read can fall in the cycle of an earlier write.

* Records of accepted frames are at least four cycles apart, since frames under 60 bytes are dropped. A record
  with hdr_ok low reads nothing but takes the same stages, so the verdicts stay in frame order.
* A register access to a context lowers prs_ready, which holds back new records, and waits until the three
  stages are empty. It then takes one cycle of the macros. An access therefore waits for every update in flight,
  not only for one of its own session, and waits at most six core cycles. A register write lands after the update
  of every frame that arrived before it, and a register read sees those updates.

The verdict comes in cycle 2 and the record comes with the frame's fifth beat at the latest, so seven beats are
held while the verdict is made, and a payload delay of eight beats keeps its registered ready high at line rate.

Oldest grant
~~~~~~~~~~~~

When the tracker accepts a frame it pulses chan_hint with the verdict, at least four cycles before the frame's
first segment leaves the extractor. The correlator makes that channel the channel in work, and the grant store
reads its oldest grants from the bank into the look-ahead (u_grant_store/ahead), three registers that hold the
channel's oldest grants in order. A segment is compared with the first of them on its 24-bit start minislot and
14-bit SID in one cycle, which is the one-cycle read of the requirement. A retirement shifts the look-ahead, and
an empty register is read again from the bank whenever the queue holds its grant. The correlator so accepts one
segment start a cycle, also on one channel. A MAP append to the channel in work goes straight into the
look-ahead when every older grant is already there, which saves the bank read.

The bank data is registered into the look-ahead before the compare, so the compare starts from a flop. The long
path is then the refill, from the bank's clock through its read data and the bank select (six-way at 48 channels,
eight-way at 64) into the look-ahead. We budget 650 ps for it at the slow corner. The pieces below are the
estimates before placement.

.. list-table::
   :header-rows: 1

   * - Piece
     - Delay (ps)
   * - SRAM clock to read data, 218 ps with the 10% derate of a typical-only view
     - 240
   * - wire from the farthest bank's pins, at most 110 um, one repeater
     - 80
   * - bank select, six-way at 48 channels and up to ten-way
     - 60
   * - steering into the look-ahead registers
     - 50
   * - register setup
     - 30
   * - sum, against the budget of 650
     - 460

The cycle is 1,000 ps. Setup uncertainty takes 30 ps and skew between the bank's clock pin and the register at
most 80 ps, which leaves 890 ps. The budget of 650 ps keeps 190 ps for the placed wire's detours and 240 ps for
the 5% OCV derate and repair. The wire
allowance is 110 um from any bank's pins to the look-ahead registers, and 150 um at ten banks.

In the first placement at 64 channels (run place01) the banks' read pins were 41, 72, 51, 82, 88, 119, 98 and
129 um of wire from the look-ahead (banks 0 to 7). Banks 5 and 7 missed the allowance, because their read pins
sit at the south end of the lower macros of the two east columns. The refill still arrived at 482 ps, SRAM clock
to output included, and kept at least 465 ps of slack at the slow corner, so the allowance was left open
(Belel-URX design review, row R16). In the routed layout of belel_urx (run final05) the six banks are 49.5, 79.4,
59.4, 89.4, 96.9 and 126.8 um from the look-ahead (banks 0 to 5). Bank 5 is 16.8 um over the allowance, and its
read into the look-ahead keeps +409.3 ps at the slow corner with the layout's parasitics, the least of the six
banks being +401.8 ps. In the routed layout of belel_urx_c64 (run c64final01) banks 5 and 7 are over the
allowance again, and the least of the eight read paths keeps +404.0 ps (see Placement). The allowance only stood
for this path's budget, so we close it on the measured slack at both levels and leave the registers where the
placer puts them.

Ordering and matching
---------------------

Each channel's grants retire in order, and release hands each channel's segments out in grant order. The rules
for a segment on channel c are these.

* A segment of the oldest grant's burst belongs to that grant. The burst's first arriving segment decides its
  path. If c has nothing queued for release, the burst cuts through and all its segments go straight to release.
  Otherwise every segment of the burst goes to the buffer under that burst, and the burst is queued when its last
  segment has arrived. Once any part of the oldest grant's burst is buffered, the rest of it is buffered too, so
  the rest can never overtake the buffered part. The burst's last segment retires the grant.
* A segment whose start minislot lies after the oldest grant's is early. It is written to the buffer and recorded
  in the early-burst table, which has 64 entries keyed by channel, SID and start minislot. An entry holds the
  burst's slots, its length and whether its last segment has arrived. A first segment opens an entry, and a
  continuation appends to the entry of its burst.
* Any other segment is dropped and counted: one before the oldest grant, one with the oldest grant's start
  minislot but another SID, a continuation with no entry, or one on a channel with no grant.
* When a grant becomes the oldest of its channel, by a retirement or by a MAP append to an empty queue, the
  correlator searches the table for its burst. A complete burst is queued for release, the grant retires at once,
  and the search runs again for the next grant. A partial one becomes the oldest grant's buffered burst and takes
  the rest of its segments through the first rule. Entries of c that start before the new oldest grant are freed
  and counted as late.
* A burst is marked truncated when a part of it was lost. That is when its first segment was not accepted, when
  a frame of its session was lost before one of its continuations (the tracker's gap flag travels with the frame),
  or when one of its segments was cut short. A session with S clear has no gap flag, so a frame lost before a
  continuation leaves the burst unmarked. A continuation that arrives without its first segment starts the
  delivered burst with SOB, and its last beat carries TRUNCATED.
* A full buffer or a full table drops the segment, frees the slots and the entry of its burst and counts it. If
  the segment was early, a later segment of its burst that arrives once the grant is the oldest is still taken
  as the grant's own, and the burst leaves truncated. If it was buffered for the oldest grant, the rest of the
  burst is dropped and the grant retires as missing (Correlator, burst buffer and release, section Matching rules).
  The grant retires as missing only if no such segment comes. The same holds when the first segment of an early
  burst was dropped and its grant becomes the oldest before the continuation arrives.
* A channel counts as having something queued from the moment a burst or status beat of it enters the release
  queue until the last beat of that burst has left on the link.
* While the table search for a channel's new oldest grant is pending, a segment of that channel waits. A channel
  with no entry in the table has no search pending, so in-order traffic, with a segment start in consecutive
  cycles on one channel, never waits.
* Early entries age by one expiry timer. The timer keeps a step time (timestamp bits [25:4]) and steps when the
  step time plus MISS_ALLOW has passed the timestamp, by the test of a grant's limit (see Missing grants). The
  timestamp of that cycle becomes the new step time. Every step raises the age of every open entry by one, up to
  two, and an entry opens with age 0. While the timestamp is invalid or the missing scan is off, the timer does
  not step and its step time follows the timestamp.
* While c's grant queue is empty, an entry of age two is freed and counted as late, and its slots return to the
  buffer, within CHANNELS x 8 + 128 core cycles. An entry of a channel with grants waits for them, so an entry
  that lies after all of them expires once they have retired.

Minislot order is modular over 24 bits, as Belel-URX interface, section MAP word, states. A cut-through burst has
no length limit beyond its segments' 14-bit length.

Release
~~~~~~~

Release serves one queue in retirement order, which holds buffered bursts and status beats, and merges cut-through
beats with it. Cut-through beats pre-empt the queue at any beat, not only between bursts. Otherwise a long buffered
burst would block cut-through until the MAC FIFO overflowed. Beats of two channels can then interleave on the link,
so the descriptor, with the channel, comes with every beat. Per-channel order holds because a burst cuts through
only while its channel has nothing queued. The truncated status beat of a partly cut-through burst is queued like a
missing status beat, and it cannot overtake anything, because nothing else of its channel is queued while the
burst cuts through.

Missing grants
~~~~~~~~~~~~~~

The missing scan visits the oldest grant of every channel in turn. It retires a grant once the synchronised
timestamp has passed the grant's window end plus MISS_ALLOW and queues a missing status beat for it. A burst of
that grant that was partly cut through is closed by a truncated status beat. A partly buffered one is queued with
the truncated flag on its last beat. The scan never works on the channel that the correlator holds. The
correlator checks that channel's deadline itself, and a segment start presented in the deadline's cycle is taken
first.

The window end and MISS_ALLOW are in units of 16 timestamp counts, 1.5625 us at 10.24 MHz, and their sum is taken
modulo 2^22. The timestamp has passed a limit e when (ts_now[25:4] - e) mod 2^22 lies between 1 and 2^21 - 1.
While the timestamp is invalid (after a timestamp reset or a jump) no grant retires as missing.

Grant banks are single port. Every eighth cycle belongs to the scan, even against the correlator, whose read then
waits a cycle. In the other cycles the correlator's read comes first, then a MAP append, then the scan. Every
channel's oldest grant is then visited at least once every CHANNELS x 8 core cycles, 384 cycles at 48 channels,
512 at 64 and 640 at 80. That is less than half a window unit. A channel change waits while the scan works on
the channel that the correlator would take, so the scan never decides on the channel in work. The scan also
waits after each grant that it retires, and the bound grows by 132 cycles for each such grant in the round (see
Stray early entries).

Stray early entries
~~~~~~~~~~~~~~~~~~~

A table search of the channel in work frees that channel's late entries, and expiry frees the entries of a
channel whose grant queue is empty. A stray segment on a channel that keeps getting grants, whose grants all
retire as missing by the scan and which is never taken into work again, would keep its entry and slots by these
alone, and such strays on every channel would stop early buffering on every channel (Belel-URX design review, row
E3). The missing scan's retirements therefore free strays by the rule below, in belel_urx and belel_urx_c64_cg
alike. Of the frozen releases, 1.2 (belel_urx_c64_eco) has the same rule and 1.1 (belel_urx_c64) has not.

* When the missing scan retires a channel's oldest grant, as missing or by queueing its complete buffered burst,
  it requests a late pass for that channel with the retired grant's start minislot. This is the pass that a search
  of the channel in work starts, with the same modular 24-bit test.
* The pass frees the entries of the channel that start before that minislot, and each counts once in LATE. The
  grant's own partial burst leaves with the scan's push, as section Missing grants gives.
* Entries at or after the retired minislot are untouched. The next grant of the channel lies after it, so no
  entry that a grant still owns is freed.

The request is taken from the scan's registered state, its act cycle and push wish (scan_pass_request, which is
s_act & s_push_want), and not from the push itself. Taking it from the push would hang new endpoints behind the
38-bit grant compare through the correlator's push (row F4), and freeing entries before the oldest grant is safe
even if the push slips a cycle. The request is written into a one-entry pending register (pend_valid, pend_scan,
pend_channel and pend_minislot, 33 flops), so a correlator start in the cycle of the request comes first (row
F2). The pending request starts the pass in the first cycle in which the pass is neither busy nor started by the
correlator.

A correlator start or restart while the scan's request waits hands the pass to the scan's request, and the
correlator's request (the channel in work and its oldest grant's minislot) waits in the pending register in its
place. Restarts by the channel in work therefore cannot hold the scan's request off (row F1). A waiting
correlator request gives way to the correlator's next start. If that start is for the same channel, its later
grant covers everything that the waiting request would free. If it is for another channel, the first channel has
left work, and its late entries are freed by its next retirement like any stray, or by expiry.

The scan never stalls its push for a busy pass. Instead it does not start its next table search while a request
is pending (S_SEARCH waits, because s_search is gated by pend_valid), so a second request never finds the
register full. A grant whose push does not go through in its act cycle acts again and repeats its request, which
frees nothing more. The cost falls on the correlator. A search of the channel in work waits while the pass serves
the scan's request of another channel, at most 65 cycles and usually nine. Only a channel in work with entries in
the table searches at every retirement, so in-order traffic is not held.

The bounds below are in core cycles. The pass takes nine cycles plus one for each late or expired entry beyond
the first in a group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Made of
   * - one pass
     - 65
     - nine cycles and one for each of the other 56 entries, when every entry of the table is freed
   * - the scan's request to the start of its pass
     - 66
     - one pass and one cycle
   * - the scan's wait at its search after a grant that it retires
     - 132
     - its request's wait, and after a swap, one pass of its own request and a cycle for the correlator's
   * - visit of every channel by the scan
     - CHANNELS x 8 + 132 for each grant that the scan retires in the round
     - one visit in each eight cycles, since the scan owns one bank cycle in eight and a visit takes its read, its
       search and its act within them. 384 at 48 channels and 512 at 64 with no retirement
   * - life of a stray
     - the window end plus MISS_ALLOW of the first later grant of its channel, passing the timestamp as the core
       sees it, then one visit bound, 66 and 65
     - the scan's visit, the wait for the pass and the pass
   * - the complete early burst of the next grant of a channel whose grant the scan retires, queued
     - two visit bounds from the retired grant's limit, counting the retirements of both rounds
     - the scan moves on after its act and reads the channel's new oldest grant at its next visit, a round later,
       where its search finds the burst complete and queues it. 768 + 132 x R at 48 channels and 1,024 + 132 x R
       at 64, for R retirements

With MISS_ALLOW at its largest, 2^21 - 1 units (about 3.3 s), a stray therefore lives for seconds (row F5). A
channel taken into work before the scan's next visit has the next grant's burst queued at once by its own search.

Burst buffer
~~~~~~~~~~~~

Line l of a slot lies in macro l mod 4, at address {slot, l[3:2]}. A write stream and a read stream then collide
at most once per burst and run one macro apart afterwards, so both keep one beat a cycle. On a collision the write
goes first and the read waits a cycle.

Protocol models
---------------

The matching and release rules and the two loops are model-checked in Murphi. ``make model`` runs both models
outside CI, and Belel-URX protocol models gives their sizes, results and what each leaves out.

* The ordering model follows grants, segments, buffer slots, the early-burst table and release as messages, at
  the smallest size at which requests collide: two channels, two sessions, up to three grants a channel, three
  buffer slots, two table entries and three release queue entries, in three start states. A message that a state
  does not expect is an error. It checks ownership of every slot, data and the truncated flag, per-channel order,
  and deadlock.
* The loops model runs the session context and the grant head cycle by cycle, with their registers, pipeline
  stages and port arbitration and only the stalls and bypasses named here. It holds two sessions in one context
  macro and two channels in one grant bank.

Both run without error and reach every cover point, as that note's Results record. The rules of this note that
the models decided are these.

* A channel's segments wait while its table search is pending.
* A channel counts as having something queued until the last beat of its queued burst has left the link.
* A full-buffer drop frees the burst's slots, and a later segment of the oldest grant's burst is still taken.
* A complete burst found by the search retires its grant, and the search runs again.
* The scan's cycle in eight wins even against the correlator, and a channel change waits while the scan works on
  that channel.
* An empty look-ahead register of the channel in work is read whenever the queue holds its grant, and an append
  to that channel fills whichever register is due.
* An early entry of a channel with an empty queue is freed as late at age two of the expiry timer. An append
  that meets the expiry keeps the entries not yet freed for its grant. We first gave every entry a 22-bit arrival
  time, but its 1,408 flops cost about 985 um2 and raised utilization at global placement from 56.0% to 58.2%,
  over the floorplan's range. Two age bits an entry and one 22-bit step register do the same job, and an entry
  now expires between one and two timer periods after it opens.

Each rejected variant gave a counterexample, and Belel-URX design review lists them as rows P1 to P8.

The loops model follows the RTL. A context access holds back new records until the pipeline is empty and is
acknowledged within six cycles, and the grant head registers the bank data into the look-ahead of three, which
always holds the oldest grants of the channel in work.

The five cases below were found in a second reading of the plan and are fixed in the rules above. The test or
run that covers each is named in Belel-URX design review.

* The rest of a partly buffered burst could overtake its buffered first part.
* A frame lost inside a split burst gave a corrupt burst delivered as good.
* A long buffered burst at release blocked cut-through until the MAC FIFO overflowed.
* The OCC's own clock gate was open during shift (see Clocks and modes).
* A complete early burst was reported missing when its grant was appended to an empty queue.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
     - Domain net
   * - core_clk
     - core_clk
     - 1.0 ns
     - chip PLL, through u_core_occ
     - clk_core
   * - mac_clk
     - mac_clk
     - 1.28 ns
     - MAC, asynchronous, through u_mac_occ
     - clk_mac
   * - hclk
     - hclk
     - 4.0 ns
     - fabric, asynchronous, through u_hclk_mux
     - clk_h
   * - ts_clk
     - ts_clk
     - 97.65625 ns
     - DOCSIS master clock, asynchronous, through u_ts_mux
     - clk_ts
   * - scan_clk
     - scan_clk
     - 10.0 ns
     - tester
     - every domain in shift

Every constraint clock is created on its port with the port's name. The only generated clocks are the four scan
clocks of shift mode (scan_clk_core, scan_clk_mac, scan_clk_h, scan_clk_ts), one on the output of each domain's
clock select and named after their master, so a clock derived from scan_clk never carries a functional clock's
name.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Case analysis
     - Clocks
   * - functional
     - func
     - test_mode 0, scan_en 0
     - core_clk, mac_clk, hclk, ts_clk, and scan_clk, which clocks no register
   * - scan shift
     - shift
     - test_mode 1, scan_en 1
     - scan_clk through every domain's select, and core_clk and mac_clk for the OCC control flops
   * - at-speed capture
     - capture
     - test_mode 1, scan_en 0
     - core_clk and mac_clk through the OCCs, scan_clk for the hclk and ts_clk domains

Case analysis picks one clock at every select, so no clock groups are needed. The OCC select is driven by a flop,
so the case analysis of each OCC goes on the two select inputs of its cell (u_clock_select, A2 for the functional
clock and B2 for scan_clk). The test muxes follow test_mode. The per-mode port budgets and held pins are in
Belel-URX timing constraints.

On-chip clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC gates its functional clock with a clock gate whose enable comes from a flop on the ungated functional
clock, and then selects between the gated clock and scan_clk in an AO22 cell.

* In test mode the gate is closed and the select follows the synchronised scan_en. It changes only while both of
  its inputs are low, because the tester parks scan_clk low around every scan_en change and the gate is closed
  then.
* When scan_en falls, the OCC synchronises the fall into its functional clock and opens the gate for exactly two
  functional cycles, the launch and the capture pulse.
* On a rise of test_mode the gate closes first and the select moves one functional cycle later. On a fall the
  select moves first and the gate opens one cycle later.
* The OCC's five control flops and two synchronisers have no reset, since the OCC clocks its own domain's reset
  synchroniser. They settle within four functional cycles and are on no scan chain.
* SE of the OCC's own clock gate is tied low. With SE on scan_en the gate would be open during shift, and the
  switch to capture could pass a runt pulse. In the released levels these two gates are the only clock gates in the
  block.

The OCC needs its functional clock in every mode, so core_clk and mac_clk must run throughout test. The hclk and
ts_clk muxes select scan_clk whenever test_mode is 1. They are plain muxes, so those two domains are reset before
functional use after test mode.

The OCC check (``make check-occ``) runs both OCCs with scan_clk parked, through 16 capture windows with the
scan_en fall stepped across the functional period. It counts exactly two functional-rate pulses per window at a
flop of the domain, none during shift, and none narrower than half a functional period, and it passes. ``make
check-occ-bad`` applies SE on scan_en to a copy and must see the check fail.

The same count is taken on the netlist behind the clock tree (``make check-occ-gate``). The netlist runs
zero-delay in the four-state simulator through 12 capture windows at 12 phases of each clock, and the pulses are
counted at both OCC outputs and at flops of every unit of each domain, each on a leaf net of its own (13 core
and 6 mac flops on the routed netlist of run final05, in run full07). ``make check-occ-gate-bad`` ties the core
clock gate's SE pin to scan_en in a copy of the netlist and must see the check fail.

Tester sequence
~~~~~~~~~~~~~~~

The tester sequence is given in Belel-URX integration notes, section Test. A scan_en change takes up to three
cycles to cross the OCC's synchroniser and one more to reach the select, and the two pulses follow two and three
cycles after that. At mac_clk the capture window therefore ends within about 8 ns of the scan_en fall, and the
sequence leaves 20 ns, two scan_clk periods, at every step.

Crossings
---------

Every crossing has a bounded delay of 1.0 ns (set_max_delay -ignore_clock_latency with set_false_path -hold),
which is the shortest period on either side of every crossing. There are no clock groups.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - MAC FIFO pointers, both ways
     - Gray code and two-flop synchronisers, never reset by one side alone
   * - MAC FIFO data
     - held in the macros, read behind the synchronised write pointer
   * - MAC FIFO sideband flops
     - held data, qualified by the synchronised write pointer
   * - MAC-side drop count
     - Gray-coded count, synchronised, one strobe a frame on the core side
   * - MAC stop request and flush acknowledgement
     - four-phase level handshake
   * - AHB to core and back
     - four-phase handshake of a request level and an acknowledge level, address and data held by the slave while
       the request is high, read data held by the core while the acknowledge is high, the core's reset status
       synchronised to the slave
   * - timestamp
     - binary to Gray in ts_clk, two-flop synchronisers, Gray to binary in core_clk, and a jump toggle from ts_clk
       through a two-flop synchroniser of its own
   * - reset status between mac and core
     - level synchronisers
   * - resets
     - one synchroniser in each domain, and a second one for ts_rst_n on the core clock

We use levels on the register crossing rather than toggles because a toggle cannot be withdrawn. With toggles an
hclk reset during a context command gave the core a second request, and a joint reset left the toggles chasing
each other. With levels each reset drives its own side low. No scan chain ends on a synchroniser's first stage.

Resets
------

Each domain has its own active-low reset port (core_rst_n, mac_rst_n, hresetn, ts_rst_n). Each is synchronised in
its domain by three flops and used as a synchronous reset, because the PDK's scan flops have no reset pin. A
domain's clock must therefore run while its reset is low. What each reset alone clears, and the behaviour at the
MAC crossing and the register crossing, are in Belel-URX interface, section Resets. No port accepts a transfer
while the logic behind it is in reset.

ts_rst_n also enters the core through a synchroniser of its own on the core clock (u_ts_rst_core_sync), which
marks the timestamp invalid three core cycles after the port falls. We take the port rather than the ts_clk
side's synchronised reset, so that the core's view of the timestamp is known from the core's own reset on. When
the core took the ts_clk side's reset through a two-flop synchroniser, a four-state run of the netlist saw the core
leave its reset about 200 ns before the ts_clk side had seen its own, and the unknown in that synchroniser reached
the correlator's scan pointer (Belel-URX design review, row R17).

The minimum lengths follow from the longest chain that each reset must cover while it is still low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest chain it must cover
     - Chain length
     - Minimum
   * - core_rst_n
     - its own synchroniser (3 core cycles), then the AHB slave learning of it through its own synchroniser,
       seeing it at a second edge and dropping its request (4 hclk cycles, 16 core cycles)
     - 19 core cycles
     - 32 core_clk cycles
   * - mac_rst_n
     - its own synchroniser (3 mac cycles), then the core side learning of it (two core flops and one period,
       3 core cycles, about 3 mac cycles)
     - 6 mac cycles
     - 32 mac_clk cycles
   * - hresetn
     - its own synchroniser (3 hclk cycles), then the core seeing the request level low (two core flops and one
       core period, under one hclk cycle)
     - 4 hclk cycles
     - 8 hclk cycles
   * - ts_rst_n
     - its own synchroniser (3 ts cycles), and a second synchroniser on the core clock that marks the timestamp
       invalid (3 core cycles)
     - 4 ts cycles
     - 4 ts_clk cycles

Every minimum is at least its chain, and the MAC and hclk minimums are at least twice theirs. A reset ends
at the synchroniser's release, three cycles of its clock after the port rises, and the first access is taken at
the fourth edge. Both FIFO pointers are cleared only while both sides are in reset, and the two resets must then
overlap for at least 32 cycles of the slower clock (41 ns). The resets can be asserted and released in any order
and at any time. The resets run of the testbench and the unit benches of the MAC crossing and the registers apply
each reset alone and with the others, at its minimum length, in mid-traffic, from a random start state, in each
cycle of a transfer between clocks, and with an access in the first cycle after it ends.

After a MAC or a core reset the MAC bus takes frames again from the first start of frame after the flush handshake
has closed, at most 116 mac_clk cycles (148.5 ns) after the reset ends. We count each crossing of the handshake as
four cycles of the receiving clock at most: a first sample that can slip by one cycle, the second flop, and the
register that acts. The handshake in urx_mac_fifo then takes these steps.

* The core side flushes. After a core reset it starts in the first cycle out of reset, because the stop request
  crossed long before, and it has no partial frame to close. It leaves idle (one cycle), passes the close step
  (one), lets the synchronised write pointer settle (three) and drains at most 128 entries one a cycle, raising
  the acknowledge in the cycle after the last (129), 134 core cycles in all. After a MAC reset the core stopped
  reading during the reset, so at most the close step, the settling and the drain remain, 133 core cycles.
* The acknowledge crosses to the MAC side, which drops its stop request (four mac cycles). The core sees the
  request fall and drops the acknowledge (four core cycles), and the MAC side sees that and runs again (four mac
  cycles).

The sum is at most 138 core cycles and eight mac cycles, 148.2 ns, which is under 116 mac_clk cycles. After a MAC
reset it holds only if the core has taken, by the reset's end, the beat that waits at the FIFO's output and, for a
frame that it had begun to hand on, the close beat, because the close step waits for both. The core takes them as
soon as the datapath behind the FIFO has room. Reassembly that holds rsm_ready low long enough fills that datapath,
and the flush then waits for rsm_ready. In that case the bound counts from the cycle in which the last of the two
beats is taken.

Test and scan
-------------

Both levels have 12 scan chains, each in one capture domain, with lengths within 10% inside a domain. The 18
control flops of the two OCCs stay plain and are on no chain, and the other registers (14,805 at 48 channels,
15,157 at 64) are split by domain. Only the core chains depend on CHANNELS. The lengths below are those stitched
in the layouts of runs final05 and c64final01, as the chain check read them from their final netlists. Belel-URX
integration notes, section Test, gives the inversions of each chain.

===== ========= ============ ============ ==================================================
Chain Domain    Flops, 48    Flops, 64    Main contents
===== ========= ============ ============ ==================================================
0-7   core_clk  1,700 each   1,744 each   every core-clock unit, stitched by region
8-9   mac_clk   541, 542     541, 542     MAC edge registers, sideband array, write pointer
10    hclk      87           87           AHB slave
11    ts_clk    35           35           timestamp register and Gray code
===== ========= ============ ============ ==================================================

A shift of the longest chain takes 1,700 scan_clk cycles (17.0 us) at 48 channels and 1,744 (17.44 us) at 64.
The hclk and ts_clk chains are far shorter than the core chains, and they stay apart because every chain holds one
capture domain only. Flops are swapped from DFFHQNxN to the scan flops SDFHxN of the same threshold voltage after
the floorplan, and stitched by location after the first global placement, so a chain stays inside its region. A
synchroniser's first stage is always followed on its chain by its own second stage. The PDK's scan flop has only
QN, so every link of a chain inverts, and the scan test counts the inversions. In functional mode scan_out
follows the last flop of each chain. The scan shift simulation shifts a pattern through every chain and checks
it at scan_out.

In belel_urx_c64_eco the 33 flops of the pending pass request join the core chain of pass_busy just ahead of it,
so that chain holds 1,777 flops, 1.9% more than the other core chains. The chains of release 1.1 are otherwise
kept as they were.

Ports by edge
-------------

Every data port is registered at the block edge. Input and output budgets count from the mean clock arrival at
the edge registers. Pins on the west and east edges alternate between M4 and M6, and pins on the north and south
edges are on M5. The port list is in Belel-URX interface, section Ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Budget
   * - west
     - MAC bus (mac_rx_*), mac_clk, mac_rst_n
     - 138
     - 560 ps input
   * - east
     - reassembly link (rsm_*)
     - 162
     - 500 ps output, 450 ps input
   * - south
     - MAP link (map_*)
     - 66
     - 400 ps each way
   * - south
     - AHB-Lite (ahb_*), hclk, hresetn
     - 88
     - 2.0 ns each way
   * - north
     - timestamp (ts_value), ts_clk, ts_rst_n
     - 34
     - 35% of the ts_clk period, input
   * - north
     - test (scan_in, scan_out, scan_en, test_mode), scan_clk, core_clk, core_rst_n
     - 29
     - 3.0 ns each way in shift

The MAC bus and reassembly pins are spread over the middle band of their edges. The 162 reassembly pins stand
0.28 um apart there, so each of M4 and M6 has a pin every 0.56 um. On the south edge the AHB pins lie west of the
grant banks, under the register block, and the MAP pins next to the banks. The north pins lie between the session
contexts and the burst buffer. In func and capture scan_in is held at 0 and scan_out is bounded at 7 ns, the
room that shift leaves the same path. Port drivers are BUFx2_ASAP7_75t_L and loads are 10 fF.

Floorplan
---------

Core size
~~~~~~~~~

The grant banks follow CHANNELS/8, so belel_urx has 16 SRAMs and belel_urx_c64 has the 18 that the
requirements name for 64 channels.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count, 48 / 64
     - Area, 48 / 64 (um2)
     - Use
   * - fakeram_256x64
     - 16.72 x 42.0
     - 10 / 12
     - 7,022.4 / 8,426.9
     - session contexts S0 to S3, grant banks G0 to G5 (G0 to G7 at 64)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4 / 4
     - 5,617.9 / 5,617.9
     - burst buffer B0 to B3
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2 / 2
     - 561.8 / 561.8
     - MAC FIFO F0 and F1, 64 bits of the beat each
   * - total
     - 
     - 16 / 18
     - 13,202.1 / 14,606.6
     - 

The first estimate was 48,000 cells and 8,000 um2, of which about 10,000 flops, and a core of about 195 x 214 um.
Synthesis at 48 channels gave 64,801 cells, 14,616 of them registers, and 22,254.9 um2 with the macros (run
syn03), so the core is sized from the synthesized netlist. The scan swap adds 0.073 um2 a register (DFFHQNx1 to
SDFHx1). The 64-channel layouts up to run final03 gave 56.1% at global placement on a core of 205.2 x 225.72 um
(46,318 um2), which leaves about 925 um2 for the tap cells and the buffers of the floorplan repair beyond the
synthesized area and the swap. We take the same figure at 48 channels.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after synthesis
     - 9,052.8
   * - scan swap, 14,598 registers
     - 1,065.7
   * - tap cells and floorplan buffers, as at 64 channels
     - about 925
   * - macros
     - 13,202.1
   * - total
     - about 24,246

At 56% the core needs about 43,300 um2. The core height is set by the macro rows. The north and south rows are
84 um high and the middle band between them must be at least 40 um, so the core must be at least 208 um high.
Both levels keep 836 rows (225.72 um), so the middle band is 57.5 um, and the width follows the area.

.. list-table::
   :header-rows: 1

   * - Level
     - Sites
     - Core (um)
     - Aspect
     - Die (um)
     - Utilization at global placement
   * - belel_urx
     - 3,550
     - 191.7 x 225.72 (43,270 um2)
     - 1.18
     - 196.02 x 230.04 (45,092 um2)
     - 56.4% (run final05)
   * - belel_urx_c64
     - 3,840
     - 207.36 x 225.72 (46,805 um2)
     - 1.09
     - 211.68 x 230.04 (48,694.9 um2)
     - 55.9% (run c64final01)

The die adds a pin ring of 2.16 um to the core. The 64-channel core is 290 sites wider for its two more grant
banks and the 2,582 cells that synthesis adds at 64 channels, and Belel-URX floorplan, power grid and scan
derives its width from the 48-channel layout. Its die stays under the outline goal of 48,700 um2 of its locked
limits, as the 48-channel die does under 45,100 um2. Hold buffers (about 5,000 of 0.073 um2) and the clock tree
come after placement and add about one point.

Placement
~~~~~~~~~

::

             north: core_clk, core_rst_n, ts_*, scan_*, test_mode
   +-------------------------------------------------------------+
   | [S0 S1|  |S2 S3]   tracker         [B0|  |B1] [B2|  |B3]    |
   |  session contexts                   burst buffer            |
   |-------------------------------------------------------------|
 W | [F0|  |F1] parser -> extract -------------------> release   | E
   |  MAC FIFO                       correlator                  |
   |-------------------------------------------------------------|
   | ahb, regs   map builder        [G0 G1|  |G2 G3] [G4 G5|  ]  |
   |                                   grant banks               |
   +-------------------------------------------------------------+
             south: map_*, ahb_*, hclk, hresetn

Every macro stands upright with its pins on the side that faces the logic, in R0 for pins to the west and MY for
pins to the east. Every SRAM has all its pins on one long edge (M4), with the read data at its south end and the
address, enables and clock at its north end. The floorplan script finds the macros by master and instance path
and places them in index order.

* The north and south macro rows sit flush with the core edges, so all the spare height goes to the middle band.
  A column pair is two columns of macros, mirrored to face one shared channel.
* North-west, the session contexts as two stacked pairs (S0 over S1, S2 over S3) across a 12 um channel, with the
  tracker below them at the head of the band.
* North-east, the burst buffer as two column pairs of one 84 um macro each (B0 facing B1, B2 facing B3), each
  across a 10 um channel and flush with the east core edge.
* South-east, the grant banks as columns of stacked pairs flush with the east core edge, with the correlator
  above them, three columns at 48 channels and four at 64. Column k holds bank 2k over bank 2k + 1, so the first
  bank of a column is the one nearer the band. The first two columns face each other across a 10 um pin channel,
  and at 64 channels the third and fourth do the same. At 48 channels the third faces east onto a 10 um channel
  of its own along the core edge. The grant block is 74.2 um wide at 48 channels and 90.9 um at 64, where it
  matches the burst buffer, so their channels line up across the band at 64 channels only.
* West, the FIFO's two regfiles side by side at the west end of the band, both R0 with their pins toward the MAC
  edge registers, each facing its own 10 um channel. The mac_clk region surrounds them.
* The 128-bit west-to-east path runs in the middle band, which holds no macro but the FIFO.

The sketch shows belel_urx. At 64 channels its grant row reads ``[G0 G1|  |G2 G3] [G4 G5|  |G6 G7]``. The
floorplan script finds the grant banks by master and instance path (u_grant_store), takes half their number,
rounded up, as the columns, and works out the grant block's width from the macro size, so the same script places
six to ten banks without a setting of its own.

The plan flipped the lower grant bank of each column north to south, so that its read pins would sit next to
those of the bank above it. The flow keeps every macro upright, so the read pins of a lower bank sit at its south
end, furthest from the look-ahead. The stage report gives each bank's longest wire from its read data pins to the
look-ahead registers and the worst setup path through its read data at the slow corner. At 64 channels, in the
routed layout of run c64final01 with the flow's own extraction, these are:

.. list-table::
   :header-rows: 1

   * - Bank
     - Column, place
     - Wire to the look-ahead (um)
     - Read path slack at SS (ps)
   * - 0
     - 0, upper
     - 50.4
     - +427.9
   * - 1
     - 0, lower
     - 77.3
     - +409.5
   * - 2
     - 1, upper
     - 60.4
     - +428.3
   * - 3
     - 1, lower
     - 87.4
     - +418.3
   * - 4
     - 2, upper
     - 97.8
     - +418.3
   * - 5
     - 2, lower
     - 124.8
     - +419.0
   * - 6
     - 3, upper
     - 107.8
     - +417.4
   * - 7
     - 3, lower
     - 134.8
     - +404.0

Bank 7, the lower macro of the easternmost column, is the furthest and keeps the least slack, within 2.2 ps of
the least of the six banks at 48 channels. The read paths end in the look-ahead registers, which have the rest of
the cycle after the macro's access, so the fourth column costs wire and not the cycle.

Macro halos are 2 um. Every pin side faces a channel at least 8 um wide with placement rows. The rows hold the
hold buffers that the SRAM inputs need, since every SRAM input has 50 ps of hold at every corner, about three
buffers an input at the fast corner with the SRAM on its register tree. There are 1,580 SRAM inputs at 48
channels, so we budget about 5,000 hold buffers. A 42 um column of an 8 um channel has 336 um2 of rows for the
148 inputs of two facing 256x64 macros, about 32 um2 of buffers. Signals route on M2 to M7, and M1 carries only
cell pins and rails, which keeps to the M1 to M7 of the requirements.

The SRAMs' clock pins hang on the register tree of their domain, not on a separate macro tree, so their clock
arrives with the flops' and the hold buffers stay few.

Power grid and IR drop
----------------------

The supplies are VDD and VSS. M1 and M2 carry the rails along every row, M5 to M7 carry the straps, and the
block's supply pins are straps on M8 and M9, which signals never use. M5 straps cross the SRAMs' M4 supply pins in
a macro grid. The strap widths and pitches are given in Belel-URX floorplan, power grid and scan, section Power
grid.

Power
~~~~~

Sign-off takes the power of the routed netlist with extracted parasitics at the slow corner in functional mode,
with the activity of the testbench's workload run. The first two tables give belel_urx, run full07 on the layout
of run final05. The activity comes from a simulation without cell delays, so glitches are not counted.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - clock network (tree buffers, SRAM clock buffers, OCC gates and selects)
     - 528
     - 3.29
     - 4.10
     - 0.11
     - 7.49
   * - registers
     - 14,823
     - 14.98
     - 0.32
     - 0.34
     - 15.64
   * - combinational logic
     - 65,676
     - 1.43
     - 1.99
     - 0.64
     - 4.06
   * - SRAMs, their Liberty views (estimate)
     - 16
     - 47.27
     - 0.04
     - 2.06
     - 49.38
   * - SRAMs, the requirements' figures added (estimate)
     - 
     - 
     - 
     - 
     - 29.00
   * - block (estimate)
     - 
     - 66.97
     - 6.45
     - 3.14
     - 105.57

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Liberty, each (mW)
     - Requirements, each (mW)
     - Total (mW)
   * - fakeram_256x64
     - 10
     - 2.82
     - 1.5
     - 43.2
   * - fakeram_256x128
     - 4
     - 2.82
     - 3.0
     - 23.3
   * - fakeregfile_128x64
     - 2
     - 4.94
     - 1.0
     - 11.9
   * - SRAMs
     - 16
     - 49.4 in all
     - 29.0 in all
     - 78.4

Every SRAM figure is an estimate. The Liberty views belong to the kit's abstract SRAM model and are characterized
at one typical corner (0.7 V, 25 C), which the slow-corner analysis takes as it stands. Sign-off adds the
requirements' figure for each macro (1.5 mW a 256x64, 3 mW a 256x128 and 1 mW a two-clock macro) to the Liberty
power of every instance, so the total of 105.6 mW counts the SRAMs twice. The standard cells (27.2 mW) rest on
the kit's slow-corner libraries and the workload's activity. Without the added figures the block draws 76.6 mW,
and with the requirements' figures in place of the Liberty power it would draw 56.2 mW.

The plan estimated 44 mW, made of the requirements' 29 mW for the SRAMs and about 15 mW for the standard cells.
The SRAMs' own Liberty power was not in it. The standard cells draw 27.2 mW rather than 15 mW because the plan
counted the clock tree and the register clock pins as switched capacitance only, about 6 mW, and left out the
internal power of the registers. A register draws 1.04 uW of internal power at 1 GHz even when its output never
changes (the mean, scaled to 1 GHz, of the 7,845 SDFHx1 registers whose output stayed still through the
workload), so the registers alone take 15.6 mW.

belel_urx_c64 was measured the same way in its whole sign-off, run c64full01 on the layout of run c64final01.

.. list-table::
   :header-rows: 1

   * - Group
     - belel_urx, full07 (mW)
     - belel_urx_c64, c64full01 (mW)
   * - clock network
     - 7.5
     - 7.6
   * - registers
     - 15.6
     - 16.0
   * - combinational logic
     - 4.1
     - 4.5
   * - standard cells
     - 27.2
     - 28.1
   * - SRAMs, their Liberty views (estimate)
     - 49.4
     - 55.0
   * - SRAMs, the requirements' figures added (estimate)
     - 29.0
     - 32.0
   * - block (estimate)
     - 105.6
     - 115.1

belel_urx_c64 draws 9.5 mW more than belel_urx. Its two extra fakeram_256x64 add 5.6 mW of Liberty power and
3.0 mW of the requirements' figures, and the standard cells add 0.9 mW. Without the added figures belel_urx_c64
draws 83.1 mW, and with the requirements' figures in place of the Liberty power it would draw 60.1 mW.

IR drop
~~~~~~~

The limit is 3% of 0.63 V, 18.9 mV on each rail at both levels, measured from the block's supply pins at the slow
corner. We give half of it to the rails and vias up to M5 and half to the straps. Sign-off takes the static drop
at the block's full power (105.6 mW in belel_urx and 115.1 mW in belel_urx_c64), with each rail fed from an
ideal supply at its M9 pin shapes, nine in belel_urx and ten in the wider belel_urx_c64. The drop therefore
covers the requirements' SRAM figures with the Liberty power on top, and it is an estimate too.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Rail
     - Worst drop (mV)
     - Share of 0.63 V
     - Place
   * - belel_urx, full07
     - VDD
     - 12.2
     - 1.93%
     - lower MAC FIFO register file (u_mac_fifo/u_ram_low)
   * - belel_urx, full07
     - VSS
     - 12.6
     - 2.00%
     - lower MAC FIFO register file (u_mac_fifo/u_ram_low)
   * - belel_urx_c64, c64full01
     - VDD
     - 12.1
     - 1.92%
     - lower MAC FIFO register file (u_mac_fifo/u_ram_low)
   * - belel_urx_c64, c64full01
     - VSS
     - 12.5
     - 1.98%
     - lower MAC FIFO register file (u_mac_fifo/u_ram_low)

In belel_urx the block draws 168 mA at 0.63 V, on average 2.4 W/mm2 of the core, and belel_urx_c64 draws 183 mA,
2.5 W/mm2. The MAC FIFO is the densest place at both levels. Each of its register files draws 5.9 mW (4.94 mW from
Liberty and 1 mW added) over 281 um2, about 21 W/mm2, and the worst drop of both rails lies at the lower one. The
extra power of belel_urx_c64 lies mostly in its two added grant banks, away from the FIFO, and its worst drop is
0.1 mV lower than that of belel_urx on each rail. The burst buffer draws 23.3 mW over its 5,618 um2 of macros,
about 4.1 W/mm2. The run reports the whole drop only, not its split between the rails and the straps. The chip's
own drop down to the block's pins comes on top of the block's and must be budgeted at the chip level (Belel-URX
integration notes, section Power).

Timing budgets
--------------

All targets hold at SS, 0.63 V and 100 C, hold also at FF, in every mode, with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup uncertainty
     - 3% of each period (core 30 ps, mac 38.4 ps, hclk 120 ps, ts 2.93 ns, scan 300 ps)
   * - hold uncertainty
     - 10 ps
   * - MAC bus input delay
     - 560 ps of 1,280
   * - MAP link
     - 400 ps input and output
   * - reassembly link
     - 500 ps output, 450 ps input
   * - AHB-Lite
     - 2.0 ns input and output
   * - timestamp input delay
     - 35% of the capturing clock's period, 34.18 ns on ts_clk in func, 3.5 ns on scan_clk in capture
   * - every port in shift
     - 3.0 ns input and output
   * - scan_out in func and capture
     - 7 ns, hold cut
   * - skew
     - 80 ps in each domain
   * - insertion delay, core_clk and mac_clk
     - 350 ps from the port to the flops, OCC included
   * - SLVT cells
     - at most 28%
   * - oldest-grant refill path
     - 650 ps (see The two loops)

The insertion delay splits into about 70 ps for the port buffer, clock gate and select of the OCC, and about 250 ps
for the tree, wired on M5 and built from SLVT buffers (BUFx12, BUFx8 and BUFx4), which leaves 30 ps. LVT is the
base flavour and SLVT is used where timing needs it. For belel_urx, sign-off run full07 and the project's own
checks found every target of the table but the last met on the layout of run final05. For belel_urx_c64, sign-off
run c64full01 and the own checks found the same on the layout of run c64final01. No check measures the refill path
against its 650 ps, and it is timed against the whole cycle only, where the grant store's worst path keeps +65.8 ps
(run final05). The measured clock figures are in Belel-URX integration notes, section Clocks, and the slack in the
table of runs.

Sizing by CHANNELS
------------------

CHANNELS is a multiple of eight from 48 to 80, planned at 64. Each level sets it by the define URX_CHANNELS of its
design description, which the testbench, synthesis and the flow all read: 64 for belel_urx_c64 and
belel_urx_c64_eco, and 48 for belel_urx, which is also the value without the define. The grant banks follow it as
CHANNELS/8, and channel c lives in bank c/8 at address {c mod 8, slot}. The channel field is seven bits wide at
every size. Each channel adds a head pointer and a count, their select and the missing scan's state. The other units
do not change. The ID register carries CHANNELS in bits [15:8] (Belel-URX interface, section Registers).

The requirements estimate about 48,000 cells at the planned 64 channels, on the idea that the channel count moves
the size most. It does not. On the current RTL belel_urx_c64 synthesizes to 68,475 cells, 15,175 of them
registers, 43% over the estimate, and belel_urx to 65,893 cells and 14,823 registers (runs c64final01 and
final05). The 16 channels between them cost 2,582 cells (3.9%) and 352 registers. The rest of the block does not
depend on the channel count. The correlator is about 38% of the logic, the 64-entry release queue is large (see
Open points), and the flops number about 15,000 against the 10,000 first estimated. No count in the accepted range
therefore comes near 48,000 cells.

The figures below are at the slow corner with LVT and SLVT cells, and the slack is an estimate with ideal clocks,
before repair.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - 48
     - 56
     - 64
     - 80
   * - level
     - belel_urx
     - none
     - belel_urx_c64
     - none
   * - grant banks
     - 6
     - 7
     - 8
     - 10
   * - SRAMs
     - 16
     - 17
     - 18
     - 20
   * - cells after synthesis
     - 65,893
     - not synthesized
     - 68,475
     - not synthesized
   * - registers after synthesis
     - 14,823
     - not synthesized
     - 15,175
     - not synthesized
   * - cells after synthesis, RTL before the expiry timer (syn03)
     - 64,801
     - not synthesized
     - 67,297
     - not synthesized
   * - registers after synthesis, same RTL
     - 14,616
     - not synthesized
     - 14,967
     - not synthesized
   * - area with macros after synthesis, same RTL (um2)
     - 22,254.9
     - not synthesized
     - 23,967.5
     - not synthesized
   * - worst slack after synthesis, same RTL (ps, estimate)
     - -220
     - not synthesized
     - -286
     - not synthesized
   * - cells after synthesis, first full RTL (syn02)
     - 55,468
     - 55,532
     - 57,012
     - not synthesized
   * - macro area (um2)
     - 13,202
     - 13,904
     - 14,607
     - 16,011
   * - SRAM inputs
     - 1,580
     - 1,654
     - 1,728
     - 1,876
   * - SRAM power (mW, estimate)
     - 29
     - 30.5
     - 32
     - 35
   * - wire allowance, bank to look-ahead (um)
     - 110
     - 110
     - 110
     - 150
   * - missing scan bound (core cycles)
     - 384
     - 448
     - 512
     - 640

From 48 to 64 channels the RTL before the expiry timer moved by 2,496 cells (3.7%), and the first full RTL by
1,544 (2.7%). belel_urx, release 1.0, has 48 channels, the count whose synthesis comes nearest the first
estimate, and is planned at about 65,000 cells. belel_urx_c64 has the chip plan's 64 channels a slice. The
size check of the sign-off plans twice the first estimate, 96,000 cells, at both levels, because synthesis
settings alone move the count by about half, and it fails above 144,000. That figure is not the plan.

Both levels keep the core height of 225.72 um, because the two macro rows and the band set it, so the width
follows the area (see Core size). At ten banks the grant row would take a fifth column with a channel of its own,
and the refill wire would grow to 150 um, which costs about 25 ps of the refill budget's margin.

Clock gating
------------

belel_urx_c64_cg is the 64-channel level with clock gates in front of its register banks and its SRAMs. It
builds from rtl/ with the define URX_CLOCK_GATING, which no other level reads, and its function is that of the RTL
at 64 channels, cycle for cycle at every port in every mode. Ports, pins, pin order and outline are those of
belel_urx_c64_eco, so its views replace that level's in the chip. Placement, the clock tree and the routes are
new.

In belel_urx_c64_eco the clock network and the registers take 23.7 mW of the 28.2 mW of standard cells on the
workload run, and the SRAMs' Liberty views charge their clock power on every edge, accessed or not. The gates
stop both where a bank or a macro has nothing to do in a cycle.

Register gates
~~~~~~~~~~~~~~

Synthesis infers the register gates from the load enables of the RTL, by a setting of this level alone. Every
gate is an ICGx8DC_ASAP7_75t_SL and drives 8 to 24 bits that share one enable, since a leaf cluster of the
released 64-channel tree holds 24 to 27 registers (433 of its 592 leaf buffers). The DC cells of 2.67 to 8 have
one area and one clock pin (5.94 fF), and the x8 needs no buffer behind a bank whose bits lie up to about 60 um
apart. The control flops of both OCCs and every synchroniser stay ungated. Synthesis ties SE low, and the flow
joins it to scan_en when it swaps the scan flops.

The counts below are those of ``make LEVEL=belel_urx_c64_cg gating-report`` on the synthesized netlist
(``build/c64_cg/flow/syn/belel_urx.v``), which traces every register's clock pin back through buffers and
inverters to the first gate. Units without a gate (u_regs, u_timestamp, the OCCs and the reset synchronisers)
are summed in the last unit row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gated
     - Ungated
     - Gated share
     - Gates
     - Bits a gate, largest / mean
     - Macro gates
   * - u_correlate
     - 4,630
     - 3,565
     - 1,065
     - 77.0%
     - 162
     - 23 / 22.0
     - 0
   * - u_release
     - 3,901
     - 2,847
     - 1,054
     - 73.0%
     - 153
     - 23 / 18.6
     - 0
   * - u_session
     - 1,448
     - 1,321
     - 127
     - 91.2%
     - 62
     - 23 / 21.3
     - 4
   * - u_mac_fifo
     - 1,146
     - 40
     - 1,106
     - 3.5%
     - 3
     - 16 / 13.3
     - 4
   * - u_burst_buffer
     - 1,128
     - 512
     - 616
     - 45.4%
     - 64
     - 8 / 8.0
     - 4
   * - u_grant_store
     - 904
     - 180
     - 724
     - 19.9%
     - 9
     - 20 / 20.0
     - 8
   * - u_extract
     - 772
     - 752
     - 20
     - 97.4%
     - 35
     - 23 / 21.5
     - 0
   * - u_map
     - 176
     - 113
     - 63
     - 64.2%
     - 7
     - 19 / 16.1
     - 0
   * - u_ahb
     - 84
     - 64
     - 20
     - 76.2%
     - 4
     - 16 / 16.0
     - 0
   * - u_parser
     - 57
     - 49
     - 8
     - 86.0%
     - 3
     - 17 / 16.3
     - 0
   * - u_regs, u_timestamp, OCCs, reset synchronisers
     - 962
     - 0
     - 962
     - 0%
     - 0
     - 
     - 0
   * - block
     - 15,208
     - 9,443
     - 5,765
     - 62.1%
     - 502
     - 23 / 18.8
     - 20

The count agrees with the synthesis log (502 clock gates for 9,443 bits) and with its register record. No gate
reaches 24 bits, because a wider bank is split evenly: each 45-bit key of the early-burst table takes one gate of
23 bits and one of 22, and each 36-bit release queue entry two gates of 18. The nine groups below hold 8,466 of
the gated bits. Their enables are read from the RTL of build/c64_cg/src/rtl.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Gates
     - Enable
   * - u_correlate
     - early-burst table keys (entry_channel, entry_sid, entry_minislot), 64 entries of 45 bits
     - 2,880
     - 128
     - create for that entry (create & create_index == e)
   * - u_release
     - release queue fields (queue_kind, queue_channel, queue_sid, queue_head, queue_tail, queue_truncated), 64
       entries of 36 bits
     - 2,304
     - 128
     - push into that entry (push & queue_write == entry)
   * - u_session
     - payload delay beats (u_payload/beat_data, beat_side), 8 of 135 bits
     - 1,080
     - 48
     - push into that beat (push, at beat_write)
   * - u_extract
     - beat slots (slot_data with slot_eop, slot_empty, slot_error), 4 of 134 bits
     - 536
     - 24
     - intake into that slot, or a shift of the slots by drop
   * - u_burst_buffer
     - slot tables (last_line, last_empty), 64 slots of 8 bits
     - 512
     - 64
     - the closing write of that slot (buf_wr_valid & buf_wr_close, at buf_wr_slot)
   * - u_release
     - output FIFO (fifo_data, fifo_desc), 3 entries of 160 bits
     - 480
     - 21
     - fifo_push into that entry
   * - u_correlate
     - input stage (in_word, spare_word), 183 bits each
     - 366
     - 16
     - ~in_valid | in_pop for in_word, in_take while in_word is held for spare_word
   * - u_grant_store
     - look-ahead (ahead), three grants of 60 bits
     - 180
     - 9
     - a refill from the bank, an append to the channel in work (snoop) or a retirement shift into that register
   * - u_session
     - verdict queue (u_payload/verdict), 8 of 16 bits
     - 128
     - 8
     - verdict_valid, at verdict_write

The synthesis log counts 2,046 ungated bits in sets of fewer than eight and 451 with a late or untimed enable.
The other 3,268 ungated bits load in every cycle or are excepted (the OCC control flops and the synchronisers).
The largest ungated groups are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Why no gate
   * - u_mac_fifo
     - sideband array (sideband), 128 entries of 7 bits
     - 896
     - each entry's write enable covers 7 bits
   * - u_grant_store
     - head pointers (5 bits) and counts (6 bits) of 64 channels
     - 704
     - sets under eight bits, since the count also loads alone on an append
   * - u_correlate
     - entry_tail (6 bits), entry_age (2 bits) and the entry flags (valid, truncated, dying, complete) of 64
       entries
     - 768
     - sets under eight bits
   * - u_regs
     - event counters (counter[n].value_q), 20 of 32 bits
     - 640
     - the RTL adds the step in every cycle and has no load enable
   * - u_release
     - item counts of 64 channels (g_channel[c].items)
     - 448
     - load in every cycle
   * - u_release
     - reassembly output and cut-through skid (rsm_data, rsm_desc, cut_data_q, cut_desc_q, cut_spare_data,
       cut_spare_desc)
     - 480
     - the enables start at rsm_ready, whose input delay is 450 ps
   * - u_burst_buffer
     - slot links (next_slot), 64 of 6 bits
     - 384
     - sets under eight bits
   * - u_timestamp
     - timestamp register, Gray code and its synchroniser
     - 132
     - loads in every cycle, and the synchroniser is excepted

Macro gates
~~~~~~~~~~~

Each SRAM clock, and each clock of the two FIFO macros, passes through its own urx_icg with DRIVE 8
(ICGx8DC_ASAP7_75t_L), enabled by that port's access in that cycle. Its test enable is tied low in the RTL and
joins scan_en with the register gates. The macro keeps its own enable input (ce_in, wen_in or ren_in). A fakeram
holds rd_out and the FIFO's read port holds rdata in a cycle without a clock edge, so a gate enabled by exactly
the access changes nothing at the macro's outputs.

.. list-table::
   :header-rows: 1

   * - Macros
     - Gates
     - Clock
     - Enable
   * - session contexts, 4 fakeram_256x64
     - u_session/g_context[i].u_ctx/u_clock_gate
     - core_clk
     - a header record's read, a write-back or a register access to macro i (enable)
   * - grant banks, 8 fakeram_256x64
     - u_grant_store/bank[b].u_ram/u_clock_gate
     - core_clk
     - the scan's read, the look-ahead refill or a MAP append on bank b (scan_here | fetch_here | app_here)
   * - burst buffer, 4 fakeram_256x128
     - u_burst_buffer/line[m].u_ram/u_clock_gate
     - core_clk
     - a write or a read of macro m (write_here | read_here)
   * - MAC FIFO write ports, 2 fakeregfile_128x64
     - u_mac_fifo/u_ram_low/u_write_gate, u_mac_fifo/u_ram_high/u_write_gate
     - mac_clk
     - write_enable
   * - MAC FIFO read ports, 2 fakeregfile_128x64
     - u_mac_fifo/u_ram_low/u_read_gate, u_mac_fifo/u_ram_high/u_read_gate
     - core_clk
     - read_enable

A macro gate drives one clock pin of 25 fF and its wire. Into 35 fF the x8DC cell gives about 54 ps of rise slew
and 37 ps of delay at SS, where the x1 cell gives about 270 ps of slew, so the wrapper takes the drive as a
parameter. The power that a gate saves is that of the kit's abstract SRAM model, which charges 1.345 pJ at every
edge of a 256x64. A compiler macro with CE low draws less clock power than this model charges, so the SRAM power
of this level is an estimate like that of the released levels.

Test enable by mode
~~~~~~~~~~~~~~~~~~~

Every register and macro gate has its SE on scan_en. The OCC's own gate keeps SE at 0, because its enable alone
must decide the capture pulses (see On-chip clock controllers).

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - SE of register and macro gates
     - SE of the OCC gates
     - Gates
   * - func
     - 0
     - 0
     - 0
     - follow their enables
   * - shift
     - 1
     - 1
     - 0
     - every register and macro gate is open, and every gated register and macro is clocked by scan_clk
   * - capture
     - 0
     - 0
     - 0
     - run on the enables loaded by the scan, and the OCC's two pulses pass them

In shift the chains and their lengths are those of an ungated block, and every macro is clocked at each shift
edge. In capture a gate's enable comes from registers that the scan has loaded, so it is launched and captured at
speed like any functional path. The four gates of u_ahb are on hclk and pass the one scan_clk pulse that the hclk
domain gets in capture.

The timer passes no edge through a gate whose SE is held at 1 by case analysis. The shift constraints, which the
flow's hold repair and the sign-off both read, therefore hold the scan flops' SE pins at 1 instead of the scan_en
port and leave the gates' SE free, so every gated register and SRAM is clocked by scan_clk in shift.

Clock tree
~~~~~~~~~~

The tree builder treats a register gate's clock pin as a sink of a leaf-level buffer and balances the ungated
registers to the gated level, mostly by one more buffer above their leaf. A register gate therefore stands one
stage below a leaf-level buffer, among its registers, and drives them with no buffer behind it. An SRAM gate
stands at its macro's clock pin and has a BUFx12 of its own, placed beside the nearest leaf-level buffer that
feeds register gates and fed from that buffer's input net. The gate thus gets its edge at the time of a register
gate however far its macro is from the leaf. The OCC gate and select stay at the head of their domain.

The figures are late arrivals at SS in functional mode with extracted parasitics, on the routed layout of run
cgfull03 for this level and on the sign-off database of belel_urx_c64_eco.

.. list-table::
   :header-rows: 1

   * - core_clk stage
     - belel_urx_c64_eco (ps)
     - belel_urx_c64_cg (ps)
   * - port, OCC gate and select, at the select's output
     - 52.5
     - 49.8
   * - trunk, at the inputs of the leaf-level buffers (for this level, those that feed register gates)
     - 219.9 to 233.1
     - 195.3 to 250.1 (median 232.6)
   * - leaf-level buffers, at their outputs
     - 258.0 to 271.1 (at the registers)
     - 231.2 to 284.4
   * - registers, behind a register gate or a second leaf buffer
     - up to 271.1
     - 284.5 to 313.4 (median 297.7)
   * - SRAM gate buffers, at their inputs
     - no gates
     - 228.6 to 248.3
   * - SRAM clock pins
     - 268.5 to 302.3
     - 294.0 to 326.3
   * - insertion, latest sink, against 350
     - 302.1
     - 326.3
   * - skew, against 80
     - 44.1
     - 41.8

On mac_clk the insertion is 263.3 ps and the skew 33.9 ps, against 251.5 and 22.4 ps of belel_urx_c64_eco when
the FIFO write clocks are counted (the project's clock check counted them from this level on, see
doc/verification.rst). An SRAM pin comes 64 to 78 ps after the input of its gate's buffer (buffer, wire to the
macro, gate and pin), against 41 to 74 ps (median 64) from a leaf buffer's input to the registers behind its
register gates, so the SRAMs are the latest sinks by up to 13 ps. The latest is grant bank 5, whose buffer is
fed from a trunk net that arrives 15 ps after the median.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A gate's enable is checked against the clock at the gate, one stage ahead of its registers, so the enable loses
that stage of the cycle. From the floorplan to the tree every gate's clock pin has a latency of -50 ps, the
planned gate-to-register latency, so that placement and its repair time the enables with that margin. The
latency comes off before the tree is built, and the enables are judged again after it. An enable that still
fails is to be left ungated by a named exception in synthesis, with its reason, and synthesized again. None
failed: the worst enable path at SS after routing has 56.2 ps of slack, into u_extract/clockgate$_11.

Power targets
~~~~~~~~~~~~~

The sign-off takes power at SS in functional mode on the workload run, and adds the requirements' SRAM figures
(32 mW at 64 channels) to the SRAMs' own Liberty power (55.0 mW in belel_urx_c64_eco). We call the block's power
less both SRAM figures its standard-cell power.

* Standard cells, at most 22.5 mW, 20% under the 28.15 mW of belel_urx_c64_eco, because this part of the
  estimate follows real cell models. The gates must save 5.7 mW net of their own power and of their enable
  logic. In the workload run of release 1.0, gating only the registers with a load enable would save at most
  17.8 mW (see Open points), so the target asks for about a third of that bound.
* Block, at most 100 mW by the sign-off's estimate. With the standard cells at 22.5 mW and the requirements'
  32 mW, 100 mW leaves 45.5 mW for the SRAMs' Liberty power, 9.5 mW (17%) under belel_urx_c64_eco, so the
  macros, weighted by their Liberty power, must go unclocked in somewhat more than 17% of their cycles on the
  workload.

The project's power report gives these figures at SS, release 1.2 in run power01 and this level in run power02 on
the layout of its sign-off run cgfull01 (estimates wherever the SRAMs count):

.. list-table::
   :header-rows: 1

   * - mW
     - belel_urx_c64_eco, workload
     - belel_urx_c64_cg, workload
     - belel_urx_c64_eco, idle
     - belel_urx_c64_cg, idle
   * - clock network, gates included
     - 7.82
     - 7.18
     - 7.82
     - 6.96
   * - registers
     - 16.00
     - 7.60
     - 16.15
     - 6.59
   * - combinational logic
     - 4.54
     - 4.23
     - 1.55
     - 1.38
   * - standard cells, target at most 22.5 on the workload
     - 28.35
     - 19.01
     - 25.52
     - 14.93
   * - SRAMs, Liberty power
     - 54.96
     - 9.48
     - 54.95
     - 3.63
   * - SRAMs, the requirements' figures
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - block, target at most 100 on the workload
     - 115.32
     - 60.49
     - 112.48
     - 50.56

The sign-off's own estimate of the workload gives 115.19 mW for release 1.2 (ecofull01) and 60.99 mW for this
level (cgfull01), with 18.96 mW of standard cells. Both targets are met. The idle run holds the resets released,
the timestamp counting and no traffic (checks/power/idle_tb.sv).

Open points
-----------

The channel count for the chip, open in release 1.0, is closed by belel_urx_c64. These points remain.

* The 64-entry release queue takes about 6,400 cells. Keeping its entries with the early-burst table, one per
  slot, would save most of them, and needs a change of the architecture with its own review.
* The released levels have no functional clock gating, since the two OCC gates are their only clock gates
  (belel_urx_c64_cg has it, see Clock gating). In the workload
  run of full07 a register's output changes in 2.7% of its clock cycles on average. The registers draw 14.7 mW
  of internal power that their clock alone causes (see Power), and the 452 leaf buffers of the clock tree with
  their nets draw 6.6 mW. Ideal gating, which stops each register's clock in every
  cycle in which its output stays the same, would save 14.3 mW and 6.1 mW of these, 20.4 mW in all. That is
  19.4% of the 105.6 mW, and 75% of the 27.2 mW of the standard cells. Gating only the 12,836 registers to which
  synthesis gave a load enable would save 17.8 mW (16.8%). Both figures are upper bounds, because a gate opens for
  its whole group whenever one register of it loads, and the gates and their enable logic are not counted. The
  MAC bus carried a beat in 65% of its cycles in that run.
