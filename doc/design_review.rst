Belel-URX design review
=======================

The plan was read against the requirements by working concrete cases through it: traffic at line rate, limits,
errors and mode changes, and the area, timing, clock and power budgets. Each row below is a fault shown by its
failing case. The specification holds the fix, and the last column names the bench run, model or layout check
that shows it fixed.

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
     - The correlator holds the oldest and next grant of the channel in work in registers, refills the next one
       from the bank and accepts one segment start a cycle.
     - test=throughput (ten such frames back to back at line rate and from a full FIFO, no drop, 3,820 bursts in
       grant order)
   * - R2
     - Channel 5 has grants at minislots 100, 200, 300 and 400, the first unused. Bursts 300 and 200 arrive over
       two sessions in that order and were queued by arrival. Grant 200 met burst 300, retired as missing although
       its burst was buffered, and then wedged the queue until all 64 slots filled.
     - serious
     - Early bursts sit in a 64-entry early-burst table keyed by channel, SID and start minislot and searched
       whenever a grant becomes the oldest. Entries that start before the new oldest grant are freed and counted
       as late.
     - make model (message model), test=review
   * - R3
     - Grant 1 unused, burst 2 buffered, grant 1 missing, burst 2 releasable. Burst 3, equal to the oldest grant,
       arrived while burst 2 waited, and was either buffered where no retirement would compare it or let past
       burst 2.
     - serious
     - A segment of the oldest grant's burst belongs to that grant and its last segment retires it. It cuts
       through only when its channel has nothing queued, and release serves one queue in retirement order.
     - make model (message model), test=review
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
     - make model (pipeline model), test=review (a burst moved across three cycles either side of the expiry)
   * - R6
     - FIFO empty at pointer 45, then mac_rst_n. The Gray write pointer went from 0x3B to 0 in one edge, and the
       core could sample a mix (0x2B) and read stale entries before the reset status arrived.
     - serious
     - A pointer never jumps. A one-sided reset freezes that side's pointer, the other side flushes to it, and
       writing resumes after the flush acknowledgement. Both pointers clear only while both sides are in reset.
     - test=mac_reset (mac_rst_n in each mac cycle of a transfer, frames started right after release, a random
       extra cycle in each synchroniser)
   * - R7
     - After three register transfers (both toggles at 1), hresetn alone cleared the request toggle. The core saw
       a toggle and performed an access that nobody issued, overwriting session 17's context. A core reset alone
       lost a pending write.
     - serious
     - Each side loads its toggle from the other side's synchronised toggle on leaving reset. The AHB slave
       answers ERROR while the core is in reset.
     - test=resets, test=regs (each reset alone, with a request pending and idle, after odd and even transfer
       counts, against a register scoreboard)
   * - R8
     - A handshake glitch-free mux switching from a parked scan_clk to a functional clock gated to two pulses
       spent both pulses moving its own enables. The capture window saw no functional pulse and one scan-rate
       pulse.
     - serious
     - The clock gate sits on the functional side with its enable on the ungated clock. The select follows
       scan_en only while both inputs are low, and the tester sequence is stated.
     - OCC simulation (both OCCs, scan_clk parked, pulses counted and measured at a leaf clock pin)
   * - R9
     - With a single-port buffer, release draining channel 5's 2,048-byte burst from slots 0 to 7 while channel
       9's early burst was written to slots 8 to 15 needed 256 accesses of one macro in 128 cycles. The write
       stalled for 128 cycles (100 FIFO entries) or release ran at half rate.
     - serious
     - Each slot's lines are striped over the four macros (line l in macro l mod 4), and every buffered beat is
       budgeted one write and one read.
     - test=review (one late grant, then back-to-back 2,048-byte bursts at line rate, no drop, stall cycles
       reported)
   * - R10
     - With upright macros the compare register above two blocks of stacked grant pairs is 47 to 108 um from the
       banks' read pins, so a rule of every bank within 60 um could not be met.
     - moderate
     - The rule is a wire allowance of 110 um (150 um at ten banks) inside the 650 ps refill budget. The lower
       bank of each stacked column is flipped north to south, so that its read pins sit next to the upper bank's
       and the farthest read pin is about 93 um of wire away.
     - floorplan check (distance from each bank's pins to the compare register), layout scripts (placed refill
       path at the slow corner)
   * - R11
     - 8,000 um2 of cells and 14,606 um2 of macros in a 200 x 220 um core is 51.4%, not 56%. At aspect 1.0 the
       middle band (33 um) was narrower than the regfiles (33.6 um), and the scan swap adds about 730 um2.
     - moderate
     - The core is sized from the cells after the scan swap, the middle band is at least 40 um, and the height is
       set by the macro rows and the band.
     - floorplan check (utilization, aspect ratio, band height)
   * - R12
     - 1,728 SRAM inputs each need 50 ps of hold at the fast corner, about three buffers at zero skew and nine at
       80 ps of skew, and 5 um halos removed the rows where those buffers would go.
     - moderate
     - Halos of 2 um, every pin side facing a channel of at least 8 um with rows, SRAM clock pins on the register
       tree, and about 5,000 hold buffers in the budget.
     - layout scripts (after the tree and hold repair, buffers per SRAM input, their distance to the pin and
       fast-corner hold slack at every SRAM pin)
   * - R13
     - With the correlator's reads first and MAP appends next, the missing scan could starve, and a scan bound of
       100 cycles did not hold at 80 channels.
     - moderate
     - The scan has one cycle in every eight to itself, so every channel is visited at least every
       CHANNELS x 8 cycles (640 at 80 channels).
     - test=review (sustained small bursts on one bank with grants expiring on other channels of that bank,
       missing status within the bound)
   * - S1
     - The rest of a partly buffered burst could overtake its buffered first part, through an early partial
       entry that becomes the oldest, or through an oldest burst that started in the buffer behind a queued
       status beat.
     - serious
     - Once any part of the oldest grant's burst is buffered, all its segments go to the buffer, and the burst is
       queued when complete.
     - make model (message model), test=order
   * - S2
     - A frame lost inside a split burst gave a corrupt burst delivered as good.
     - serious
     - The tracker's gap flag travels with the frame, and a burst is marked truncated if a gap falls inside it or
       its first segment was not accepted.
     - test=errors
   * - S3
     - Releasing a long buffered burst blocked cut-through until the MAC FIFO overflowed.
     - serious
     - Cut-through beats pre-empt the queue at any beat, and the descriptor, with the channel, comes with every
       beat.
     - test=order, test=throughput
   * - S4
     - SE of the OCC's own clock gate was on scan_en, so the gate was open during shift and the switch to capture
       could add a runt pulse.
     - serious
     - SE is tied low on the two OCC gates.
     - OCC simulation (scan_en edge swept across the functional period)
   * - S5
     - A complete early burst was reported missing when its grant was appended to an empty queue.
     - serious
     - The table is searched whenever a grant becomes the oldest of its channel, by a retirement or by a MAP
       append.
     - make model (message model), test=order

Checked and found sound: the session-context loop (read in cycle 0, write in cycle 3, next read in cycle 4 at the
earliest), the macro areas, the pin counts per edge (west 138, east 162, south 154, north 63), the port budgets,
the realignment expansion of at most 1.28 beats, the style of the crossing constraints, the chain split by
domain, and the static IR drop with 32 mW of SRAM power.
