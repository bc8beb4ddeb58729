Front half of the datapath
==========================

The front half takes the MAC's beats across into the core clock, checks the headers and sequence numbers of every
frame and cuts the DOCSIS segments out of the payload. It also brings the DOCSIS timestamp into the core clock. It
contains these units, all written for one 128-bit beat a cycle on the core clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells (estimate)
     - Flops (estimate)
   * - MAC crossing FIFO
     - urx_mac_fifo
     - 4,450
     - 1,145
   * - header parser
     - urx_parser
     - 480
     - 57
   * - session tracker with payload delay
     - urx_session, urx_payload_delay
     - 4,380
     - 1,440
   * - segment extractor
     - urx_extract
     - 4,450
     - 772
   * - timestamp
     - urx_timestamp
     - 530
     - 134

The cell counts come from a trial synthesis of each unit alone at the slow corner with LVT cells, a 1.0 ns core
clock and estimated wires, with the macros as black boxes. Every unit met its clock in that run, the extractor
with the least margin (3 ps with 200 ps budgets at its ports).

Frames pass through the units as a valid/ready stream. The parser adds no register, so a beat goes from the FIFO's
read port straight into the tracker's payload delay, and the ready that the FIFO sees comes from the payload delay's
registered fill count.

MAC crossing FIFO
-----------------

The FIFO holds 128 beats. The 128 data bits sit in two register files (u_ram_high for bits 127:64, u_ram_low for
bits 63:0) and the sideband bits (sop, eop, empty, error) sit in a 128 x 7 flop array on the MAC side. The MAC
beat is registered at the block edge and written in the next mac_clk cycle.

The core side reads an entry only once the synchronised write pointer has passed it, so the register file word and
the sideband flops of that entry have been stable for at least two core cycles. The read port of the register file
is the output register. It holds its data while re is low, so a beat that waits for fifo_ready needs no copy in
flops. The sideband of the entry is registered beside it.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launch flop
     - Synchroniser
     - Scheme
   * - write pointer to the core
     - write_gray
     - u_sync_wptr (8 bits)
     - Gray code, one bit a step
   * - read pointer to the MAC side
     - read_gray
     - u_sync_rptr (8 bits)
     - Gray code, one bit a step
   * - MAC-side drop count to the core
     - drop_gray
     - u_sync_drops (4 bits)
     - Gray code, the core turns each step into one evt_mac_reset_drop
   * - MAC reset to the core
     - rst_mac (urx_reset_sync)
     - u_sync_mac_reset
     - level
   * - core reset to the MAC side
     - rst_core (urx_reset_sync)
     - u_sync_core_reset
     - level
   * - stop request to the core
     - stop_request
     - u_sync_stop
     - level, four-phase with the acknowledge
   * - flush acknowledge to the MAC side
     - flush_ack
     - u_sync_ack
     - level, four-phase with the request
   * - sideband flops and register file words
     - 
     - none
     - held data, qualified by the write pointer

Stop and flush
~~~~~~~~~~~~~~

A reset of either side stops the MAC side, and the core side then flushes the FIFO. The pointers never jump, as a
reset of one side holds that side's pointer, and both pointers are cleared only while both sides are in reset.

- The MAC side raises stop_request when its own reset or the synchronised core reset is high. While it is stopped
  it writes nothing, so its write pointer is frozen, and every frame that starts is dropped whole and counted.
- The core side sees the stop request and stops reading. If it has handed out part of a frame it inserts one beat
  with eop, error and empty 15 and zero data, which counts in evt_mac_error.
- It waits three cycles so that the synchronised write pointer is final, then steps its read pointer one entry a
  cycle up to the write pointer and discards those entries, complete frames included.
- It raises flush_ack. The MAC side drops stop_request once it sees the acknowledge and its own and the core's
  resets are low, and the core side drops flush_ack when the stop request falls.
- The MAC side accepts frames again from the first start of frame after the acknowledge has fallen.

We wait for the acknowledge to fall as well as rise because a MAC reset can hit in the short time in which the
stop request is low. The core may then never see the request fall and acknowledges the new stop at once. That is
safe only because the MAC side writes nothing until the four-phase handshake has closed.

A reset must last 32 cycles of its clock. This covers the three cycles of the reset synchroniser, the two of the
level crossing and the settling of the pointer synchronisers on the other side, so the stop request is visible in
the core before a core reset ends. Pointers are cleared when a side's reset and the synchronised reset of the other
side are both high.

Overflow
~~~~~~~~

The MAC bus cannot be stopped. A start of frame that finds the FIFO full drops its frame whole. A later beat that
finds it full cuts the frame: the rest of the frame is ignored and, at the first cycle with space, the MAC side
writes a closing beat with eop, error, empty 15 and zero data. Any start of frame that arrives while that closing
beat is pending is dropped too. Both kinds are counted in the MAC-side drop count, so a cut frame also counts in
MAC_ERRORS when its closing beat leaves the FIFO.

Header parser
-------------

