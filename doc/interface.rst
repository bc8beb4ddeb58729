Belel-URX interface
===================

Belel-URX is one slice of the upstream receive path. It takes L2TPv3 pseudowire frames from one 100GbE MAC, checks
the sequence numbers of each session, cuts the DOCSIS burst segments out of the payload, matches every burst with
the grant issued for it, and hands the bursts to reassembly in grant order. This note gives everything that can be
seen at the ports and registers. Byte 0 of a 128-bit beat is always bits [127:120], and multi-byte fields are big
endian.

Ports
-----

Every data port is registered at the block edge. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - core_clk
     - in
     - 1
     - 
     - north
     - core clock, 1.0 GHz, through the core OCC
   * - core_rst_n
     - in
     - 1
     - core_clk
     - north
     - core reset, active low
   * - mac_clk
     - in
     - 1
     - 
     - west
     - MAC clock, 781.25 MHz, through the MAC OCC
   * - mac_rst_n
     - in
     - 1
     - mac_clk
     - west
     - MAC-side reset, active low
   * - mac_rx_valid
     - in
     - 1
     - mac_clk
     - west
     - beat valid, also low between the beats of a frame. The MAC bus has no ready
   * - mac_rx_sop, mac_rx_eop
     - in
     - 1 each
     - mac_clk
     - west
     - first and last beat of a frame
   * - mac_rx_empty
     - in
     - 4
     - mac_clk
     - west
     - unused bytes at the end of the eop beat, 0 on other beats
   * - mac_rx_error
     - in
     - 1
     - mac_clk
     - west
     - frame error, valid with eop
   * - mac_rx_data
     - in
     - 128
     - mac_clk
     - west
     - frame bytes
   * - map_valid, map_data
     - in
     - 1, 64
     - core_clk
     - south
     - MAP word
   * - map_ready
     - out
     - 1
     - core_clk
     - south
     - MAP word accepted when valid and ready are both high
   * - rsm_valid, rsm_data, rsm_desc
     - out
     - 1, 128, 32
     - core_clk
     - east
     - one beat of a burst, or a status beat, with its descriptor
   * - rsm_ready
     - in
     - 1
     - core_clk
     - east
     - beat taken when valid and ready are both high
   * - hclk
     - in
     - 1
     - 
     - south
     - AHB-Lite clock, 250 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - AHB reset, active low
   * - ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_wdata, ahb_ready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - south
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ahb_readyout, ahb_rdata, ahb_resp
     - out
     - 1, 32, 1
     - hclk
     - south
     - HREADYOUT, HRDATA, HRESP (1 is ERROR)
   * - ts_clk
     - in
     - 1
     - 
     - north
     - DOCSIS master clock, 10.24 MHz
   * - ts_rst_n
     - in
     - 1
     - ts_clk
     - north
     - timestamp reset, active low
   * - ts_value
     - in
     - 32
     - ts_clk
     - north
     - DOCSIS timestamp, one count per ts_clk cycle
   * - scan_clk
     - in
     - 1
     - 
     - north
     - scan clock, 100 MHz, test only
   * - test_mode, scan_en
     - in
     - 1 each
     - scan_clk
     - north
     - test mode and scan shift enable
   * - scan_in, scan_out
     - in, out
     - 12 each
     - scan_clk
     - north
     - scan chains 0 to 11

In functional mode test_mode and scan_en are held at 0. scan_out then follows the last flop of each chain and
carries no meaning, so the chip must not use it outside test.

Frame format
------------

A frame runs from the destination address to the end of the L2TPv3 payload. The MAC has removed the FCS. Frames
are 60 to 9,216 bytes long.

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Checked
   * - destination, source
     - 6 + 6
     - not checked
   * - 802.1Q tag (TPID 0x8100 and TCI), optional, at most one
     - 4
     - TPID only
   * - EtherType
     - 2
     - 0x0800 (IPv4) or 0x86DD (IPv6)
   * - IPv4 header
     - 20
     - version 4, IHL 5, protocol 115
   * - IPv6 header
     - 40
     - version 6, next header 115
   * - L2TPv3 session ID
     - 4
     - looked up in the session table
   * - sublayer
     - 4
     - bit 6 (0x40) of its first byte is S (sequence number valid), bit 7 (0x80) is V and is ignored, bytes 2
       and 3 are the sequence number
   * - segments
     - rest
     - see below

