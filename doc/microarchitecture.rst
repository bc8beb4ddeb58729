Belel-URX units and internal interfaces
=======================================

The datapath runs one 128-bit beat a cycle from the MAC crossing on the west to release on the east. All units
below run on the core clock unless a clock is named. Every stream is valid/ready: a beat moves when both are high,
and a held beat stays unchanged. Internal resets are active high, synchronous, and come from urx_reset_sync in
each domain (core_rst, mac_rst, h_rst, ts_rst).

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

  Every frame leaves as sop ... eop. A frame cut short by a flush ends with an inserted eop beat with fifo_error
  set. Event strobes: evt_mac_error (a frame with error set left the FIFO), evt_mac_reset_drop (frames dropped on
  the MAC side, sent across as a Gray-coded count and turned into one strobe a frame), status mac_stopped.

Header parser, urx_parser (u_parser)
  In: the fifo stream. Out, the beat stream unchanged, with the payload offset on the sop beat:

  ``prs_valid, prs_ready, prs_data[127:0], prs_sop, prs_eop, prs_empty[3:0], prs_error, prs_offset[6:0]``

  and exactly one header record per frame, issued with the frame's fifth beat, or with its eop beat if the frame
  is shorter. Records are then at least four cycles apart for frames of four beats or more, which the tracker's
  read-modify-write needs:

  ``hdr_valid, hdr_ok, hdr_session[31:0], hdr_seq[15:0], hdr_seq_en``

  hdr_ok is 0 for a frame that fails a header check or ends in its header. prs_offset is the byte offset of the
  first segment header (42, 46, 62 or 66). Event: evt_frame (one a frame), evt_drop_protocol.

Session tracker, urx_session (u_session)
  Takes the parser's record and beats, runs the context read-modify-write in four `urx_ram_256x64`, and holds the
  frame's beats in its payload delay (at most eight) until the verdict. Accepted frames leave as

  ``ses_valid, ses_ready, ses_data[127:0], ses_sop, ses_eop, ses_empty[3:0], ses_error, ses_offset[6:0],
  ses_channel[6:0], ses_gap``

  with ses_offset, ses_channel and ses_gap valid on the sop beat. Dropped frames are removed whole. When a frame is
  accepted it also pulses

  ``chan_hint_valid, chan_hint[6:0]``

  at least three cycles before the frame's first segment can reach the correlator. Context access port from
  urx_regs:

  ``ctx_req, ctx_write, ctx_index[9:0], ctx_wdata[63:0], ctx_ack, ctx_rdata[63:0]``

  ctx_req is held until ctx_ack, a one-cycle pulse with ctx_rdata valid. Events: evt_drop_session,
  evt_drop_duplicate, evt_gap.

Segment extractor, urx_extract (u_extract)
  Walks the segment headers from ses_offset, shifts each segment to beat alignment and emits

  ``seg_valid, seg_ready, seg_data[127:0], seg_start, seg_end, seg_empty[3:0], seg_channel[6:0], seg_sid[13:0],
  seg_minislot[23:0], seg_first, seg_last, seg_gap, seg_error``

  seg_start and seg_end mark the segment's first and last beat. seg_empty is the unused bytes of the beat (only
  seg_end beats have any). The header fields (channel, SID, minislot, F as seg_first, L as seg_last, the frame's
  gap flag) are stable on every beat of the segment. seg_error on the seg_end beat means the segment was cut short
  by the frame's end or the frame had fifo_error. Event: evt_bad_segment (LEN 1 to 15).

MAP builder, urx_map (u_map)
  Takes MAP words (map_valid, map_data, map_ready), keeps the last header, expands grant words and appends grants:

  ``app_valid, app_ready, app_channel[6:0], app_entry[63:0]``

  Grant entry: [63:50] SID, [49:26] start minislot, [25:22] IUC, [21:0] window end. Events: evt_map_word,
  evt_grant, evt_drop_grant.

Grant store, urx_grant_store (u_grant_store)
  CHANNELS/8 `urx_ram_256x64`, 32 grants a channel, head and tail pointers in flops. Channel c is in bank c/8 at
  address {c mod 8, slot}. Port priority: correlator read, MAP append, missing scan, with one cycle in eight for the
  scan.

Correlator, urx_correlate (u_correlate)
  Holds the oldest and next grant of the channel in work, compares each segment with the oldest grant, keeps the
  early-burst table and runs the missing scan. Takes ts_now[31:0], ts_valid, miss_allow[21:0] and scan_enable.

Burst buffer, urx_burst_buffer (u_burst_buffer)
  Four `urx_ram_256x128`, 64 slots of 16 lines, line l of a slot in macro l mod 4 at address {slot, l[3:2]}. Slot
  links and the free list in flops.

Release, urx_release (u_release)
  Release queue in retirement order, merges cut-through beats (which go first) and drives rsm_*.

Timestamp, urx_timestamp (u_timestamp)
  ts_value registered on clk_ts, Gray coded, synchronised, and turned back to binary on clk_core:
  ``ts_now[31:0], ts_valid``. Event: evt_ts_jump.

Registers, urx_ahb (u_ahb) and urx_regs (u_regs)
  urx_ahb is the AHB-Lite slave on clk_h. It holds one request (address, write, data) and toggles a request flag.
  urx_regs on clk_core answers with an acknowledge toggle and the read data. urx_regs holds CTRL, MISS_ALLOW, the
  context registers and the counters, drives the context access port, and counts the evt_* strobes, at most one a
  cycle for each.

Wrappers
  urx_ram_256x64 (fakeram_256x64), urx_ram_256x128 (fakeram_256x128), urx_ram_2c128x64 (fakeregfile_128x64),
  urx_icg (ICGx1_ASAP7_75t_L), urx_sync (two flops), urx_reset_sync (synchronous, three flops).