The parser watches the beats as they pass and checks the fields of the interface specification (Belel-URX
interface, Frame format). It keeps the VLAN tag and IP version of the frame in flops, captures the session ID,
the S bit and the sequence number from the beat that holds them, and emits the header record in the cycle in which
the frame's fifth beat is taken, or its eop beat if that comes first.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning (valid while hdr_valid is high)
   * - hdr_valid
     - 1
     - one cycle a frame
   * - hdr_ok
     - 1
     - every check passed, the header is complete and the frame is at least 60 bytes long
   * - hdr_session
     - 32
     - L2TPv3 session ID
   * - hdr_seq, hdr_seq_en
     - 16, 1
     - sequence number and the S bit
   * - hdr_offset
     - 7
     - first segment header, byte 42, 46, 62 or 66

The record fields that lie in the current beat are taken from it directly, so the record has no register of its
own and the tracker can read the context in the same cycle. The offset travels with the record, not on the sop
beat, because a tagged frame's IP version is only known from its second beat.

A frame below 60 bytes is treated as one that ends in its header, and so is an untagged IPv6 frame below 62 bytes
or a tagged one below 66, whose header is cut. Every accepted frame then has at least four beats, so its record is
at least four cycles after the one before (a frame of four beats gets its record on the eop beat, a longer one on
its fifth beat), which is what the context loop relies on.

Session tracker
---------------

The tracker reads the context when the record arrives and writes it back three cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - hdr_valid with hdr_ok: read of macro hdr_session[9:8] at address hdr_session[7:0], record fields registered
   * - 1
     - macro data registered in context_data
   * - 2
     - verdict and new context computed, verdict pushed into the payload delay, events and chan_hint registered
   * - 3
     - write of the new context, only for an accepted frame with S set

A record with hdr_ok low reads nothing but takes the same stages, so the verdicts stay in frame order. Because
accepted records are at least four cycles apart, a read never meets the write of an earlier record and the record
fields held from cycle 0 are still valid in cycle 2. The write-back register therefore needs no compare and no
forward path, and the tracker has none.

Context access
~~~~~~~~~~~~~~

When ctx_req rises the tracker lowers prs_ready, which stops new records, and waits until the three stages are
empty. The access then takes one cycle of the macros. A write is acknowledged in the next cycle and a read in the
cycle after its data has been registered, with ctx_rdata taken from context_data. An access therefore waits for
every update in flight, not only for one of its own session, and no frame's read can fall between an access and
its acknowledge. Input beats stop for at most six cycles an access. ctx_req must be low in the cycle after ctx_ack.

Payload delay
~~~~~~~~~~~~~

The payload delay (urx_payload_delay) holds eight beats and a queue of eight verdicts. A frame's sop beat leaves
three cycles after its record at the earliest, so with the record on the fifth beat seven beats are held while the
verdict is made, and the registered ready stays high at line rate. A dropped frame is removed one beat a cycle
with no beat on ses_*. Eight verdicts suffice because every frame with a verdict still queued has a beat in the
delay or is the frame still arriving.

chan_hint_valid comes with the verdict of an accepted frame. The sop beat leaves in the same cycle at the earliest,
and the first segment lies in the third beat or later, so the first seg_valid of that frame follows at least four
cycles later (two cycles for the third beat, one to enter the extractor's window and one in its output
register).

Segment extractor
-----------------

The extractor keeps a window of four beats and a byte position in the oldest. Each cycle it takes at most one
step, and a step that emits a beat needs the output register free.

- A header step reads the eight header bytes at the position and, for a segment of 16 bytes or more, emits the
  first data beat from the position plus 8 in the same cycle. It needs 24 bytes in the window or the frame's end.
- A data step emits the next 16 bytes, or fewer at the end of the segment.
- A skip step drops up to two beats while the position lies past the oldest beat (the frame header, or a bad
  segment).
- A pad step drops the beats up to the frame's end.

The header step and the data step both use a 16-to-1 byte rotate of a pair of beats. The number of beats that a
step drops does not depend on the LEN field, which arrives late through the rotate, and the only state that LEN
sets directly is the position, the mode and the remaining length. When a frame's end is dropped and the next
frame's sop beat is already in the window, the next walk starts in the same cycle. Only the first three beats feed
the steps. The fourth is a buffer, so that the registered ses_ready stays high while a step drops one beat.

The segment list ends at the frame's end, at LEN 0, or when eight bytes or fewer are left, since a header with no
data byte behind it cannot make a beat. A segment with LEN 1 to 15 is skipped and counted. seg_error is set on the
last beat of a segment that was cut short by the frame's end, and of a segment whose last byte lies in the eop beat
of a frame with fifo_error set. Earlier segments of that frame have already left when the error becomes known.
Bytes of the last beat past the segment's end are not cleared.

Timestamp
---------

ts_value is Gray coded in front of its edge register on clk_ts, so the crossing starts at a flop and the XOR uses
the long input budget of the timestamp clock. The core synchronises the 32 bits, turns the Gray value back to
binary and registers it in ts_now every cycle.

