Belel-URX units and internal interfaces
=======================================

The datapath runs one 128-bit beat a cycle from the MAC crossing on the west to release on the east. All units
below run on the core clock unless a clock is named. Every stream is valid/ready: a beat moves when both are high,
and a held beat stays unchanged. Internal resets are active high, synchronous, and come from urx_reset_sync in
each domain (core_rst, mac_rst, h_rst, ts_rst). The timestamp reset also has one on clk_core (ts_rst_core, from
u_ts_rst_core_sync), which only the timestamp unit uses.

Clocks at the top
-----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - In
     - Out (net)
   * - u_core_occ
     - urx_occ
     - core_clk, scan_clk, test_mode, scan_en
     - clk_core
   * - u_mac_occ
     - urx_occ
     - mac_clk, scan_clk, test_mode, scan_en
     - clk_mac
   * - u_hclk_mux
     - urx_clock_mux
     - hclk, scan_clk, test_mode
     - clk_h
   * - u_ts_mux
     - urx_clock_mux
     - ts_clk, scan_clk, test_mode
     - clk_ts

Every register of a domain, SRAM clock pins included, is on that domain's net.

Units and their streams
-----------------------

MAC crossing FIFO, urx_mac_fifo (u_mac_fifo)
  Write side on clk_mac: mac_rx_* registered at the edge. Read side on clk_core:

  ``fifo_valid, fifo_ready, fifo_data[127:0], fifo_sop, fifo_eop, fifo_empty[3:0], fifo_error``

  Every frame leaves as sop ... eop. A frame cut short by a flush or by a full FIFO ends with an inserted beat with
  eop, fifo_error, fifo_empty 15 and zero data. Event strobes: evt_mac_error (a frame with error set left the
  FIFO), evt_mac_reset_drop (frames dropped on the MAC side, sent across as a Gray-coded count and turned into one
  strobe a frame), status mac_stopped.

Header parser, urx_parser (u_parser)
  In: the fifo stream. Out, the beat stream unchanged:

  ``prs_valid, prs_ready, prs_data[127:0], prs_sop, prs_eop, prs_empty[3:0], prs_error``

  and exactly one header record per frame, issued in the cycle in which the frame's fifth beat is taken, or its
  eop beat if the frame is shorter:

  ``hdr_valid, hdr_ok, hdr_session[31:0], hdr_seq[15:0], hdr_seq_en, hdr_offset[6:0]``

  hdr_ok is 0 for a frame that fails a header check, ends in its header or is shorter than 60 bytes. hdr_offset is
  the byte offset of the first segment header (42, 46, 62 or 66). It travels with the record and not on the sop
  beat, because a tagged frame's IP version is known only from its second beat. The record has no register of its
  own. Since frames under 60 bytes are dropped, records with hdr_ok set are at least four cycles apart, which the
  tracker's read-modify-write needs. Events: evt_frame (one a frame), evt_drop_protocol.

Session tracker, urx_session (u_session)
  Takes the parser's record and beats, runs the context read-modify-write in four `urx_ram_256x64`, and holds the
  frame's beats in its payload delay (urx_payload_delay, u_payload, eight beats and eight verdicts) until the
  verdict. Accepted frames leave as

  ``ses_valid, ses_ready, ses_data[127:0], ses_sop, ses_eop, ses_empty[3:0], ses_error, ses_offset[6:0],
  ses_channel[6:0], ses_gap``

  with ses_offset (from hdr_offset), ses_channel and ses_gap valid on the sop beat. Dropped frames are removed
  whole. When a frame is accepted it also pulses

  ``chan_hint_valid, chan_hint[6:0]``

  with its verdict, at least four cycles before the frame's first segment leaves the extractor. The write-back has
  no compare and no forward path, since no read can meet an earlier record's write. Context access port from
  urx_regs:

  ``ctx_req, ctx_write, ctx_index[9:0], ctx_wdata[63:0], ctx_ack, ctx_rdata[63:0]``

  ctx_req is held until ctx_ack, a one-cycle pulse with ctx_rdata valid, and must be low in the cycle after it.
  While ctx_req is high the tracker lowers prs_ready, so no new record enters, and waits until its three stages
  are empty. The access then takes one cycle of the macros. Input beats stop for at most six cycles an access.
  Events: evt_drop_session, evt_drop_duplicate, evt_gap.