The first segment header therefore starts at byte 42 (IPv4), 46 (tagged IPv4), 62 (IPv6) or 66 (tagged IPv6).
No other field is checked. A frame that fails a check, that ends inside its header (untagged IPv6 under 62 bytes,
tagged IPv6 under 66), or that is shorter than 60 bytes is dropped whole and counted in DROP_PROTOCOL, so the
shortest frame accepted is 60 bytes.

Segments follow the sublayer back to back with no padding between them. Each has an 8-byte header and then its
data bytes.

.. list-table::
   :header-rows: 1

   * - Bits of the header (bit 63 is the first byte's top bit)
     - Field
   * - 63
     - F, the segment opens its burst
   * - 62
     - L, the segment closes its burst
   * - 61:48
     - LEN, data bytes that follow the header, 16 to 16,383
   * - 47:46
     - reserved, ignored
   * - 45:32
     - SID
   * - 31:24
     - reserved, ignored
   * - 23:0
     - start minislot

A burst is named by its SID and start minislot. It travels whole in one segment (F and L set) or split over
segments in consecutive frames of its session. The segment list ends at the end of the frame, at a header with
LEN 0, or when eight bytes or fewer are left. What follows is padding and is ignored, so a 60-byte frame with
no segment is legal. A segment with LEN from 1 to 15 is skipped and counted in DROP_SEGMENT, and the walk goes on
after it. A segment that runs past the end of its frame, or whose last byte is in the last beat of a frame with
mac_rx_error set, is delivered up to the frame's end and its burst is marked truncated.

MAP word
--------

MAP words arrive on the MAP link, one a cycle at most. A header word names the channel and the window end for the
grant words that follow it. A grant word gives one or more consecutive grants of equal length.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header word (bits 63:62 = 10)
     - Grant word (bits 63:62 = 11)
   * - 61:55
     - channel
     - reserved
   * - 54:33
     - window end, timestamp bits [25:4]
     - reserved
   * - 61:48
     - 
     - SID
   * - 47:24
     - 
     - start minislot of the first grant
   * - 23:20
     - 
     - IUC
   * - 19:12
     - 
     - minislots per grant, 1 to 255
   * - 11:8
     - 
     - number of grants minus one (1 to 16 grants)
   * - other
     - reserved
     - reserved

Grant i of a grant word starts at minislot start + i x length (modulo 2^24). Each grant is appended to the queue
of the channel of the last header word, with that header's window end. Words with bits 63:62 = 0x are ignored. A
grant word before any header word since reset, a header word whose channel is not below CHANNELS, or a grant for
a queue that already holds 32 grants is dropped and counted. A grant word after a dropped header word counts as
one before any header. map_ready is low while a grant word is being
expanded (one grant a cycle), while the channel's bank is busy, and while the core is in reset.

Minislot order is modular: minislot a lies after minislot b when (a - b) mod 2^24 is between 1 and 2^23 - 1.
Within one channel the grants must be issued in increasing minislot order.

Burst matching and release
--------------------------

Each frame belongs to one session, and each session to one channel, which the session context gives. A segment on
channel c is compared with c's oldest grant on start minislot and SID.

- A segment of the oldest grant's burst belongs to that grant. If the burst's first arriving segment finds c with
  nothing queued for release, the burst cuts through: all its segments go straight to release. Otherwise every
  segment of the burst is written to the burst buffer, and the burst is queued when its last segment has arrived.
  The burst's last segment retires the grant.
- A segment whose start minislot lies after the oldest grant's is early. It is written to the buffer and recorded
  in the early-burst table (64 entries). A first segment opens an entry, a continuation appends to the entry of
  its burst.
- Any other segment is dropped and counted: one before the oldest grant, a continuation with no entry, or one on a
  channel with no grant.
- When a grant becomes the oldest of its channel, by a retirement or by a MAP append to an empty queue, the table
  is searched for its burst. A complete burst is queued for release and the grant retires, at once on the channel
  in work and at the scan's next visit on another (section Stray early entries). A partial one becomes the oldest
  grant's buffered burst and takes the rest of its segments into the buffer. Entries of c that start before the
  new oldest grant are freed and counted as late, on a channel that is not in work as section Stray early entries
  gives.
- A grant whose window end plus the MISS_ALLOW setting has passed the timestamp retires as missing (the limit e
  has passed when (timestamp bits [25:4] - e) mod 2^22 lies between 1 and 2^21 - 1). A missing status beat is
  queued for it when none of its burst has arrived, or a full buffer dropped what had. Otherwise the burst is
  closed instead, a partly cut-through one by a truncated status beat and a partly buffered one with the
  truncated flag on its last beat. Such a burst counts in MISSING, TRUNCATED and BURSTS.
- A burst is marked truncated when a part of it was lost: its first segment was not accepted, a sequence gap
  came before one of its continuations, or one of its segments was cut short. A session with S clear has no gap
  flag, so a frame lost before a continuation leaves the burst unmarked. A continuation that arrives without its
  first segment starts with SOB and ends with TRUNCATED.
- The buffer holds 64 slots of 256 bytes. Every buffered segment starts a new slot, and a burst holds its slots,
  whether early, buffered for the oldest grant or queued, until release has read them.
- A full buffer drops the early or buffered segment, frees its burst's entry and counts it. After an early
  segment is dropped, a later segment of that burst that arrives once its grant is the oldest is still taken,
  and the burst leaves truncated. After a segment buffered for the oldest grant is dropped, the rest of that
  burst is dropped too and the grant retires as missing.
- A segment with the oldest grant's start minislot but another SID is dropped.
- While the table search for a channel's new oldest grant is pending, that channel's segments wait. A channel
  with no table entry has no search, so in-order traffic is never held.
- A channel counts as having something queued until the last beat of its queued burst has left the link.
- Early entries age by the expiry timer. The timer holds a step time (timestamp bits [25:4]). It steps when its
  step time plus MISS_ALLOW has passed the timestamp, by the same test as a grant's limit, and the timestamp of
  that cycle becomes the new step time. Every step raises the age of every open entry by one, up to two, and an
  entry opens with age 0, also in the cycle of a step. While ts_valid or CTRL[0] is low, and after a core reset
  until both are high, the timer does not step and its step time follows the timestamp. Ages are kept meanwhile.
- While its channel's grant queue is empty, an entry of age two is freed and counted in LATE, and its buffer
  slots return to the free list, within CHANNELS x 8 + 128 core cycles of the step as the core sees it (the
  timestamp reaches the core through its clock crossing). An entry of a channel with an empty queue therefore
  expires between MISS_ALLOW + 1 and 2 x (MISS_ALLOW + 1) timestamp units (of 16 counts) after its first segment,
  plus that bound, counting only the time in which ts_valid and CTRL[0] are high and with MISS_ALLOW held. A
  lower MISS_ALLOW takes effect at once and can bring the next step forward. Each time that either
  goes low adds up to one step period. An entry of a channel with grants waits for them, and one that lies after
  all of them expires once they retire. Nothing expires while ts_valid or CTRL[0] is low.
- A grant must be appended before the first segment of its burst arrives. A burst whose grant comes later has no
  guarantee: its early entry may expire first, and a continuation that arrives while its channel has no grant is
  dropped without marking the burst truncated.

Release sends one beat a cycle. Cut-through beats take priority over the queue at any beat, so beats of two
channels can interleave on the link. Within one channel, bursts leave in grant order and the beats of a burst
leave in order. Reassembly separates channels by the descriptor, which comes with every beat.

.. list-table::
   :header-rows: 1

   * - rsm_desc bits
     - Field
   * - 31
     - SOB, first beat of a burst
   * - 30
     - EOB, last beat of a burst
   * - 29
     - MISSING, status beat of a missing grant (SOB and EOB set, no data)
   * - 28
     - TRUNCATED, on the EOB beat of a burst that lost a part
   * - 27:24
     - EMPTY, unused bytes at the end of this beat's data
   * - 23:17
     - channel
   * - 16:14
     - reserved, 0
   * - 13:0
     - SID

Each segment starts a new beat, so a burst split over segments can have a partly filled beat before its end. A
status beat carries rsm_data 0 and EMPTY 15. The truncated status beat has SOB 0, EOB 1 and TRUNCATED 1.
rsm_valid, once high, stays high with the beat unchanged until rsm_ready is high.

Stray early entries
-------------------

An entry that starts before its channel's oldest grant is late. On the channel in work it is freed by the search
for the new oldest grant, as above. On a channel that is not in work it is freed by the missing scan. When the
scan retires a channel's oldest grant, as missing or by queueing its complete buffered burst, every entry of that
channel that starts before the retired grant's start minislot (in the modular order of section MAP word) is freed,
its slots return to the free list, and it counts once in LATE. Entries at or after that minislot stay, so an entry
between the retired grant and the next one is freed when the next one retires, or when the channel is next in
work. A partial burst of the retired grant leaves as section Burst matching and release gives. The scan reads the
channel's next grant at its next visit, one round later, and queues that grant's burst then if it is complete.

The times below are in core cycles and count from the cycle in which a grant's limit has passed the timestamp as
the core sees it. R is the number of grants that the scan retires in the same round of its visits, this one
included, and in both rounds for the last row.

.. list-table::
   :header-rows: 1

   * - Event
     - Within
     - belel_urx (48 channels)
     - belel_urx_c64_cg (64 channels)
   * - the missing status beat of a grant that the scan retires
     - CHANNELS x 8 + 132 x R
     - 384 + 132 x R
     - 512 + 132 x R
   * - a stray freed, with LATE raised, after the limit of the first later grant of its channel has passed
     - CHANNELS x 8 + 132 x R + 131
     - 515 + 132 x R
     - 643 + 132 x R
   * - the complete early burst of the next grant of a channel whose grant the scan retires, queued
     - 2 x CHANNELS x 8 + 132 x R
     - 768 + 132 x R
     - 1,024 + 132 x R

A stray therefore lives until the window end plus MISS_ALLOW of the first grant after it, and with MISS_ALLOW at
2^21 - 1 units that is seconds. The 132 cycles of each retirement are the scan's wait for the pass that frees
the strays (Belel-URX specification, section Stray early entries).

Session context
---------------

The session table has 1,024 contexts of 64 bits, indexed by the low ten bits of the session ID. Software writes a
context before the session's first frame.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:41
     - session ID bits [31:10], compared with the frame's
   * - 40:34
     - channel
   * - 33:18
     - expected sequence number
   * - 17
     - seen, a sequenced frame has been accepted
   * - 16
     - reserved, kept by the tracker's updates
   * - 15:0
     - gap count, saturating

A frame whose context is not valid, whose ID bits do not match, or whose channel is not below CHANNELS is dropped
and counted. For a frame with S set, with d = (sequence - expected) mod 2^16: before the first sequenced frame
(seen 0) or with d = 0 the frame is in order; with d from 1 to 32,767 it is accepted after a gap, the gap count and
the GAPS counter go up by one, and the frame carries the gap flag; otherwise it is a duplicate or late frame and
is dropped and counted. An accepted sequenced frame sets expected to sequence + 1 and seen to 1. A frame with S
clear is accepted and changes nothing.

The tracker's read-modify-write takes four cycles, and a session's next frame sees the update.

Registers
---------

The registers sit on AHB-Lite at word addresses. Only 32-bit transfers (ahb_size 2) are supported. Any other size
gets an ERROR response, as does every access while the core is in reset. Reads of unused addresses return 0 and
writes to them or to read-only registers are ignored, both with an OKAY response. A word transfer to an address
that is not a multiple of four gets ERROR. CTX_CMD and COUNT_CLEAR read as 0. A transfer takes several hclk
cycles because it crosses to the core clock; ahb_readyout is low until it completes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - 
     - 0x5552 in [31:16], CHANNELS in [15:8], 0x01 in [7:0]
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] missing scan and expiry of early entries enabled
   * - 0x008
     - MISS_ALLOW
     - RW
     - 0
     - [21:0] allowance after the window end, in units of 16 timestamp counts, below 2^21
   * - 0x00C
     - STATUS
     - R
     - 
     - [0] timestamp valid, [1] MAC side stopped or flushing, [8:2] free buffer slots (64 when idle),
       [15:9] early-table entries in use, the partly buffered burst of an oldest grant included, [16] release
       queue empty
   * - 0x010
     - CTX_INDEX
     - RW
     - 0
     - [9:0] session context index
   * - 0x014
     - CTX_LO
     - RW
     - 0
     - context bits [31:0]
   * - 0x018
     - CTX_HI
     - RW
     - 0
     - context bits [63:32]
   * - 0x01C
     - CTX_CMD
     - W
     - 
     - bit 0 decides. 1 writes {CTX_HI, CTX_LO} to the context at CTX_INDEX, 0 reads it into CTX_HI and CTX_LO.
       The other bits are ignored
   * - 0x020
     - COUNT_CLEAR
     - W
     - 
     - any write clears every counter
   * - 0x040 to 0x08C
     - counters
     - R
     - 0
     - 32-bit event counters, wrapping, listed below

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x040
     - FRAMES
     - frames taken from the MAC crossing
   * - 0x044
     - DROP_PROTOCOL
     - frames that failed a header check or ended in the header
   * - 0x048
     - DROP_SESSION
     - frames of an unknown session or channel
   * - 0x04C
     - DROP_DUPLICATE
     - duplicate or late frames
   * - 0x050
     - GAPS
     - sequence gaps
   * - 0x054
     - MAC_ERRORS
     - frames with mac_rx_error, or cut short by a MAC-side reset or a full MAC FIFO
   * - 0x058
     - MAC_RESET_DROPS
     - frames the MAC side dropped while it was stopped, and frames cut or dropped by a full MAC FIFO
   * - 0x05C
     - SEGMENTS
     - segments taken by the correlator
   * - 0x060
     - CUT_THROUGH
     - segments that cut through
   * - 0x064
     - BUFFERED
     - segments written to the buffer, also one dropped for room after its first slot
   * - 0x068
     - DROP_SEGMENT
     - segments dropped by the matching rules, and bad segments
   * - 0x06C
     - BUFFER_FULL
     - segments dropped because the buffer or the early-burst table was full
   * - 0x070
     - LATE
     - early-burst entries freed as late, expired entries of a channel with an empty grant queue and the entries
       freed after a grant that the scan retires included
   * - 0x074
     - BURSTS
     - bursts whose last beat was released
   * - 0x078
     - MISSING
     - grants retired as missing
   * - 0x07C
     - TRUNCATED
     - bursts released with the truncated flag
   * - 0x080
     - GRANTS
     - grants appended
   * - 0x084
     - DROP_GRANT
     - grants dropped (no header, bad channel, full queue)
   * - 0x088
     - TS_JUMPS
     - timestamp steps other than +1
   * - 0x08C
     - MAP_WORDS
     - MAP words accepted

