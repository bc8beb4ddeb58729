// Upstream pseudowire receiver and burst correlator for one 100GbE port of the remote-PHY core.

// The level's channel count: 48 (belel_urx) unless its design description defines URX_CHANNELS, as that of
// belel_urx_c64 does with 64. The count must be a multiple of 8, one grant bank for each eight channels.
`ifndef URX_CHANNELS
`define URX_CHANNELS 48
`endif

module belel_urx #(
  parameter CHANNELS = `URX_CHANNELS
) (
  // CORE CLOCK AND RESET
  input  wire         core_clk,
  input  wire         core_rst_n,

  // MAC BUS
  input  wire         mac_clk,
  input  wire         mac_rst_n,
  input  wire         mac_rx_valid,
  input  wire         mac_rx_sop,
  input  wire         mac_rx_eop,
  input  wire [3:0]   mac_rx_empty,
  input  wire         mac_rx_error,
  input  wire [127:0] mac_rx_data,

  // MAP LINK
  input  wire         map_valid,
  input  wire [63:0]  map_data,
  output wire         map_ready,

  // REASSEMBLY LINK
  output wire         rsm_valid,
  output wire [127:0] rsm_data,
  output wire [31:0]  rsm_desc,
  input  wire         rsm_ready,

  // AHB-LITE
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         ahb_sel,
  input  wire [11:0]  ahb_addr,
  input  wire [1:0]   ahb_trans,
  input  wire         ahb_write,
  input  wire [2:0]   ahb_size,
  input  wire [31:0]  ahb_wdata,
  input  wire         ahb_ready,
  output wire         ahb_readyout,
  output wire [31:0]  ahb_rdata,
  output wire         ahb_resp,

  // TIMESTAMP
  input  wire         ts_clk,
  input  wire         ts_rst_n,
  input  wire [31:0]  ts_value,

  // TEST
  input  wire         scan_clk,
  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  scan_in,      // read only by the chains that the flow stitches
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0]  scan_out
);

  // CLOCK CONTROL
  wire clk_core;
  wire clk_mac;
  wire clk_h;
  wire clk_ts;

  urx_occ u_core_occ (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_core)
  );

  urx_occ u_mac_occ (
    .clk       (mac_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_mac)
  );

  urx_clock_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_h)
  );

  urx_clock_mux u_ts_mux (
    .clk       (ts_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ts)
  );

  // RESET SYNCHRONISERS
  wire core_rst;
  wire mac_rst;
  wire h_rst;
  wire ts_rst;
  wire ts_rst_core;

  urx_reset_sync u_core_rst_sync (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  urx_reset_sync u_mac_rst_sync (
    .clk      (clk_mac),
    .rst_n_in (mac_rst_n),
    .rst_out  (mac_rst)
  );

  urx_reset_sync u_h_rst_sync (
    .clk      (clk_h),
    .rst_n_in (hresetn),
    .rst_out  (h_rst)
  );

  urx_reset_sync u_ts_rst_sync (
    .clk      (clk_ts),
    .rst_n_in (ts_rst_n),
    .rst_out  (ts_rst)
  );

  // The core takes the timestamp reset from the port, not from the ts_clk side, so that its view of the
  // timestamp is known from the core's own reset on, whatever state the slow clock's flops are in.
  urx_reset_sync u_ts_rst_core_sync (
    .clk      (clk_core),
    .rst_n_in (ts_rst_n),
    .rst_out  (ts_rst_core)
  );

  // MAC CROSSING TO PARSER
  wire         fifo_valid;
  wire         fifo_ready;
  wire [127:0] fifo_data;
  wire         fifo_sop;
  wire         fifo_eop;
  wire [3:0]   fifo_empty;
  wire         fifo_error;
  wire         evt_mac_error;
  wire         evt_mac_reset_drop;
  wire         mac_stopped;

  urx_mac_fifo u_mac_fifo (
    .clk_mac            (clk_mac),
    .rst_mac            (mac_rst),
    .mac_rx_valid       (mac_rx_valid),
    .mac_rx_sop         (mac_rx_sop),
    .mac_rx_eop         (mac_rx_eop),
    .mac_rx_empty       (mac_rx_empty),
    .mac_rx_error       (mac_rx_error),
    .mac_rx_data        (mac_rx_data),
    .clk_core           (clk_core),
    .rst_core           (core_rst),
    .fifo_valid         (fifo_valid),
    .fifo_ready         (fifo_ready),
    .fifo_data          (fifo_data),
    .fifo_sop           (fifo_sop),
    .fifo_eop           (fifo_eop),
    .fifo_empty         (fifo_empty),
    .fifo_error         (fifo_error),
    .evt_mac_error      (evt_mac_error),
    .evt_mac_reset_drop (evt_mac_reset_drop),
    .mac_stopped        (mac_stopped)
  );

  // HEADER PARSER
  wire         prs_valid;
  wire         prs_ready;
  wire [127:0] prs_data;
  wire         prs_sop;
  wire         prs_eop;
  wire [3:0]   prs_empty;
  wire         prs_error;
  wire         hdr_valid;
  wire         hdr_ok;
  wire [31:0]  hdr_session;
  wire [15:0]  hdr_seq;
  wire         hdr_seq_en;
  wire [6:0]   hdr_offset;
  wire         evt_frame;
  wire         evt_drop_protocol;

  urx_parser u_parser (
    .clk               (clk_core),
    .rst               (core_rst),
    .fifo_valid        (fifo_valid),
    .fifo_ready        (fifo_ready),
    .fifo_data         (fifo_data),
    .fifo_sop          (fifo_sop),
    .fifo_eop          (fifo_eop),
    .fifo_empty        (fifo_empty),
    .fifo_error        (fifo_error),
    .prs_valid         (prs_valid),
    .prs_ready         (prs_ready),
    .prs_data          (prs_data),
    .prs_sop           (prs_sop),
    .prs_eop           (prs_eop),
    .prs_empty         (prs_empty),
    .prs_error         (prs_error),
    .hdr_valid         (hdr_valid),
    .hdr_ok            (hdr_ok),
    .hdr_session       (hdr_session),
    .hdr_seq           (hdr_seq),
    .hdr_seq_en        (hdr_seq_en),
    .hdr_offset        (hdr_offset),
    .evt_frame         (evt_frame),
    .evt_drop_protocol (evt_drop_protocol)
  );

  // SESSION TRACKER
  wire         ses_valid;
  wire         ses_ready;
  wire [127:0] ses_data;
  wire         ses_sop;
  wire         ses_eop;
  wire [3:0]   ses_empty;
  wire         ses_error;
  wire [6:0]   ses_offset;
  wire [6:0]   ses_channel;
  wire         ses_gap;
  wire         chan_hint_valid;
  wire [6:0]   chan_hint;
  wire         ctx_req;
  wire         ctx_write;
  wire [9:0]   ctx_index;
  wire [63:0]  ctx_wdata;
  wire         ctx_ack;
  wire [63:0]  ctx_rdata;
  wire         evt_drop_session;
  wire         evt_drop_duplicate;
  wire         evt_gap;

  urx_session #(
    .CHANNELS (CHANNELS)
  ) u_session (
    .clk                (clk_core),
    .rst                (core_rst),
    .prs_valid          (prs_valid),
    .prs_ready          (prs_ready),
    .prs_data           (prs_data),
    .prs_sop            (prs_sop),
    .prs_eop            (prs_eop),
    .prs_empty          (prs_empty),
    .prs_error          (prs_error),
    .hdr_valid          (hdr_valid),
    .hdr_ok             (hdr_ok),
    .hdr_session        (hdr_session),
    .hdr_seq            (hdr_seq),
    .hdr_seq_en         (hdr_seq_en),
    .hdr_offset         (hdr_offset),
    .ses_valid          (ses_valid),
    .ses_ready          (ses_ready),
    .ses_data           (ses_data),
    .ses_sop            (ses_sop),
    .ses_eop            (ses_eop),
    .ses_empty          (ses_empty),
    .ses_error          (ses_error),
    .ses_offset         (ses_offset),
    .ses_channel        (ses_channel),
    .ses_gap            (ses_gap),
    .chan_hint_valid    (chan_hint_valid),
    .chan_hint          (chan_hint),
    .ctx_req            (ctx_req),
    .ctx_write          (ctx_write),
    .ctx_index          (ctx_index),
    .ctx_wdata          (ctx_wdata),
    .ctx_ack            (ctx_ack),
    .ctx_rdata          (ctx_rdata),
    .evt_drop_session   (evt_drop_session),
    .evt_drop_duplicate (evt_drop_duplicate),
    .evt_gap            (evt_gap)
  );

  // SEGMENT EXTRACTOR
  wire         seg_valid;
  wire         seg_ready;
  wire [127:0] seg_data;
  wire         seg_start;
  wire         seg_end;
  wire [3:0]   seg_empty;
  wire [6:0]   seg_channel;
  wire [13:0]  seg_sid;
  wire [23:0]  seg_minislot;
  wire         seg_first;
  wire         seg_last;
  wire         seg_gap;
  wire         seg_error;
  wire         evt_bad_segment;

  urx_extract u_extract (
    .clk             (clk_core),
    .rst             (core_rst),
    .ses_valid       (ses_valid),
    .ses_ready       (ses_ready),
    .ses_data        (ses_data),
    .ses_sop         (ses_sop),
    .ses_eop         (ses_eop),
    .ses_empty       (ses_empty),
    .ses_error       (ses_error),
    .ses_offset      (ses_offset),
    .ses_channel     (ses_channel),
    .ses_gap         (ses_gap),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_start       (seg_start),
    .seg_end         (seg_end),
    .seg_empty       (seg_empty),
    .seg_channel     (seg_channel),
    .seg_sid         (seg_sid),
    .seg_minislot    (seg_minislot),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_gap         (seg_gap),
    .seg_error       (seg_error),
    .evt_bad_segment (evt_bad_segment)
  );

  // TIMESTAMP CROSSING
  wire [31:0] ts_now;
  wire        ts_valid;
  wire        evt_ts_jump;

  urx_timestamp u_timestamp (
    .clk_ts      (clk_ts),
    .rst_ts      (ts_rst),
    .ts_value    (ts_value),
    .clk_core    (clk_core),
    .rst_core    (core_rst),
    .rst_ts_core (ts_rst_core),
    .ts_now      (ts_now),
    .ts_valid    (ts_valid),
    .evt_ts_jump (evt_ts_jump)
  );

  // MAP BUILDER
  wire        app_valid;
  wire        app_ready;
  wire [6:0]  app_channel;
  wire [63:0] app_entry;
  wire        app_full;
  wire        evt_map_word;
  wire        evt_grant;
  wire        evt_drop_grant;

  urx_map #(
    .CHANNELS (CHANNELS)
  ) u_map (
    .clk            (clk_core),
    .rst            (core_rst),
    .map_valid      (map_valid),
    .map_data       (map_data),
    .map_ready      (map_ready),
    .app_valid      (app_valid),
    .app_ready      (app_ready),
    .app_channel    (app_channel),
    .app_entry      (app_entry),
    .app_full       (app_full),
    .evt_map_word   (evt_map_word),
    .evt_grant      (evt_grant),
    .evt_drop_grant (evt_drop_grant)
  );

  // GRANT STORE
  wire [6:0]  work_channel;
  wire        work_load;
  wire        work_retire;
  wire        head_ready;
  wire        head_valid;
  wire [63:0] head_entry;
  wire        scan_req;
  wire [6:0]  scan_channel;
  wire        scan_ack;
  wire        scan_rvalid;
  wire [63:0] scan_entry;
  wire        scan_retire;
  wire [6:0]  scan_retire_channel;
  wire [CHANNELS-1:0] queue_empty;

  urx_grant_store #(
    .CHANNELS (CHANNELS)
  ) u_grant_store (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .app_valid           (app_valid),
    .app_ready           (app_ready),
    .app_channel         (app_channel),
    .app_entry           (app_entry),
    .app_full            (app_full),
    .work_channel        (work_channel),
    .work_load           (work_load),
    .work_retire         (work_retire),
    .head_ready          (head_ready),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .scan_req            (scan_req),
    .scan_channel        (scan_channel),
    .scan_ack            (scan_ack),
    .scan_rvalid         (scan_rvalid),
    .scan_entry          (scan_entry),
    .scan_retire         (scan_retire),
    .scan_retire_channel (scan_retire_channel),
    .queue_empty         (queue_empty)
  );

  // CORRELATOR
  wire [21:0]  miss_allow;
  wire         scan_enable;
  wire         buf_wr_valid;
  wire [5:0]   buf_wr_slot;
  wire [3:0]   buf_wr_line;
  wire [127:0] buf_wr_data;
  wire         buf_wr_close;
  wire [3:0]   buf_wr_empty;
  wire         buf_alloc_valid;
  wire [5:0]   buf_alloc_slot;
  wire         buf_alloc_take;
  wire         buf_link_valid;
  wire [5:0]   buf_link_from;
  wire [5:0]   buf_link_to;
  wire         buf_chain_valid;
  wire [5:0]   buf_chain_head;
  wire [5:0]   buf_chain_tail;
  wire         buf_chain_ready;
  wire         cut_valid;
  wire         cut_ready;
  wire [127:0] cut_data;
  wire [31:0]  cut_desc;
  wire         rq_valid;
  wire         rq_ready;
  wire [1:0]   rq_kind;
  wire [6:0]   rq_channel;
  wire [13:0]  rq_sid;
  wire [5:0]   rq_head;
  wire [5:0]   rq_tail;
  wire         rq_truncated;
  wire [6:0]   query_channel;
  wire         query_busy;
  wire [6:0]   early_used;
  wire         evt_segment;
  wire         evt_cut;
  wire         evt_buffered;
  wire         evt_drop_segment;
  wire         evt_buffer_full;
  wire         evt_late;
  wire         evt_missing;

  urx_correlate #(
    .CHANNELS (CHANNELS)
  ) u_correlate (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .seg_valid           (seg_valid),
    .seg_ready           (seg_ready),
    .seg_data            (seg_data),
    .seg_start           (seg_start),
    .seg_end             (seg_end),
    .seg_empty           (seg_empty),
    .seg_channel         (seg_channel),
    .seg_sid             (seg_sid),
    .seg_minislot        (seg_minislot),
    .seg_first           (seg_first),
    .seg_last            (seg_last),
    .seg_gap             (seg_gap),
    .seg_error           (seg_error),
    .chan_hint_valid     (chan_hint_valid),
    .chan_hint           (chan_hint),
    .ts_now              (ts_now),
    .ts_valid            (ts_valid),
    .miss_allow          (miss_allow),
    .scan_enable         (scan_enable),
    .work_channel        (work_channel),
    .work_load           (work_load),
    .work_retire         (work_retire),
    .head_ready          (head_ready),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .scan_req            (scan_req),
    .scan_channel        (scan_channel),
    .scan_ack            (scan_ack),
    .scan_rvalid         (scan_rvalid),
    .scan_entry          (scan_entry),
    .scan_retire         (scan_retire),
    .scan_retire_channel (scan_retire_channel),
    .queue_empty         (queue_empty),
    .app_valid           (app_valid),
    .app_channel         (app_channel),
    .buf_wr_valid        (buf_wr_valid),
    .buf_wr_slot         (buf_wr_slot),
    .buf_wr_line         (buf_wr_line),
    .buf_wr_data         (buf_wr_data),
    .buf_wr_close        (buf_wr_close),
    .buf_wr_empty        (buf_wr_empty),
    .buf_alloc_valid     (buf_alloc_valid),
    .buf_alloc_slot      (buf_alloc_slot),
    .buf_alloc_take      (buf_alloc_take),
    .buf_link_valid      (buf_link_valid),
    .buf_link_from       (buf_link_from),
    .buf_link_to         (buf_link_to),
    .buf_chain_valid     (buf_chain_valid),
    .buf_chain_head      (buf_chain_head),
    .buf_chain_tail      (buf_chain_tail),
    .buf_chain_ready     (buf_chain_ready),
    .cut_valid           (cut_valid),
    .cut_ready           (cut_ready),
    .cut_data            (cut_data),
    .cut_desc            (cut_desc),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_kind             (rq_kind),
    .rq_channel          (rq_channel),
    .rq_sid              (rq_sid),
    .rq_head             (rq_head),
    .rq_tail             (rq_tail),
    .rq_truncated        (rq_truncated),
    .query_channel       (query_channel),
    .query_busy          (query_busy),
    .early_used          (early_used),
    .evt_segment         (evt_segment),
    .evt_cut             (evt_cut),
    .evt_buffered        (evt_buffered),
    .evt_drop_segment    (evt_drop_segment),
    .evt_buffer_full     (evt_buffer_full),
    .evt_late            (evt_late),
    .evt_missing         (evt_missing)
  );

  // BURST BUFFER
  wire         rd_valid;
  wire         rd_ready;
  wire [5:0]   rd_slot;
  wire [3:0]   rd_line;
  wire [127:0] rd_data;
  wire [5:0]   meta_slot;
  wire [5:0]   meta_next;
  wire [3:0]   meta_lines;
  wire [3:0]   meta_empty;
  wire         rel_free_valid;
  wire [5:0]   rel_free_slot;
  wire [6:0]   free_slots;

  urx_burst_buffer u_burst_buffer (
    .clk             (clk_core),
    .rst             (core_rst),
    .buf_wr_valid    (buf_wr_valid),
    .buf_wr_slot     (buf_wr_slot),
    .buf_wr_line     (buf_wr_line),
    .buf_wr_data     (buf_wr_data),
    .buf_wr_close    (buf_wr_close),
    .buf_wr_empty    (buf_wr_empty),
    .buf_alloc_valid (buf_alloc_valid),
    .buf_alloc_slot  (buf_alloc_slot),
    .buf_alloc_take  (buf_alloc_take),
    .buf_link_valid  (buf_link_valid),
    .buf_link_from   (buf_link_from),
    .buf_link_to     (buf_link_to),
    .buf_chain_valid (buf_chain_valid),
    .buf_chain_head  (buf_chain_head),
    .buf_chain_tail  (buf_chain_tail),
    .buf_chain_ready (buf_chain_ready),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_slot         (rd_slot),
    .rd_line         (rd_line),
    .rd_data         (rd_data),
    .meta_slot       (meta_slot),
    .meta_next       (meta_next),
    .meta_lines      (meta_lines),
    .meta_empty      (meta_empty),
    .rel_free_valid  (rel_free_valid),
    .rel_free_slot   (rel_free_slot),
    .free_slots      (free_slots)
  );

  // RELEASE
  wire rq_empty;
  wire evt_burst;
  wire evt_truncated;

  urx_release #(
    .CHANNELS (CHANNELS)
  ) u_release (
    .clk            (clk_core),
    .rst            (core_rst),
    .cut_valid      (cut_valid),
    .cut_ready      (cut_ready),
    .cut_data       (cut_data),
    .cut_desc       (cut_desc),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_kind        (rq_kind),
    .rq_channel     (rq_channel),
    .rq_sid         (rq_sid),
    .rq_head        (rq_head),
    .rq_tail        (rq_tail),
    .rq_truncated   (rq_truncated),
    .query_channel  (query_channel),
    .query_busy     (query_busy),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_slot        (rd_slot),
    .rd_line        (rd_line),
    .rd_data        (rd_data),
    .meta_slot      (meta_slot),
    .meta_next      (meta_next),
    .meta_lines     (meta_lines),
    .meta_empty     (meta_empty),
    .rel_free_valid (rel_free_valid),
    .rel_free_slot  (rel_free_slot),
    .rsm_valid      (rsm_valid),
    .rsm_ready      (rsm_ready),
    .rsm_data       (rsm_data),
    .rsm_desc       (rsm_desc),
    .rq_empty       (rq_empty),
    .evt_burst      (evt_burst),
    .evt_truncated  (evt_truncated)
  );

  // REGISTER ACCESS
  wire        request;
  wire        request_write;
  wire [9:0]  request_address;
  wire [31:0] request_wdata;
  wire        ack;
  wire [31:0] ack_rdata;

  urx_ahb u_ahb (
    .clk             (clk_h),
    .rst             (h_rst),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_rdata       (ahb_rdata),
    .ahb_resp        (ahb_resp),
    .core_reset      (core_rst),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata)
  );

  urx_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk                (clk_core),
    .rst                (core_rst),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .scan_enable        (scan_enable),
    .miss_allow         (miss_allow),
    .ctx_req            (ctx_req),
    .ctx_write          (ctx_write),
    .ctx_index          (ctx_index),
    .ctx_wdata          (ctx_wdata),
    .ctx_ack            (ctx_ack),
    .ctx_rdata          (ctx_rdata),
    .ts_valid           (ts_valid),
    .mac_stopped        (mac_stopped),
    .free_slots         (free_slots),
    .early_used         (early_used),
    .rq_empty           (rq_empty),
    .evt_frame          (evt_frame),
    .evt_drop_protocol  (evt_drop_protocol),
    .evt_drop_session   (evt_drop_session),
    .evt_drop_duplicate (evt_drop_duplicate),
    .evt_gap            (evt_gap),
    .evt_mac_error      (evt_mac_error),
    .evt_mac_reset_drop (evt_mac_reset_drop),
    .evt_segment        (evt_segment),
    .evt_cut            (evt_cut),
    .evt_buffered       (evt_buffered),
    .evt_drop_segment   (evt_drop_segment),
    .evt_bad_segment    (evt_bad_segment),
    .evt_buffer_full    (evt_buffer_full),
    .evt_late           (evt_late),
    .evt_burst          (evt_burst),
    .evt_missing        (evt_missing),
    .evt_truncated      (evt_truncated),
    .evt_grant          (evt_grant),
    .evt_drop_grant     (evt_drop_grant),
    .evt_ts_jump        (evt_ts_jump),
    .evt_map_word       (evt_map_word)
  );

  // SCAN OUTPUTS
  assign scan_out = 12'd0;

endmodule