Every step is judged on clk_ts, because a held value makes no change that the core could see. Each value is compared
with the one in the edge register, and a step other than +1, a step of 0 included, flips jump_toggle, which crosses
through a synchroniser of its own. The first value after a ts reset is not a step. A flip of the toggle, or a change
of ts_now other than +1, restarts a count of four clean +1 steps, and ts_valid is high only when that count has run
out. A ts reset and a core reset restart it too. The core takes the ts reset as rst_ts_core, synchronised from
ts_rst_n on clk_core at the top, so ts_valid falls three core cycles after ts_rst_n falls. A jump is counted in
evt_ts_jump only when ts_valid was high, because a multi-bit change can be sampled half way and a jump also arrives
as a flip within a cycle of its value. A second jump inside the four steps is therefore not counted. After a ts
reset ts_valid rises on the fourth +1 step after the timestamp register has left its reset, about five ts_clk cycles
after the reset ends.

Wrappers and macro models
-------------------------

urx_ram_256x64, urx_ram_256x128 and urx_ram_2c128x64 each hold one macro instance u_macro with the kit's pin
names, and urx_ram_2c128x64 ties wmask to all ones. urx_sync has two flops (first_stage, second_stage) and
urx_reset_sync three (first_stage, second_stage, rst_out), none with a reset.

The simulation models in tb/models replace a word on a write and update the read data on the clock edge that
samples ce (or re) high with we low. The read data holds between reads. The FIFO relies on that hold, and the
macros' own timing views say nothing against it.

Decisions for the specification
-------------------------------

- The header record carries hdr_offset, and prs_offset is not used.
- Frames below 60 bytes count as ending in their header (DROP_PROTOCOL). Frames of 60 to 63 bytes still have
  four beats, so they are taken.
- A header with eight bytes or fewer of the frame behind it ends the segment list.
- seg_error marks a segment cut short by the frame's end, or one whose last byte lies in the eop beat of a frame
  with the MAC error flag. The unused bytes of a segment's last beat are not defined.
- The flush discards everything up to the frozen write pointer, complete frames included. Those frames are not
  counted anywhere.
- Frames that start before the flush handshake has closed are counted in MAC_RESET_DROPS. Frames that start while
  the MAC side is in reset are not counted.
- A frame cut by a full FIFO counts in MAC_RESET_DROPS and, through its closing beat, in MAC_ERRORS.
- Inserted closing beats carry eop, error, empty 15 and zero data.
- A context access waits for every record in flight and holds back new frames while it waits.
- Steps are judged on clk_ts, a held value included. After a jump only the first odd step is counted, and ts_valid
  returns after four clean steps.

Unit benches
------------

The benches in tests/unit run in Verilator (--binary --timing) with the models of tb/models. Each checks against a
model of its own and prints PASS or FAIL.

.. list-table::
   :header-rows: 1

   * - Bench
     - Covers
     - Result
   * - urx_extract_tb
     - 16- and 17-byte segments in 9,216-byte frames at line rate, 64-byte frames of each header kind, mixed and
       long segments, bad segments, cut segments, error frames, random input gaps and output stalls
     - PASS on seeds 1 to 5, and on seeds 1 to 3 from a random start state. 16-byte segments take 1.000 input
       beats a cycle, 17-byte segments give 0.996 output beats a cycle at 0.784 input beats a cycle, 64-byte
       frames take one frame every four cycles
   * - urx_session_tb
     - parser and tracker with 1,024 contexts, 64-byte frames back to back (random sessions and one session),
       66- to 80-byte frames of one session, header faults, unknown sessions and channels, gaps and duplicates,
       MAC error flags, stalls, and 200 context reads and writes against traffic
     - PASS on seeds 1 to 5, and on seeds 1 to 3 from a random start state. 1.000 beats a cycle, one frame
       every four cycles, 142 context reads matched the model (seed 1)
   * - urx_mac_fifo_tb
     - plain traffic, overflow with 40% ready, mac_rst_n asserted in each of 24 cycles of a 20-beat frame,
       core_rst_n likewise, both resets shifted by -20 to +20 cycles, frames from the first cycle after each
       reset, with a synchroniser model that takes the bits of a change in the last 200 ps before the edge one
       cycle late at random. Checks every beat's source, frame order, single-bit pointer steps and the drop count.
       Resets last 32 cycles, 40 at power-up
     - PASS on seeds 1 to 10, and on seeds 1 to 16 from a random start state
   * - urx_timestamp_tb
     - counting, 21 jumps of both kinds, a second jump inside the ignore window, ts reset alone, core reset alone
     - PASS, 21 jumps counted, also from 10 random start states (seeds 1 to 10), with rst_ts_core from a
       urx_reset_sync of ts_rst_n on the core clock as the top connects it

A random start state here means Verilator's random initial values for every flop and memory word, with the
checks started once each reset has been applied for eight cycles.

Not covered by these benches: the units chained together with the FIFO, a core reset in the middle of a context
access, the distance from chan_hint_valid to the first segment (derived above, not measured), and a four-state
simulation. The top-level testbench is meant to cover them.