A counter event in the same cycle as a COUNT_CLEAR write is lost.

Context access
~~~~~~~~~~~~~~

A CTX_CMD write completes only after the context access is done, so a read of CTX_HI and CTX_LO after it returns
the context read. A pending access holds back new header records and waits until every record in flight has
written its update, then takes one cycle of the context RAM, so an access waits at most six core cycles and
cannot be starved. A context write therefore lands after the update of every frame that arrived before it, and a
context read sees those updates. The context at index i is in RAM i[9:8] at address i[7:0].

Timestamp
---------

ts_value counts up by one each ts_clk cycle. The block registers it, Gray codes it and synchronises it into the
core clock. Each step is judged on ts_clk, from one cycle's value to the next. A step other than +1, a step of 0
(a held or stopped value) included, is counted in TS_JUMPS, and the timestamp is then invalid until four clean +1
steps have crossed. A further odd step inside that window is not counted again. The first value after ts_rst_n is
not a step. The core takes ts_rst_n through a synchroniser of its own on the core clock, so the timestamp turns
invalid three core cycles after the port falls, and stays invalid until four clean +1 steps have crossed after the
timestamp register has left its reset (STATUS[0]). While it is invalid no grant retires as missing.

Resets
------

Each clock domain has its own active-low reset, synchronised in the domain and applied synchronously. A reset must
stay low for at least the length below. Resets can be asserted and released in any order and at any time. A reset
takes effect, and ends, three cycles of its domain's clock after the port changes, at the synchroniser's output.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears alone
   * - core_rst_n
     - 32 core_clk cycles
     - grant queues, MAP builder, early-burst table, buffer free list, release queue, parser, tracker pipeline,
       counters and settings. map_ready and rsm_valid stay low. The session contexts keep their contents.
   * - mac_rst_n
     - 32 mac_clk cycles
     - the MAC-side write logic. The write pointer is held, not cleared.
   * - hresetn
     - 8 hclk cycles
     - the AHB slave
   * - ts_rst_n
     - 4 ts_clk cycles
     - the timestamp register. The core marks the timestamp invalid three core cycles after the port falls

