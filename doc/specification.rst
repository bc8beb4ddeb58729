Belel-URX specification
=======================

Belel-URX is the upstream pseudowire receiver and burst correlator of one slice of the remote-PHY cable core chip.
The chip has eight slices, one per 100GbE port, and each slice serves 64 upstream channels. The block takes
L2TPv3 pseudowire frames from its MAC, checks each session's sequence numbers, cuts the DOCSIS burst segments out
of the payload, matches every burst with the grant that the CCAP issued for it, and hands the bursts to reassembly
in grant order. A grant whose burst never arrives is reported as missing once its window has passed.

The level is ``belel_urx``, flat, in the ASAP7 PDK, with the core at 1.0 GHz. It holds about 48,000 cells and 18
SRAM macros and is signed off in three modes (functional, scan shift and at-speed capture). Everything seen at the
ports and registers, with the field tables, is in Belel-URX interface. The units' streams are in Belel-URX units
and internal interfaces. This note gives the architecture, the rules behind it and the sizes and budgets that the
implementation follows.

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
       a frame
   * - session tracker
     - urx_session
     - core_clk
     - session context read-modify-write in four 256x64 macros, sequence check, gap count, channel and verdict,
       and the payload delay of at most eight beats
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
     - CHANNELS/8 macros of 256x64 with 32 grants a channel, head and tail pointers in flops, port arbitration
   * - correlator
     - urx_correlate
     - core_clk
     - holds the oldest and next grant of the channel in work, matches segments, keeps the early-burst table and
       runs the missing scan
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
     - AHB-Lite slave on hclk, settings and counters on the core clock, a toggle handshake between them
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
* A frame is at least 64 bytes, four beats. The parser issues each header record with the frame's fifth beat, or
  with its eop beat if the frame is shorter, because the longest header (tagged IPv6) ends in the fifth beat at
  byte 65. Records are then at least four cycles apart, and the session loop below relies on it. A record issued
  as early as the header allows would break this. A 64-byte untagged IPv6 frame (record with its fourth beat)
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
long segments (at least 128).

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
3     write issued, and the write-back register loaded with the new context and its index
4     earliest read for the next record, which sees the written context
===== ============================================================================================

The write-back register compares its index with a read issued in the same cycle as the write and forwards the new
context to it. A register access to a context takes a core cycle in which no record is in flight. A register
write to a session whose update is in flight waits until the update has been written, so the register write lands
last. The verdict comes in cycle 2 and the record comes with the frame's fifth beat at the latest, so the payload
delay holds at most eight beats.

Oldest grant
~~~~~~~~~~~~

When a header record names a channel, the tracker pulses chan_hint at least three cycles before the frame's first
segment can reach the correlator (the header takes at least three beats). The correlator loads that channel's
oldest grant and the one after it into two registers in those cycles. A segment is compared with the oldest grant
on its 24-bit start minislot and 14-bit SID in one cycle. A retirement moves the next grant up and reads the one
after it from the bank. That read's data goes straight into the compare of the following cycle if a segment is
waiting. The correlator so accepts one segment start a cycle, also on one channel. A MAP append to the channel in
work also fills an empty look-ahead register.

The long path is the refill, from the bank's clock through its read data, the eight-way bank select and the
compare into the compare register. We budget 650 ps for it at the slow corner. The pieces below are estimates
before placement.

.. list-table::
   :header-rows: 1

   * - Piece
     - Delay (ps)
   * - SRAM clock to read data, 218 ps with the 10% derate of a typical-only view
     - 240
   * - wire from the farthest bank's pins, at most 110 um, one repeater
     - 80
   * - eight-way bank select
     - 60
   * - 38-bit compare and its AND tree
     - 90
   * - steering into the oldest and compare registers
     - 50
   * - register setup
     - 30
   * - sum, against the budget of 650
     - 550

The cycle is 1,000 ps. Setup uncertainty takes 30 ps and skew between the bank's clock pin and the register at
most 80 ps, which leaves 890 ps. The budget of 650 ps keeps 100 ps for the placed wire's detours and 240 ps for
the 5% OCV derate and repair. The wire allowance is 110 um from any bank's pins to the compare register, and
150 um at ten banks.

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
* Any other segment is dropped and counted: one before the oldest grant, a continuation with no entry, or one on
  a channel with no grant.
* When a grant becomes the oldest of its channel, by a retirement or by a MAP append to an empty queue, the
  correlator searches the table for its burst. A complete burst is queued for release and the grant retires at
  once. A partial one becomes the oldest grant's buffered burst and takes the rest of its segments through the
  first rule. Entries of c that start before the new oldest grant are freed and counted as late.
