Belel-URX design review
=======================

The plan was read against the requirements by working concrete cases through it: traffic at line rate, limits,
errors and mode changes, and the area, timing, clock and power budgets. Each row below is a fault shown by its
failing case. Rows R1 to R13 and S1 to S5 come from the two readings of the plan, R14 to R16 from the first
synthesis and placement, R17 from a four-state run of the testbench on the final netlist, P1 to P8 from the protocol
models (P1 to P8 from the models of the plan, P9 to P12 from the models of the RTL as built), E1 to E9 from the
change that frees early entries of channels without grants and from its own reading against the requirements and the
changed sections of the specification and the interface, and F1 to F5 from the reading of the functional ECO of
belel_urx_c64 (level belel_urx_c64_eco) against the requirements, its plan and the released specification and RTL,
and G1 to G4 from the reading of the clock-gating plan of belel_urx_c64_cg against the requirements, that plan,
the released RTL, constraints and flow scripts, and the Liberty views of the SRAMs and the clock gates.
The specification holds every fix, and the last column names the bench run, model, check or report that covers it.

Bench runs are entries of the top-level testbench (``make bench``). Belel-URX verification gives their results,
in section Results and for belel_urx_c64_eco in section Functional ECO. A run that fails stays listed there as a
miss.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 9,216-byte frames of one session packed with 16-byte bursts give a segment start every 1.5 cycles, but a
       read, compare and advance of two cycles fell 25 cycles behind each frame. The 128-entry FIFO overflowed in
       the seventh frame, and a second segment one cycle later compared against the old head.
     - serious
     - The grant store keeps the oldest grants of the channel in work in look-ahead registers and refills them
       from the bank, and the correlator accepts one segment start a cycle.
     - test=r1 (ten such frames, the last five from a nearly full FIFO, 3,820 bursts in grant order, no drop),
       test=throughput
   * - R2
     - Channel 5 has grants at minislots 100, 200, 300 and 400, the first unused. Bursts 300 and 200 arrive over
       two sessions in that order and were queued by arrival. Grant 200 met burst 300, retired as missing although
       its burst was buffered, and then wedged the queue until all 64 slots filled.
     - serious
     - Early bursts sit in a 64-entry early-burst table keyed by channel, SID and start minislot and searched
       whenever a grant becomes the oldest. Entries that start before the new oldest grant are freed and counted
       as late.
     - make model (ordering model), test=review, test=errors (an early entry freed as late)
   * - R3
     - Grant 1 unused, burst 2 buffered, grant 1 missing, burst 2 releasable. Burst 3, equal to the oldest grant,
       arrived while burst 2 waited, and was either buffered where no retirement would compare it or let past
       burst 2.
     - serious
     - A segment of the oldest grant's burst belongs to that grant and its last segment retires it. It cuts
       through only when its channel has nothing queued, and release serves one queue in retirement order.
     - make model (ordering model), test=review
   * - R4
     - A 5,000-byte burst sent as a 3,000-byte segment ending frame N and a 2,000-byte segment opening frame N+1
       was dropped, as was every burst over 2,048 bytes.
     - serious
     - Every segment names its burst by SID and start minislot. Continuations append to their burst, and only
       the buffer bounds an early burst's length.
     - test=review (that burst with a frame of another session on the same channel between its two frames)
   * - R5
     - The missing scan read channel 9's expired oldest grant in cycle t and a late burst of channel 9 read the
       same head in t+1. The grant got both a missing status and data, and the second advance skipped the next
       grant.
     - moderate
     - The scan never works on the channel that the correlator holds, and the correlator checks that channel's
       deadline itself.
     - make model (loops model), test=expiry (81 bursts sent from 40 core cycles before to 40 after their
       grant's expiry)
   * - R6
     - FIFO empty at pointer 45, then mac_rst_n. The Gray write pointer went from 0x3B to 0 in one edge, and the
       core could sample a mix (0x2B) and read stale entries before the reset status arrived.
     - serious
     - A pointer never jumps. A one-sided reset freezes that side's pointer, the other side flushes to it, and
       writing resumes after the flush acknowledgement. Both pointers clear only while both sides are in reset.
     - test=resets (mac_rst_n in each beat of a frame, a frame in the first cycle after each reset ends),
       unit bench urx_mac_fifo_tb
   * - R7
     - After three register transfers (both toggles at 1), hresetn alone cleared the request toggle. The core saw
       a toggle and performed an access that nobody issued, overwriting session 17's context. A core reset alone
       lost a pending write.
     - serious
     - The register crossing is a four-phase handshake of a request level and an acknowledge level, so a reset of
       one side drives its own level low and never makes a request. Reloading each toggle from the other side was
       tried first and still failed twice: a second request after an hclk reset during a context command, and
       toggles chasing each other in a joint reset. The AHB slave answers ERROR while the core is in reset.
     - test=resets (each reset alone, idle and with a context write pending, after odd and even transfer
       counts), unit bench urx_regs_tb
   * - R8
     - A handshake glitch-free mux switching from a parked scan_clk to a functional clock gated to two pulses
       spent both pulses moving its own enables. The capture window saw no functional pulse and one scan-rate
       pulse.
     - serious
     - The clock gate sits on the functional side with its enable on the ungated clock. The select moves only
       while both inputs are low, and the tester sequence is stated.
     - checks/occ, run by make check-occ (both OCCs, 16 capture windows each, pulses counted and measured at a
       flop of the domain) and by make check-occ-gate on the final netlist (flops of every unit behind the
       tree), unit bench urx_occ_tb
   * - R9
     - With a single-port buffer, release draining channel 5's 2,048-byte burst from slots 0 to 7 while channel
       9's early burst was written to slots 8 to 15 needed 256 accesses of one macro in 128 cycles. The write
       stalled for 128 cycles (100 FIFO entries) or release ran at half rate.
     - serious
     - Each slot's lines are striped over the four macros (line l in macro l mod 4), and every buffered beat is
       budgeted one write and one read.
     - test=review (two channels with late grants and 2,048-byte bursts at line rate, no drop)
   * - R10
     - With upright macros the compare register above two blocks of stacked grant pairs is 47 to 108 um from the
       banks' read pins, so a rule of every bank within 60 um could not be met.
     - moderate
     - The rule is a wire allowance of 110 um (150 um at ten banks) inside the 650 ps refill budget. The plan
       also flipped the lower bank of each stacked column, but the floorplan keeps every macro upright, and the
       allowance is missed (R16).
     - the placed report (wire from every bank's read pins to the look-ahead registers)
   * - R11
     - 8,000 um2 of cells and 14,606 um2 of macros in a 200 x 220 um core is 51.4%, not 56%. At aspect 1.0 the
       middle band (33 um) was narrower than the regfiles (33.6 um), and the scan swap adds about 730 um2.
     - moderate
     - The core is sized from the cells after the scan swap, the middle band is at least 40 um, and the height is
       set by the macro rows and the band.
     - the floorplan check (utilization, aspect ratio, band height)
   * - R12
     - 1,728 SRAM inputs each need 50 ps of hold at the fast corner, about three buffers at zero skew and nine at
       80 ps of skew, and 5 um halos removed the rows where those buffers would go.
     - moderate
     - Halos of 2 um, every pin side facing a channel of at least 8 um with rows, SRAM clock pins on the register
       tree, and about 5,000 hold buffers in the budget.
     - the floorplan check (keep-outs, pin channels with rows). In the flow of run final05 the repair inserted
       9,386 hold buffers after the clock tree with the functional constraints, 98 more with the test modes
       loaded and 1,036 after global routing, about twice the budget, and the routed layout fills 58.0% of the
       core with the macros.
   * - R13
     - With the correlator's reads first and MAP appends next, the missing scan could starve, and a scan bound of
       100 cycles did not hold at 80 channels.
     - moderate
     - The scan has one cycle in every eight to itself, so every channel is visited at least every
       CHANNELS x 8 cycles (384 at 48 channels, 640 at 80).
     - test=expiry (16-byte bursts back to back on one bank while grants of other channels of that bank expire,
       worst 81 cycles)
   * - R14
     - Records issued as early as the header allows came three cycles apart: a 64-byte untagged IPv6 frame (record
       with its fourth beat) followed by an untagged IPv4 frame (record with its third beat). The second context
       read met the first write on one macro.
     - serious
     - The record comes with the frame's fifth beat, or with its eop beat if the frame is shorter. Frames under
       64 bytes count as ending in their header and are dropped, so accepted records are at least four cycles
       apart, and the tracker needs no write-back forward.
     - make model (loops model), unit bench urx_session_tb (64-byte frames back to back, one frame every four
       cycles), test=throughput (4.000 cycles a packet)
   * - R15
     - The plan's core of about 195 x 214 um came from 48,000 estimated cells. Synthesis gave 57,012 cells, and
       with the scan swap, the taps and the macros (23,921 um2) that core would be 57.3% full. At 56% the core
       needs 42,716 um2.
     - moderate
     - The core is sized from the synthesized netlist after the scan swap. At 48 channels it is 191.7 x 225.72 um
       (aspect 1.18, band 57.5 um). The 64-channel core, 205.2 x 225.72 um, gave 56.1% at global placement.
     - the floorplan check (utilization 54 to 58%, seen to fail at 60.5% on an older 64-channel core), the placed
       report (55.6% without taps in the 64-channel run place03). At 48 channels the check reads 56.0% (run final04).
   * - R16
     - In the first 64-channel placement (run place01) the lower banks of the two east columns (banks 5 and 7)
       were 119 and 129 um of wire from the bank-data register (u_grant_store/ahead), over the 110 um allowance.
       The read pins are at the south end of each macro, so every register in the band was at least 114 um from
       bit 0 of those two banks.
     - moderate
     - None in the floorplan, closed on the measured slack. The RTL registers the bank data before the compare, so
       the wire allowance only stands for that register's budget. At 48 channels the six banks stand in three
       columns. In the routed layout of run final05 bank 5, the lower macro of the east column, is 126.8 um from
       the look-ahead, and its read path keeps +409.3 ps at the slow corner with the layout's parasitics (the
       least of the six banks is +401.8 ps). At 64 channels (belel_urx_c64, run c64final01) the eight banks
       stand in four columns and bank 7 is the furthest at 134.8 um, with +404.0 ps, the least of the eight.
       Sign-off's slack check covers every such path.
     - the final report (grant wire and read path slack of every bank), a timing query of each bank's read path
       on the routed layout (runs/final05.rst, runs/c64final01.rst), and the sign-off slack check
   * - R17
     - In a four-state run of the bench on the final netlist, with ts_clk at its real period, the core left its
       reset about 200 ns before the ts_clk side had seen its own. The two-flop synchroniser that took the ts_clk
       side's reset into the core still held an unknown, the timestamp's settle count went unknown, and the
       correlator's scan pointer kept it. map_ready or rsm_valid turned unknown from about cycle 1,260 in three of
       eight runs (workload, throughput, r1).
     - moderate
     - The core takes ts_rst_n through a reset synchroniser of its own on the core clock (u_ts_rst_core_sync) in
       place of that synchroniser, so its view of the timestamp is known from its own reset on.
     - make bench-sim-gate (the four-state bench on the final netlist), test=resets (a ts reset at its minimum
       length in traffic and a long one). All eight runs pass four-state on the final netlist of run final05 (run full07).
   * - P1
     - Segments not held during the table search: an early entry is never freed and the model deadlocks
       (STALL_ON_SEARCH false).
     - serious
     - A channel's segments wait while the search for its new oldest grant is pending.
     - make model (ordering model), test=ordering (case 1)
   * - P2
     - Queued work counted only until release takes the burst: a burst starts inside another burst of its channel
       (PENDING_UNTIL_EOB false).
     - serious
     - A channel counts as having something queued until the last beat of its queued burst has left the link.
     - make model (ordering model). The bench has no run of this case yet.
   * - P3
     - Context access only in a cycle with no record in flight: the access is starved (AHB_POLICY 0).
     - serious
     - A pending access holds back new records until the tracker pipeline is empty and then takes the RAM, so it
       waits at most six core cycles.
     - make model (loops model), unit bench urx_session_tb (context reads and writes against 64-byte frames back
       to back)
   * - P4
     - Context access in a free port cycle, records first: the access is starved (AHB_POLICY 1).
     - serious
     - As P3.
     - make model (loops model), unit bench urx_session_tb
   * - P5
     - Record spacing counted from the parser's offer: a context read and write meet in one cycle
       (TRACKER_SPACING false).
     - serious
     - Records are spaced from the tracker's own read (R14), and an access waits for an empty pipeline (P3), so no
       read falls in a write's cycle.
     - make model (loops model), unit bench urx_session_tb
   * - P6
     - Grant registers read only at a channel change and a retirement: a segment is compared with the wrong grant
       (REFILL_EMPTY false).
     - serious
     - An empty look-ahead register of the channel in work is read whenever the queue holds its grant.
     - make model (loops model), test=r1
   * - P7
     - An append filled only an empty next register: the registers no longer hold the channel's oldest grants
       (APPEND_FILLS_EITHER false).
     - serious
     - An append to the channel in work fills whichever register is due, after the retirement of the same cycle.
     - make model (loops model), test=r1
   * - P8
     - The scan decided without looking at the channel in work again: it retired by deadline a grant that was no
       longer the oldest (SCAN_RECHECK false).
     - serious
     - A channel change waits while the scan works on that channel (the plan's fix let the scan drop its result;
       the RTL holds the change instead, see P12).
     - make model (loops model), test=expiry
   * - P9
     - An expiry chosen while the queue is empty and freed later without looking again: A retires as missing
       while a complete early burst of B waits, B is appended, and the entry is freed anyway, so B's burst is lost
       (EXPIRY_RECHECK false, 139,301 states).
     - serious
     - A pending expiry is withdrawn when a grant is offered to its channel, and the lane test reads the empty
       flags at each visit.
     - make model (ordering model), unit bench urx_correlate_tb (expire_append, expire_group); the top-level
       bench has no case that steps the append across the expiry cycle by cycle
   * - P10
     - A context access issued without holding back records takes the RAM in the cycle of a header record
       (ACCESS_HOLDS_RECORDS false, 94 states).
     - serious
     - Records are held back while an access is pending.
     - make model (loops model), test=errors (context writes and reads beside a stream of 64-byte frames)
   * - P11
     - A grant read that returns in the cycle in which a segment retires the first grant lands in the wrong
       look-ahead register (RETURN_AFTER_SHIFT false, 19,059 states).
     - serious
     - The returning grant lands one place lower when a retirement shifts the registers in its cycle.
     - make model (loops model); no top-level bench case aims at that cycle
   * - P12
     - A channel change onto the scan's channel lets the scan retire a grant of the channel in work under the
       look-ahead (SWITCH_WAITS_FOR_SCAN false, 36,878 states).
     - serious
     - The channel change waits for the scan.
     - make model (loops model), test=expiry
   * - S1
     - The rest of a partly buffered burst could overtake its buffered first part, through an early partial
       entry that becomes the oldest, or through an oldest burst that started in the buffer behind a queued
       status beat.
     - serious
     - Once any part of the oldest grant's burst is buffered, all its segments go to the buffer, and the burst is
       queued when complete.
     - make model (ordering model), test=ordering, test=workload
   * - S2
     - A frame lost inside a split burst gave a corrupt burst delivered as good.
     - serious
     - The tracker's gap flag travels with the frame, and a burst is marked truncated if a gap falls inside it or
       its first segment was not accepted.
     - test=ordering (case 2)
   * - S3
     - Releasing a long buffered burst blocked cut-through until the MAC FIFO overflowed.
     - serious
     - Cut-through beats pre-empt the queue at any beat, and the descriptor, with the channel, comes with every
       beat.
     - test=ordering (case 3), test=throughput
   * - S4
     - SE of the OCC's own clock gate was on scan_en, so the gate was open during shift and the switch to capture
       could add a runt pulse.
     - serious
     - SE is tied low on the two OCC gates.
     - checks/occ, run by make check-occ (scan_en fall stepped across the functional period), and make
       check-occ-bad, which must see the check fail with SE on scan_en
   * - S5
     - A complete early burst was reported missing when its grant was appended to an empty queue.
     - serious
     - The table is searched whenever a grant becomes the oldest of its channel, by a retirement or by a MAP
       append.
     - make model (ordering model), test=ordering (case 4)
   * - E1
     - A burst arrives early on a channel whose grants then all retire, and no grant is appended again (a channel
       that the MAP source stops granting, or a stray segment of a misconfigured SID). Its entry and slots were
       held until the next append, and 64 such stragglers stopped early buffering on every channel.
     - serious
     - An expiry timer steps every MISS_ALLOW + 1 timestamp units, every open entry counts up to two steps, and an
       entry of age two whose channel has an empty queue is freed and counted in LATE by the turning late pass.
       Case 4 of test=ordering (S5) now runs with MISS_ALLOW 64, so that its entry waits for the append.
     - test=ordering (case 8: five stragglers held, then freed with LATE exact, the table and buffer free again,
       an entry with a grant waits, nothing expires with CTRL[0] low), unit bench urx_correlate_tb (expire,
       expire_append, expire_group), make model (ordering model)
   * - E2
     - A first version kept a 22-bit arrival time in every entry: 1,408 flops and about 850 um2 after synthesis,
       and utilization at global placement rose from 56.0% to 58.2%, outside the floorplan check's range on the
       die that the outline goal fixes.
     - moderate
     - One 22-bit step time for the whole table and two age bits an entry (65,893 cells after synthesis against
       70,264, 56.4% at global placement).
     - the floorplan check, runs/sizing.rst
   * - E3
     - A stray segment on a channel that keeps getting grants but is not in work opens an entry. The grants pass
       it and retire as missing by the scan, so the entry is late, but only a search of the channel in work frees
       late entries, and the queue never empties, so it never expires either. 64 such channels fill the table.
     - moderate
     - A grant that the scan retires starts a late pass of its channel with the retired grant's start minislot,
       through a one-entry pending register, and the pass frees the channel's entries that start before it
       (Belel-URX specification, section Stray early entries), at every level built from this tree. The frozen
       releases 1.0 and 1.1 keep the row open.
     - test=strays (a stray on every channel, LATE exact, each stray freed within its bound, early buffering on
       every channel afterwards) and test=strays48 (64 strays of eight channels out of work, freed by the scan's
       retirements, then another channel's early burst buffered and released in order), at both levels. Both
       fail on the RTL of release 1.0, where the strays stay.
   * - E4
     - A grant appended after the first segment of its burst: a continuation that arrives while the channel has
       no grant is dropped without marking the burst truncated, and the burst can leave with a hole. The entry's
       age also counts from the first segment, not from the grant's window.
     - moderate
     - The interface requires a grant to be appended before the first segment of its burst arrives, and gives no
       guarantee for a burst whose grant comes later. The block does not detect the case.
     - none, the case is outside the interface
   * - E5
     - MISS_ALLOW above 2^21 passes the modular test two cycles after every step, so entries expire at once and
       grants retire as missing at once.
     - low
     - The interface gives the legal range of MISS_ALLOW, below 2^21.
     - none, a setting outside its range
   * - E6
     - The window of MISS_ALLOW + 1 to 2 x (MISS_ALLOW + 1) units did not hold across a pause of ts_valid or
       CTRL[0], since the timer restarts from the timestamp.
     - low
     - The interface counts the window in live time and adds up to one step period for each pause.
     - test=ordering (case 8, CTRL[0] low), unit bench urx_correlate_tb (expire)
   * - E7
     - 64 stragglers that reach age two at one step are freed in one pass of 65 cycles, and a search of another
       channel waits for it, not about eight cycles.
     - low
     - The correlator note gives the figure. The MAC FIFO holds the 16 packets that arrive meanwhile.
     - test=ordering (case 8, 64 entries refilled after the expiry)
   * - E8
     - A reading of the rule without the registered live bit would let an entry expire while CTRL[0] is low.
     - low
     - The lane test and the withdrawal of pending entries both take the registered live bit, and CTRL[0] names
       the expiry in the register table.
     - test=ordering (case 8, CTRL[0] low), unit bench urx_correlate_tb (expire)
   * - E9
     - Repeated searches of the channel in work restart the pass, which could starve the expiry of the upper
       groups if a restart went back to group 0.
     - low
     - A restart continues from the group in view, so every group is visited within eight group loads.
     - unit bench urx_correlate_tb (expire_group)
   * - F1
     - Channel 3 is in work with one early entry and retires about 127 grants in a row (a 9,216-byte frame of
       64-byte bursts). Each retirement restarts its pass, so the pass stays busy for about 760 cycles. A scan
       retirement of channel 9 that waited for the pass stopped the scan for that time, and the visit bound of
       CHANNELS x 8 cycles (R13) failed.
     - serious
     - The scan never stalls for the pass. Its request waits in the pending register, and a correlator start or
       restart while it waits hands the pass to it, with the correlator's request waiting in its place. A first
       version swapped at every restart, so the correlator's own waiting request changed places with each later
       restart and held the scan at its search until the restarts ended. A waiting correlator request now gives
       way to the next correlator start. The visit bound grows by 132 cycles for each grant that the scan retires
       in the round.
     - test=contention at belel_urx_c64_eco (channel 3 retires 381 grants in a row with an early entry, while the
       scan retires the expired grants of channel 9, each with a stray. Missing beats within the visit bound,
       strays within theirs, the storm outlasting the stray bound). The first version failed it on every seed.
   * - F2
     - In one cycle the correlator's search of channel 3 resolves (do_resolve) and the scan retires channel 9's
       grant. One set of pass registers keeps one of the two, so either channel 9's stray outlives its bound or
       channel 3's late entries stay.
     - moderate
     - The scan's request is registered in the pending register, so the correlator's start comes first and the
       request starts the pass within 66 cycles. A second request cannot come while one waits, because the scan
       does not search again until the register is free.
     - test=contention, trials 1 to 3 (four consecutive channels expire while the pass is busy, once in the bank
       of channel 3 and once across the scan's wrap from 63 to 0). The tie in one cycle is seen only in a build
       with the probe define URX_BENCH_PROBE.
   * - F3
     - If the scan waits by gating its push wish, the release queue's valid, the scan's retirement and the
       table's invalidation all change, so about 3,300 registers (release queue, grant heads and counts, entry
       valid bits) get a new next-state function. Copying their fan-in cones into the routed database puts
       thousands of unrepaired cells on the chain from the grant compare to the push, which was -67.4 ps at
       global placement at 64 channels before repair.
     - serious
     - The push path keeps its logic, and only the pass's control and its second source change. The patch is
       written against the logic that differs, 194 cells placed by their registers with every other cell locked,
       and the final netlist is proved equal to the resynthesized patched RTL.
     - the frozen table, the goals on added and removed cells and rerouted nets, and the equivalence check, in
       the sign-off of belel_urx_c64_eco (see runs/)
   * - F4
     - Starting the pass from the scan's push (push wish, release ready and no correlator push) hangs about 35
       new endpoints behind the 38-bit grant compare through the correlator's push, on drivers that the ECO
       cannot resize.
     - moderate
     - The request comes from the scan's act cycle and push wish (scan_pass_request) into the pending register.
       Freeing entries before the oldest grant is safe even if the push slips a cycle.
     - setup at SS in every mode in the sign-off of belel_urx_c64_eco, with the worst path through the new logic
       in the run record (see runs/)
   * - F5
     - With MISS_ALLOW at 2^21 - 1 units (about 3.3 s) a stray lives for seconds, not about two window lengths
       as first written.
     - low
     - The bound is the window end plus MISS_ALLOW of the first later grant of the channel, then the scan's visit,
       the wait for the pass and the pass.
     - test=strays (MISS_ALLOW 0 in wave 3, and 2^21 - 1 on channel 37)
   * - G1
     - Each SRAM clock gets its own gate, and the clock-gate wrapper names the x1 cell. Into a fakeram clock pin
       (25 fF) an x1 gate gives about 270 ps of rise slew and 130 ps of delay at SS, far over the clock slew that
       the sign-off allows and over the 47.9 ps of insertion that release 1.2 leaves on core_clk, and it clocks
       the SRAM late against the registers that drive its inputs, which need 50 ps of hold. A gated net with a
       single sink can also be left without a tree.
     - serious
     - urx_icg takes the cell's drive as a parameter, and the SRAM wrappers use DRIVE 8 (ICGx8DC_ASAP7_75t_L,
       about 54 ps of slew and 37 ps of delay into 35 fF at SS). The gate moves to its SRAM's clock pin and
       comes off the tree while it is built. It then gets a BUFx12 of its own beside the nearest leaf-level
       buffer that feeds register gates, fed from that buffer's input net, so the SRAM is clocked with the gated
       registers around it.
     - clock slew, insertion and SRAM-input hold at SS and FF in every mode of the level's sign-off, and
       ``make check-clocks``, which counts every SRAM clock pin, the FIFO write clocks included: core_clk 326.3
       ps, latest sink an SRAM clock pin (runs/cg01.rst, runs/signoff09.rst)
   * - G2
     - A gate at the root of each group of sinks puts every gated register one tree level deeper (an x1 gate
       takes 42 to 71 ps at SS), and one gate for each synthesized enable spreads a shared enable over a whole
       unit, so that a subtree grows below the gate. core_clk has 47.9 ps of its 350 ps left, and skew is held to
       80 ps over about 14,000 sinks.
     - serious
     - Synthesis puts at most 24 bits behind one gate, the size of a leaf cluster of the released tree, and
       leaves banks under eight bits ungated. Gates are placed at their registers and are the x8 DC cell, which
       drives a spread bank with no buffer behind it. The tree builder still hangs each gate below a leaf-level
       buffer and balances the ungated registers to that level, so the tree has one stage more than release
       1.2's. Its trunk is faster, and the registers arrive at 284.5 to 313.4 ps. The other arrangements
       tried are in runs/cg01.rst.
     - insertion and skew of each domain by ``make check-clocks`` and in the sign-off, beside release 1.2's,
       with the stage table in Belel-URX specification, section Clock gating (core_clk 326.3 ps and 41.8 ps in
       run cgfull03, against 302.1 and 44.1)
   * - G3
     - Exclusions were to be judged at placed timing, where the clocks are ideal and an enable into a gate is
       checked against the same edge as its registers. After the tree the gate's clock comes earlier by the gate
       and its net (about 50 to 100 ps with the gate's own setup), so an enable with less than about 100 ps of
       placed slack passes at placement and fails after the tree, where the plan allowed no exclusion.
     - moderate
     - From the floorplan to the tree every gate's clock pin has a latency of -50 ps, the planned
       gate-to-register latency, so placement and its repair time the enables with that margin. The latency
       comes off before the tree, since the tree builder would otherwise take the gated registers as ideal. The
       enables are judged again after the tree, and one that still fails is left ungated by a named exception in
       synthesis with its reason. None failed.
     - the five worst enable paths at SS in every stage report after the tree (56.2 ps at the routed stage of run
       cg01), and setup in every mode of the level's sign-off
   * - G4
     - The flow's hold repair in shift reads the shift constraints, which hold scan_en at 1 by case analysis.
       If the timer then passes no clock through a gate whose SE is held at 1, every gated register and macro is
       unclocked in the flow's shift analysis. Hold in shift at the chain tails and at the gated SRAM inputs is
       then never repaired, and the shift figures reported beside release 1.2's leave those endpoints out.
     - moderate
     - The shift constraints hold the SE pins of the scan registers at 1 instead of the scan_en port, and the
       gates' SE stays free, for the flow and the sign-off alike (constraints/shift.sdc). The tree stage stops when
       a register or SRAM clock pin gets no clock edge in shift.
     - ``make check-shift-clocks`` on the final DEF in the open timer: 0 of about 15,235 clock pins unclocked,
       and 9,463 with the scan_en port held as well, its bad input (runs cgfull02 and cgfull03); hold at FF in shift in the
       level's sign-off, with the gated chain links timed

Checked and found sound: the session-context loop (read in cycle 0, write in cycle 3, next read in cycle 4 at the
earliest), the macro areas, the pin counts per edge (west 138, east 162, south 154, north 63), the port budgets,
the realignment expansion of at most 1.28 beats, the style of the crossing constraints, the chain split by
domain, and the IR-drop budget with 32 mW of SRAM power.

The reading of the ECO found these sound: no entry that a grant still owns is freed, a channel that comes back
into work restarts the pass with its later grant, the 24-bit modular compare, an entry flagged by both the pass
and the expiry counts once in LATE, a MAP append in the same cycle, resets, an invalid timestamp and the scan
switched off. The search key path is untouched, and the new source sits before the pass registers, off the lane
compare.

The reading of the clock-gating plan found these sound: a macro gate enabled by exactly its port's access keeps
every cycle as it was, since the FIFO read port and the fakeram hold their read data without a clock edge. The
synchronisers and the OCC controls stay ungated, and a gated Gray-coded or count source changes only on its
enable. The timestamp register loads in every cycle and is not gated. SE on scan_en opens every gate in shift,
the OCC's own gate keeps SE at 0, and the capture pulses pass the gates. An inferred enable includes the
synchronous reset term. The grant read paths and the FIFO read enable have room for the gate. Both power
targets can be measured from the workload's activity, and the pins and outline stay frozen.