MAC crossing. A reset of one side holds that side's pointer. The core side then discards the rest of the FIFO up
to the write pointer, ending a partial frame with an error beat that is counted in MAC_ERRORS, and acknowledges
the flush across the crossing. The MAC side accepts frames again from the first start of frame after the flush
handshake has closed. Frames that start after a MAC reset ends and before the flush handshake closes are dropped
whole and counted in MAC_RESET_DROPS. Frames during the MAC reset itself are not counted, because the counting
logic is in reset, and the complete frames that the flush discards are not counted either. A core reset alone
stops the MAC side in the same way. The FIFO is discarded up to the write pointer with no close beat and no count,
frames that start during the core reset are dropped uncounted, and frames that start after it ends and before the
flush handshake closes are dropped whole and counted in MAC_RESET_DROPS. A beat that finds the FIFO full
cuts its frame short, which counts in MAC_RESET_DROPS and in MAC_ERRORS, and the rest of that frame is dropped. The
beat that ends a cut frame has eop, error, EMPTY 15 and zero data, so a burst that the cut ends carries that one
zero byte last. A frame whose start finds the FIFO full, or finds a close beat still waiting, is dropped whole and
counts in MAC_RESET_DROPS only. Both pointers are cleared only while both sides
are in reset, which they must share for at least 32 cycles of the slower clock.