* A burst is marked truncated when a part of it was lost. That is when its first segment was not accepted, when
  a frame of its session was lost before one of its continuations (the tracker's gap flag travels with the frame),
  or when one of its segments was cut short.
* A full buffer or a full table drops the segment, frees its burst's entry and counts it. Its grant later retires
  as missing.
* A channel counts as having something queued from the moment a burst or status beat of it enters the release
  queue until the last beat of that burst has left on the link.
* While the table search for a channel's new oldest grant is pending, a segment of that channel waits. A channel
  with no entry in the table has no search pending, so in-order traffic, with a segment start in consecutive
  cycles on one channel, never waits.

Minislot order is modular over 24 bits, as Belel-URX interface, section MAP word, states. A cut-through burst has
no length limit beyond its segments' 14-bit length.

Release
~~~~~~~

Release serves one queue in retirement order, which holds buffered bursts and status beats, and merges cut-through
beats with it. Cut-through beats pre-empt the queue at any beat, not only between bursts. Otherwise a long buffered
burst would block cut-through until the MAC FIFO overflowed. Beats of two channels can then interleave on the link,
so the descriptor, with the channel, comes with every beat. Per-channel order holds because a burst cuts through
only while its channel has nothing queued.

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

Grant banks are single port. The correlator's read comes first, then a MAP append, then the scan, which also has
one cycle in every eight to itself. Every channel's oldest grant is then visited at least once every CHANNELS x 8
core cycles, 512 cycles at 64 channels and 640 at 80. That is less than half a window unit.

Burst buffer
~~~~~~~~~~~~

Line l of a slot lies in macro l mod 4, at address {slot, l[3:2]}. A write stream and a read stream then collide
at most once per burst and run one macro apart afterwards, so both keep one beat a cycle. On a collision the write
goes first and the read waits a cycle.

Protocol models
---------------

The matching and release rules and the two loops are model-checked in Murphi before the correlator, buffer and
release RTL is written. ``make model`` runs both models outside CI. A model that runs past five minutes is cut
down, and Belel-URX protocol models says what it leaves out.

* The message model holds grants, segments, buffer slots, the early-burst table and release at the smallest size
  at which requests collide. That is two channels, two sessions, three grants a channel over the run, a grant
  queue of two, three buffer slots, a table of two entries and a release queue of three. It covers reordered,
  split, truncated and missing bursts, and a message that a state does not expect is an error. It checks that
  every slot has one owner, that every burst is delivered whole or marked, that each channel's bursts leave in
  grant order, and that the model never deadlocks.
* The pipeline model runs cycle by cycle. It holds the session context with its register access, and the grant
  head with its look-ahead register, MAP append and missing scan, with only the stalls and bypasses named in
  this note.

The last two rules of Ordering and matching were decided in writing the message model. Each of them has a switch
in the model that brings back the rejected variant, so that its counterexample can be reproduced.

The five cases below were found in a second reading of the plan and are fixed in the rules above. The test or
run that covers each is named in Belel-URX design review.

* The rest of a partly buffered burst could overtake its buffered first part.
* A frame lost inside a split burst gave a corrupt burst delivered as good.
* A long buffered burst at release blocked cut-through until the MAC FIFO overflowed.
* The OCC's own clock gate was open during shift (see Clocks and modes).
* A complete early burst was reported missing when its grant was appended to an empty queue.

The models' results and the choices their writer made are recorded in Belel-URX protocol models.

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

Every constraint clock is created on its port with the port's name. A generated clock, where one is needed, is
named after its master with a suffix (core_clk_occ, scan_clk_core), so a clock derived from scan_clk never carries
a functional clock's name.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Case analysis
     - Clocks
   * - functional
     - func
     - test_mode 0, scan_en 0
     - core_clk, mac_clk, hclk, ts_clk
   * - scan shift
     - shift
     - test_mode 1, scan_en 1
     - scan_clk only
   * - at-speed capture
     - capture
     - test_mode 1, scan_en 0
     - core_clk and mac_clk through the OCCs, scan_clk for the hclk and ts_clk domains

Case analysis on test_mode and scan_en, and on the select's own pin where a flop stands in its path, picks one
clock at every mux, so no clock groups are needed.

On-chip clock controllers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC gates its functional clock with a clock gate whose enable comes from flops on the ungated functional
clock, and then selects between the gated clock and scan_clk.

* In test mode the select follows scan_en. It changes only while both of its inputs are low, because the tester
  parks scan_clk low around every scan_en change and the gate is closed then.
* When scan_en falls, the OCC synchronises the fall into its functional clock and opens the gate for exactly two
  functional cycles, the launch and the capture pulse.
* A change of test_mode first closes the gate through a synchroniser and then moves the select, so entering and
  leaving test mode is free of glitches too.
* The OCC's own control flops are not on the scan chains.
* SE of the OCC's own clock gate is tied low. With SE on scan_en the gate would be open during shift, and the
  switch to capture could pass a runt pulse.

The hclk and ts_clk muxes select scan_clk whenever test_mode is 1. They are plain muxes, so those two domains are
reset before functional use after test mode.

The OCC simulation checks each OCC with scan_clk parked. It counts exactly two functional-rate pulses per capture
window at a leaf clock pin of the domain, none during shift, and none narrower than half a functional period. It
sweeps the scan_en edge across the functional period.

Tester sequence
~~~~~~~~~~~~~~~

The tester runs capture as follows, with core_clk and mac_clk running throughout.

#. Shift with test_mode 1 and scan_en 1 on scan_clk.
#. Park scan_clk low for at least 10 ns.
#. Lower scan_en.
#. Wait at least 20 ns. Both OCCs' synchronisers and their two pulses take about eight mac_clk cycles (10.2 ns).
#. Give one scan_clk pulse, which captures the hclk and ts_clk domains.
#. Park scan_clk low and raise scan_en.
#. Wait at least 20 ns and shift again.

After a change of test_mode the tester waits at least 20 ns with scan_clk low before the first scan_clk edge.

Crossings
---------

Every crossing has a bounded delay (set_max_delay -ignore_clock_latency with set_false_path -hold). There are no
clock groups.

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
   * - AHB to core and back
     - request toggle and acknowledge toggle, address and data held until acknowledged, each side's reset status
       synchronised to the other
   * - timestamp
     - binary to Gray in ts_clk, two-flop synchronisers, Gray to binary in core_clk
   * - reset status between mac and core
     - level synchronisers and a flush acknowledgement
   * - resets
     - one synchroniser in each domain

The bound on each crossing is one period of the faster of its two clocks. No scan chain ends on a synchroniser's
first stage.

Resets
------

Each domain has its own active-low reset port (core_rst_n, mac_rst_n, hresetn, ts_rst_n). Each is synchronised in
its domain by three flops and used as a synchronous reset, because the PDK's scan flops have no reset pin. A
domain's clock must therefore run while its reset is low. What each reset alone clears, and the behaviour at the
MAC crossing and the register crossing, are in Belel-URX interface, section Resets. No port accepts a transfer
while the logic behind it is in reset.

The minimum lengths follow from the longest chain that each reset must cover while it is still low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest chain it must cover
     - Chain length
     - Minimum
   * - core_rst_n
     - its own synchroniser (3 core cycles), then the hclk side learning of it so that the AHB slave answers ERROR
       (two hclk flops and up to one hclk period of phase, 12 core cycles)
     - 15 core cycles
     - 32 core_clk cycles
   * - mac_rst_n
     - its own synchroniser (3 mac cycles), then the core side learning of it (two core flops and one period,
       3 core cycles, about 3 mac cycles)
     - 6 mac cycles
     - 32 mac_clk cycles
   * - hresetn
     - its own synchroniser (3 hclk cycles), then a valid copy of the core's acknowledge toggle to load
       (2 hclk cycles)
     - 5 hclk cycles
     - 8 hclk cycles
   * - ts_rst_n
     - its own synchroniser (3 ts cycles), then the core marking the timestamp invalid (well within one ts cycle)
     - 4 ts cycles
     - 4 ts_clk cycles

The core and MAC minimums are at least twice their chains. Both FIFO pointers are cleared only while both sides are
in reset, and the two resets must then overlap for at least 32 cycles of the slower clock (41 ns). The resets can
be asserted and released in any order and at any time. Each is tested alone and with the others, at its minimum
length, in mid-traffic, from a random start state, in each cycle of a transfer between clocks, and with an access
in the first cycle after it ends.

Test and scan
-------------

The design has 12 scan chains, each in one capture domain, with lengths within 10% inside a domain. The lengths
below are estimates from about 10,000 flops and are set again at the first synthesis.

===== ========= ============ ==================================================
Chain Domain    Flops, each  Main contents
===== ========= ============ ==================================================
0-7   core_clk  about 1,090  every core-clock unit, stitched by region
8-9   mac_clk   about 540    MAC edge registers, sideband array, write pointer
10    hclk      about 100    AHB slave
11    ts_clk    about 70     timestamp register and Gray code
===== ========= ============ ==================================================

A shift of the longest chain takes about 1,100 scan_clk cycles, 11 us. Flops are swapped to the scan flops
(SDFHx*) after the floorplan and stitched by location after the first global placement, so a chain stays inside
its region. The PDK's scan flop has only QN, so chains invert, and the scan test accounts for it. Clock gates are
ICGx* cells behind urx_icg with SE on scan_en, except the OCCs' own gates. The scan shift simulation shifts a
pattern through every chain and checks it at scan_out.

Ports by edge
-------------

Every data port is registered at the block edge. Input and output budgets count from the mean clock arrival at
the edge registers. Pins on the west and east edges are on M4, and pins on the north and south edges on M5. The
port list is in Belel-URX interface, section Ports.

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
     - 3.0 ns each way

The MAC bus and reassembly pins are spread over the middle 120 um of their edges, centred on the middle band. Port
drivers are BUFx2_ASAP7_75t_L and loads are 10 fF.

Floorplan
---------

Core size
~~~~~~~~~

The macros are the 18 SRAMs of the requirements.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - fakeram_256x64
     - 12
     - 16.72 x 42.0
     - 8,426.9
     - session contexts S0 to S3, grant banks G0 to G7
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 5,617.9
     - burst buffer B0 to B3
   * - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - 561.8
     - MAC FIFO F0 and F1, 64 bits of the beat each
   * - total
     - 18
     - 
     - 14,606.6
     - 

Synthesis is estimated at 48,000 cells and 8,000 um2, of which about 10,000 flops. The scan swap adds 0.073 um2 a
flop (DFFHQNx1 to SDFHx1), about 730 um2, for 8,730 um2 of standard cells. Cells and macros then cover
23,337 um2, and at 56% utilization the core is 41,670 um2.

The core height is set by the macro rows. The north and south rows are 84 um high and the middle band between
them must be at least 40 um, so the core must be at least 208 um high. With the estimates we take a core of about
195 x 214 um (41,730 um2, aspect 1.10, 55.9% utilization), snapped to the row and site grid. The middle band is
then 214 - 2 x 84 = 46 um between the macro rows, 42 um outside their halos. The first synthesis fixes the core,
so that the cells after the scan swap and the macros fill 56% of it. Note that the estimates in a core of
192 x 211 um would give 57.6%. Hold buffers (about 5,000 of 0.073 um2) and the clock tree come later
and raise it to about 57%.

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
   | ahb, regs   map builder   [G0 G1|  |G2 G3] [G4 G5|  |G6 G7]  |
   |                            grant banks                      |
   +-------------------------------------------------------------+
             south: map_*, ahb_*, hclk, hresetn

Macros stand upright with their pins on the side that faces the logic, in R0 for pins to the west and MY for pins
to the east. Every SRAM has all its pins on one long edge (M4), with the read data in the southern 18 um of a
256x64 and the address, enables and clock at its north end.

* The north and south macro rows sit against the core edges. A column pair is two columns of macros, mirrored to
  face one shared channel, at least 16.72 + 2 + 8 + 2 + 16.72 = 45.4 um wide.
* North-west, the session contexts as one column pair of two stacked 256x64 macros each (S0 over S1, S2 over S3),
  with the tracker beside and below them.
* North-east, the burst buffer as two column pairs of one 84 um macro each (B0 facing B1, B2 facing B3), at least
  94.9 um with 4 um between the pairs' backs.
* South-east, the grant banks as two column pairs of two stacked macros each (G0 over G1 facing G2 over G3, and
  G4 to G7 alike), at least 94.9 um wide, with the correlator above them in the middle band. The lower macro of each
  column is flipped north to south (MX for pins to the west, R180 for pins to the east), so that its read data
  pins sit next to those of the macro above it. Upright, the lower macro's first read pin would lie 86 um below
  the band and 31 um to the side of the compare register, 117 um of wire, over the 110 um allowance. Flipped, the farthest read pin is 62 um below the band, 93 um of wire. The
  floorplan script reports this distance for every bank.
* West, the FIFO's two regfiles side by side in the middle band, both upright (R0) with their pins to the west,
  toward the MAC edge registers. Each faces its own pin channel, and the one west of F0 also holds the edge
  registers. With their halos they are 37.6 um high, in the 46 um band. The mac_clk region surrounds them.
* The 128-bit west-to-east path runs in the middle band, which holds no macro but the FIFO.

Macro halos are 2 um. Every pin side faces a channel at least 8 um wide with placement rows. The rows hold the
hold buffers that the SRAM inputs need, since every SRAM input has 50 ps of hold at every corner, about three
buffers an input at the fast corner with the SRAM on its register tree. There are 1,728 SRAM inputs, so we budget
about 5,000 hold buffers. A 42 um column of an 8 um channel has 336 um2 of rows for the 148 inputs of two facing
256x64 macros, about 32 um2 of buffers. Signals route on M1 to M7.

The SRAMs' clock pins hang on the register tree of their domain, not on a separate macro tree, so their clock
arrives with the flops' and the hold buffers stay few.

Power grid and IR drop
----------------------

The supplies are VDD and VSS. M1 and M2 carry the rails along every row, M5 to M7 carry the straps, and the
block's supply pins are straps on M8 and M9, which signals never use. M5 straps cross the SRAMs' M4 supply pins in
a macro grid. The strap pitches are set in the power grid script and checked by the static IR-drop run.

The SRAM powers are those of the requirements. They are estimates, since the macros have only typical models.

================== ===== =================== ==========
Macro              Count Power each (mW)     Total (mW)
================== ===== =================== ==========
fakeram_256x64     12    1.5 (estimate)      18
fakeram_256x128    4     3.0 (estimate)      12
fakeregfile_128x64 2     1.0 (estimate)      2
SRAMs              18                        32
================== ===== =================== ==========

We estimate the standard cells at about 15 mW at the slow corner. The clock tree and 10,000 flop clock pins (about
10 pF at 0.63 V and 1 GHz) give about 4 mW, the logic about 5 mW, leakage about 1.3 mW, and we round up for the
128-bit datapath's activity. The power analysis takes the activity of the workload run and replaces this figure.

The block then draws about 47 mW, 75 mA at 0.63 V, on average 1.1 W/mm2. The burst buffer's corner is the
densest, at 12 mW over 5,618 um2 of macros, about 2.1 W/mm2. The limit is 3% of 0.63 V, 18.9 mV on each rail,
measured from the block's M8 and M9 supply pins at the slow corner. We give half of it to the rails and vias up
to M5 and half to the straps. The chip's own drop down to those pins comes on top of the block's and must be
budgeted at the chip level.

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
     - 35% of the period, 34.18 ns
   * - test ports, and every port in shift
     - 3.0 ns input and output
   * - skew
     - 80 ps in each domain
   * - insertion delay, core_clk and mac_clk
     - 350 ps from the port to the flops, OCC included
   * - SLVT cells
     - at most 28%
   * - oldest-grant refill path
     - 650 ps (see The two loops)

The insertion delay splits into about 70 ps for the port buffer, clock gate and select of the OCC, and about
250 ps for the tree, wired on M5 and built from strong buffers, which leaves 30 ps. LVT is the base flavour and
SLVT is used where timing needs it.

Sizing by CHANNELS
------------------

CHANNELS is a multiple of eight from 48 to 80, planned at 64. The grant banks follow it as CHANNELS/8, and channel
c lives in bank c/8 at address {c mod 8, slot}. The channel field is seven bits wide at every size. Each channel
adds head and tail pointers, their select and the missing scan's state, about 150 cells (25 um2). The other
units do not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48
     - 64
     - 80
   * - grant banks
     - 6
     - 8
     - 10
   * - cells (estimate)
     - 45,600
     - 48,000
     - 50,400
   * - standard-cell area after the scan swap (um2)
     - 8,330
     - 8,730
     - 9,130
   * - macro area (um2)
     - 13,202
     - 14,607
     - 16,011
   * - core at 56% (um2)
     - 38,450
     - 41,670
     - 44,890
   * - core (um), height kept at 214
     - 180 x 214
     - 195 x 214
     - 210 x 214
   * - aspect ratio
     - 1.19
     - 1.10
     - 1.02
   * - SRAM inputs
     - 1,580
     - 1,728
     - 1,876
   * - SRAM power (mW, estimate)
     - 29
     - 32
     - 35
   * - wire allowance, bank to compare register (um)
     - 110
     - 110
     - 150
   * - missing scan bound (core cycles)
     - 384
     - 512
     - 640

The core height stays at 214 um because the two macro rows and the band set it, so the width follows the area. At
ten banks the grant row takes a third block of one stacked column and its channel, 28.7 um more, and the refill
wire grows to 150 um, which costs about 25 ps of the refill budget's margin.

Open points
-----------

* The behaviour when a frame meets a full MAC FIFO is not defined at the ports. Within the reassembly conditions
  above the FIFO cannot overflow.
* The scan chain split and lengths are set again at the first synthesis.
* The power of the standard cells is an estimate until the workload run gives activity.