Segment extractor, urx_extract (u_extract)
  Walks the segment headers from ses_offset, shifts each segment to beat alignment and emits

  ``seg_valid, seg_ready, seg_data[127:0], seg_start, seg_end, seg_empty[3:0], seg_channel[6:0], seg_sid[13:0],
  seg_minislot[23:0], seg_first, seg_last, seg_gap, seg_error``

  seg_start and seg_end mark the segment's first and last beat. seg_empty is the unused bytes of the beat (only
  seg_end beats have any). The header fields (channel, SID, minislot, F as seg_first, L as seg_last, the frame's
  gap flag) are stable on every beat of the segment. seg_error on the seg_end beat means that the segment was cut
  short by the frame's end, or that its last byte lies in the eop beat of a frame with fifo_error. Bytes of a
  seg_end beat past the segment's end are not defined. The walk ends at the frame's end, at LEN 0, or when eight
  bytes or fewer are left. Event: evt_bad_segment (LEN 1 to 15, skipped).

MAP builder, urx_map (u_map)
  Takes MAP words (map_valid, map_data, map_ready), keeps the last header, expands grant words and appends grants:

  ``app_valid, app_ready, app_channel[6:0], app_entry[63:0]``

  Grant entry: [63:50] SID, [49:26] start minislot, [25:22] IUC, [21:0] window end. Events: evt_map_word,
  evt_grant, evt_drop_grant.

Grant store, urx_grant_store (u_grant_store)
  CHANNELS/8 `urx_ram_256x64` (six at 48 channels), 32 grants a channel, head pointers and counts in flops. Channel
  c is in bank c/8 at address {c mod 8, slot}. The look-ahead (``ahead``, three registers) holds the oldest grants
  of the channel in work. Bank data is registered into it before the compare, and an empty register is read again
  whenever the queue holds its grant. An append to the channel in work goes straight into the look-ahead when every
  older grant is already there. To the correlator:

  ``work_channel[6:0], work_load, work_retire, head_ready, head_valid, head_entry[63:0]``

  and to the missing scan ``scan_req, scan_channel, scan_ack, scan_rvalid, scan_entry, scan_retire,
  scan_retire_channel``. Each bank serves one access a cycle. Every eighth cycle belongs to the scan, even against
  the correlator, and otherwise the look-ahead read goes first, then the MAP append, then the scan.

Correlator, urx_correlate (u_correlate)
  Compares each segment with head_entry on start minislot and SID, keeps the early-burst table (64 entries) and
  runs the missing scan. A channel hint loads the look-ahead through work_load. Takes ts_now[31:0], ts_valid,
  miss_allow[21:0] and scan_enable.

Burst buffer, urx_burst_buffer (u_burst_buffer)
  Four `urx_ram_256x128`, 64 slots of 16 lines, line l of a slot in macro l mod 4 at address {slot, l[3:2]}. Slot
  links and the free list in flops.

Release, urx_release (u_release)
  Release queue in retirement order, merges cut-through beats (which go first) and drives rsm_*.

Timestamp, urx_timestamp (u_timestamp)
  ts_value Gray coded and registered on clk_ts, synchronised, and turned back to binary on clk_core:
  ``ts_now[31:0], ts_valid``. Steps are judged on clk_ts, and a step other than +1, a step of 0 included, flips a
  toggle that crosses beside the value. ts_valid falls on such a step and rises after four clean +1 steps. Resets:
  rst_ts (ts_rst) clears the timestamp register and the toggle on clk_ts, and rst_core (core_rst) and rst_ts_core
  (ts_rst_core) hold ts_valid low on clk_core. The unit takes no reset across the crossing. Event: evt_ts_jump, for
  the first odd step only.

Registers, urx_ahb (u_ahb) and urx_regs (u_regs)
  urx_ahb is the AHB-Lite slave on clk_h. It holds one access (request_write, request_address[9:0],
  request_wdata[31:0]) and raises the request level. urx_regs on clk_core raises the ack level with ack_rdata,
  which it holds while ack is high. The slave then drops the request and the core drops ack, a four-phase
  handshake, so a reset of one side never makes a request or an acknowledgement. urx_regs holds CTRL, MISS_ALLOW,
  the context registers and the counters, and drives the context access port. Its evt_* strobes are registered once
  and then counted, at most one a cycle for each, except that DROP_SEGMENT adds two when evt_bad_segment and
  evt_drop_segment come together.

Wrappers
  urx_ram_256x64 (fakeram_256x64), urx_ram_256x128 (fakeram_256x128), urx_ram_2c128x64 (fakeregfile_128x64),
  urx_icg (ICGx1_ASAP7_75t_L), urx_sync (two flops), urx_reset_sync (synchronous, three flops).