Registers. The register crossing is a four-phase handshake of a request level and an acknowledge level, so a reset
of one side never creates a request or an acknowledgement. While the core is in reset every AHB access gets ERROR,
and a transfer that was waiting ends with ERROR, or with OKAY if the core had finished it, so a context write
(CTX_CMD = 1) ends with OKAY whenever the context was written and with ERROR only when it was not. The ERROR window
ends at most three core cycles plus three hclk cycles after core_rst_n rises. A transfer whose data phase is under
way when hresetn falls is abandoned. A write never writes what HWDATA carried after the fall. A fall before the
second hclk edge of its data phase keeps it from its register, and a later fall can let it complete in the core
with the data taken at the first edge. Writes take four hclk cycles longer than reads for this. A request that had
reached the core before the hclk reset took effect is carried out once, and its read data is discarded. HREADYOUT
is high during an hclk reset, and the slave takes transfers from the fourth hclk edge after hresetn rises.

No port accepts a transfer while the logic behind it is in reset: map_ready is low during a core reset, the MAC
side drops frames during a MAC reset or a core reset, and the AHB slave answers ERROR while the core is in reset.
The first transfer in the first cycle after a reset ends is taken normally, except on the MAC bus, which takes
frames again from the first start of frame after the flush handshake has closed, and that is at most 116 mac_clk
cycles after a MAC or core reset ends (Belel-URX specification, section Resets, derives the bound and its
condition on rsm_ready).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB context write and a frame's update of the same session
     - the update is written first, the AHB write lands last
   * - AHB context read and a frame's update of the same session
     - the read returns the updated context
   * - MAP append and the correlator's read of one grant bank
     - the correlator reads first; the append waits a cycle with map_ready low
   * - missing scan and the correlator on one bank
     - the correlator first, then the MAP append, then the scan, which has one cycle in eight to itself
   * - missing scan and a segment of the channel that the correlator holds
     - the scan skips that channel; the correlator checks its deadline, and a segment start presented in the
       deadline's cycle is taken first
   * - buffer write and release read of one buffer macro
     - the write goes first; the read waits a cycle
   * - cut-through beat and a queued beat at release
     - the cut-through beat goes first
   * - counter event and COUNT_CLEAR
     - the clear wins
   * - a CTX_CMD while the previous one is in progress
     - impossible, since the AHB transfer does not complete until the access is done
   * - expiry of an early entry and a MAP append to its channel's empty queue
     - either the entry counts in LATE and the grant finds no burst, or the entry stays and the grant finds it as
       any early burst, never both. An entry that has not been freed when the grant reaches the grant queue
       stays.
   * - expiry of an early entry and a continuation of its burst
     - cannot meet, because the continuation finds no grant on the channel and is dropped (DROP_SEGMENT) while
       the entry waits for its expiry
   * - expiry of an early entry and the table search for a new oldest grant of its channel
     - cannot meet, because the search follows an append, and an entry not freed by then stays (row above)
   * - expiry of an early entry and a full-buffer drop of the same entry
     - cannot meet, because a drop needs a segment written to the entry, which needs a grant on its channel. An
       entry counts once, in LATE or in BUFFER_FULL.
   * - expiry of an early entry and the late pass of a search or of a scan retirement on its channel
     - the entry is freed once and counts once in LATE
   * - a table search of the channel in work and a scan retirement on another channel in one cycle
     - the search's pass starts first, and the entries that the retirement frees are freed within the bound of
       section Stray early entries
   * - a restart of the pass by the channel in work while the scan's retirement waits for it
     - the scan's retirement takes the pass at the first restart. The late entries of the channel in work are
       freed after that pass or by the channel's next search, and once the channel has left work by its next
       retirement
   * - a second scan retirement while the first waits for the pass
     - cannot meet, because the scan does not search again while a pass request waits
