// Correlator: matches segments with the oldest grant, keeps the early-burst table and runs the missing scan.
module urx_correlate #(
    parameter CHANNELS = 48
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         seg_valid,
    output reg          seg_ready,
    input  wire [127:0] seg_data,
    input  wire         seg_start,
    input  wire         seg_end,
    input  wire [3:0]   seg_empty,
    input  wire [6:0]   seg_channel,
    input  wire [13:0]  seg_sid,
    input  wire [23:0]  seg_minislot,
    input  wire         seg_first,
    input  wire         seg_last,
    input  wire         seg_gap,
    input  wire         seg_error,

    input  wire         chan_hint_valid,
    input  wire [6:0]   chan_hint,

    input  wire [31:0]  ts_now,
    input  wire         ts_valid,
    input  wire [21:0]  miss_allow,
    input  wire         scan_enable,

    output wire [6:0]   work_channel,
    output wire         work_load,
    output wire         work_retire,
    input  wire         head_ready,
    input  wire         head_valid,
    input  wire [63:0]  head_entry,

    output wire         scan_req,
    output wire [6:0]   scan_channel,
    input  wire         scan_ack,
    input  wire         scan_rvalid,
    input  wire [63:0]  scan_entry,
    output wire         scan_retire,
    output wire [6:0]   scan_retire_channel,

    input  wire [CHANNELS-1:0] queue_empty,
    input  wire         app_valid,
    input  wire [6:0]   app_channel,

    output wire         buf_wr_valid,
    output wire [5:0]   buf_wr_slot,
    output wire [3:0]   buf_wr_line,
    output wire [127:0] buf_wr_data,
    output wire         buf_wr_close,
    output wire [3:0]   buf_wr_empty,
    input  wire         buf_alloc_valid,
    input  wire [5:0]   buf_alloc_slot,
    output wire         buf_alloc_take,
    output wire         buf_link_valid,
    output wire [5:0]   buf_link_from,
    output wire [5:0]   buf_link_to,
    output reg          buf_chain_valid,
    output reg  [5:0]   buf_chain_head,
    output reg  [5:0]   buf_chain_tail,
    input  wire         buf_chain_ready,

    output wire         cut_valid,
    input  wire         cut_ready,
    output wire [127:0] cut_data,
    output wire [31:0]  cut_desc,

    output wire         rq_valid,
    input  wire         rq_ready,
    output wire [1:0]   rq_kind,
    output wire [6:0]   rq_channel,
    output wire [13:0]  rq_sid,
    output wire [5:0]   rq_head,
    output wire [5:0]   rq_tail,
    output wire         rq_truncated,

    output wire [6:0]   query_channel,
    input  wire         query_busy,

    output reg  [6:0]   early_used,
    output reg          evt_segment,
    output reg          evt_cut,
    output reg          evt_buffered,
    output reg          evt_drop_segment,
    output reg          evt_buffer_full,
    output reg          evt_late,
    output reg          evt_missing
);

    localparam MODE_NONE = 2'd0;
    localparam MODE_CUT  = 2'd1;
    localparam MODE_BUF  = 2'd2;
    localparam MODE_DROP = 2'd3;

    localparam ROUTE_CUT  = 2'd0;
    localparam ROUTE_BUF  = 2'd1;
    localparam ROUTE_DROP = 2'd2;

    localparam KIND_BURST     = 2'd0;
    localparam KIND_MISSING   = 2'd1;
    localparam KIND_TRUNCATED = 2'd2;

    localparam D_IDLE = 2'd0;
    localparam D_SEG  = 2'd1;
    localparam D_SLOW = 2'd2;
    localparam D_RES  = 2'd3;

    localparam S_REQ    = 2'd0;
    localparam S_DATA   = 2'd1;
    localparam S_SEARCH = 2'd2;
    localparam S_ACT    = 2'd3;

    // Grant entry fields
    wire [13:0] head_sid      = head_entry[63:50];
    wire [23:0] head_minislot = head_entry[49:26];
    wire [21:0] head_window   = head_entry[21:0];

    // The IUC and the timestamp bits outside the window field take no part in matching.
    wire unused_fields = ^{head_entry[25:22], scan_entry[25:22], ts_now[31:26], ts_now[3:0]};

    // INPUT REGISTERS
    localparam IN_WIDTH = 183;

    wire [IN_WIDTH-1:0] seg_word = {seg_data, seg_start, seg_end, seg_empty, seg_channel, seg_sid, seg_minislot,
                                    seg_first, seg_last, seg_gap, seg_error};

    reg                in_valid;
    reg [IN_WIDTH-1:0] in_word;
    reg                spare_valid;
    reg [IN_WIDTH-1:0] spare_word;

    wire [127:0] in_data     = in_word[182:55];
    wire         in_start    = in_word[54];
    wire         in_end      = in_word[53];
    wire [3:0]   in_empty    = in_word[52:49];
    wire [6:0]   in_channel  = in_word[48:42];
    wire [13:0]  in_sid      = in_word[41:28];
    wire [23:0]  in_minislot = in_word[27:4];
    wire         in_first    = in_word[3];
    wire         in_last     = in_word[2];
    wire         in_gap      = in_word[1];
    wire         in_error    = in_word[0];

    wire in_pop;
    wire in_take = seg_valid & seg_ready;

    always @(posedge clk) begin
        if (rst) begin
            in_valid    <= 1'b0;
            spare_valid <= 1'b0;
            seg_ready   <= 1'b0;
        end else begin
            if (~in_valid | in_pop) begin
                in_valid    <= spare_valid | in_take;
                spare_valid <= 1'b0;
            end else if (in_take) begin
                spare_valid <= 1'b1;
            end
            seg_ready <= ~(in_valid & ~in_pop & (spare_valid | in_take));
        end
    end

    always @(posedge clk) begin
        if (~in_valid | in_pop) begin
            if (spare_valid) begin
                in_word <= spare_word;
            end else begin
                in_word <= seg_word;
            end
        end else if (in_take) begin
            spare_word <= seg_word;
        end
    end

    // EARLY-BURST TABLE
    // Entry e describes the burst whose first slot is slot e, so the table can never be fuller than the buffer.
    reg [63:0] entry_valid;
    reg [63:0] entry_dying;
    reg [63:0] entry_complete;
    reg [63:0] entry_truncated;
    reg [6:0]  entry_channel  [0:63];
    reg [13:0] entry_sid      [0:63];
    reg [23:0] entry_minislot [0:63];
    reg [1:0]  entry_age      [0:63];   // expiry steps since the entry opened, up to two
    reg [5:0]  entry_tail     [0:63];

    // HELD CHANNEL
    reg       held_valid;
    reg [6:0] held;
    reg       load_pending;
    reg [1:0] held_mode;
    reg       held_truncated;
    reg [5:0] held_entry;

    reg [1:0] mode_saved      [0:CHANNELS-1];
    reg       truncated_saved [0:CHANNELS-1];

    assign work_channel  = held;
    assign work_load     = load_pending;
    assign query_channel = held;

    reg       hint_pending;
    reg [6:0] hint_channel;

    reg head_valid_prev;
    reg resolve_pending;
    reg held_has_entries;
    reg entry_created_prev;

    reg        channel_has_entries;
    wire       chain_pick;
    reg  [5:0] chain_index;

    // SEARCH UNIT
    // One search a cycle. The requester acts on the result in the next cycle or searches again.
    reg [63:0] match;
    reg        search_by_scan;

    wire        d_search;
    wire [23:0] d_search_minislot;
    wire [13:0] d_search_sid;
    wire        s_search;
    wire [6:0]  s_search_channel;
    wire [13:0] s_search_sid;
    wire [23:0] s_search_minislot;

    // The key is steered by d_wants, which waits neither for the head compare nor for the grant store's
    // head_ready, so both stay off the search path. The scan loses the unit in every cycle of d_wants, and
    // the search runs only when d_claim follows.
    wire        d_wants;
    wire        d_claim;
    wire [6:0]  key_channel  = d_wants ? held : s_search_channel;
    wire [13:0] key_sid      = d_wants ? d_search_sid : s_search_sid;
    wire [23:0] key_minislot = d_wants ? d_search_minislot : s_search_minislot;

    integer e;
    always @(posedge clk) begin
        if (d_claim | s_search) begin
            search_by_scan <= ~d_claim;
            for (e = 0; e < 64; e = e + 1) begin
                match[e] <= entry_valid[e]
                          & (entry_channel[e] == key_channel)
                          & (entry_sid[e] == key_sid)
                          & (entry_minislot[e] == key_minislot);
            end
        end
    end

    reg       hit_complete;
    reg       hit_truncated;
    reg [5:0] hit_index;
    reg [5:0] hit_tail;
    wire      hit = match != 64'd0;

    always @(*) begin
        hit_complete  = 1'b0;
        hit_truncated = 1'b0;
        hit_index     = 6'd0;
        hit_tail      = 6'd0;
        for (e = 0; e < 64; e = e + 1) begin
            if (match[e]) begin
                hit_complete  = hit_complete | entry_complete[e];
                hit_truncated = hit_truncated | entry_truncated[e];
                hit_index     = hit_index | e[5:0];
                hit_tail      = hit_tail | entry_tail[e];
            end
        end
    end

    // TIMESTAMP LIMIT
    reg [21:0] ts_limit;
    reg        ts_live;

    always @(posedge clk) begin
        if (rst) begin
            ts_live <= 1'b0;
        end else begin
            ts_live <= ts_valid & scan_enable;
        end
        ts_limit <= ts_now[25:4] - miss_allow;
    end

    // EXPIRY TIMER
    // The step compare is registered, so the cycle of a step still sees the old step time and must not step again.
    reg [21:0] step_time;
    reg        step_due;

    wire [21:0] step_overdue = ts_limit - step_time;
    wire        timer_step   = step_due & ts_live;

    always @(posedge clk) begin
        if (rst) begin
            step_due <= 1'b0;
        end else begin
            step_due <= ts_live & ~step_due & (step_overdue != 22'd0) & ~step_overdue[21];
        end
        if (~ts_live | timer_step) begin
            step_time <= ts_now[25:4];
        end
    end

    // SEGMENT STATE
    reg [1:0] d_state;
    reg [1:0] seg_route;
    reg [5:0] seg_slot;
    reg [3:0] seg_line;
    reg [5:0] seg_entry;
    reg       seg_oldest;
    reg       seg_closes;
    reg       seg_truncated;
    reg [13:0] seg_sid_q;

    // HEAD COMPARE
    wire head_match = head_valid & (in_sid == head_sid) & (in_minislot == head_minislot);

    wire [23:0] ahead_distance = in_minislot - head_minislot;
    wire        lies_after     = head_valid & (ahead_distance != 24'd0) & ~ahead_distance[23];
    reg         after_q;

    wire [21:0] head_overdue  = ts_limit - head_window;
    wire        head_expired  = ts_live & (head_overdue != 22'd0) & ~head_overdue[21];
    reg         expired_q;
    reg         head_stable;

    // IDLE DECISIONS
    wire start_here  = in_valid & in_start;
    wire start_held  = start_here & held_valid & (in_channel == held);
    wire stray       = in_valid & ~in_start;

    wire head_settled = held_valid & head_ready & ~load_pending;
    // A head that turns valid needs its search in that same cycle, before resolve_pending can follow it.
    wire head_fresh   = head_valid & ~head_valid_prev;
    wire need_resolve = (resolve_pending | head_fresh) & head_valid & (held_has_entries | entry_created_prev);
    wire deadline_due = expired_q & head_stable & head_valid;

    reg  [1:0] scan_state;
    reg  [6:0] scan_pointer;
    wire       scan_busy = scan_state != S_REQ;

    wire [6:0] switch_target = start_here ? in_channel : hint_channel;
    wire       want_switch   = (start_here & ~start_held) | (~in_valid & hint_pending & (hint_channel != held));
    wire       scan_blocks   = scan_busy & (scan_pointer == switch_target);

    wire idle            = d_state == D_IDLE;
    wire ready_to_decide = idle & (head_settled | ~held_valid);

    wire pass_clear;
    wire do_resolve  = ready_to_decide & held_valid & need_resolve & pass_clear;
    wire do_fast     = ready_to_decide & held_valid & ~need_resolve & start_held & head_match;
    wire do_slow     = ready_to_decide & held_valid & ~need_resolve & start_held & ~head_match;
    wire do_stray    = ready_to_decide & ~need_resolve & stray;
    wire do_deadline = ready_to_decide & held_valid & ~need_resolve & ~start_held & ~stray & deadline_due & rq_ready;
    wire do_switch   = ready_to_decide & ~need_resolve & ~start_held & ~stray & ~do_deadline & want_switch
                     & ~scan_blocks;

    assign d_search          = do_resolve | do_slow;
    assign d_wants           = idle & held_valid & (need_resolve | start_held);
    assign d_claim           = do_resolve | (ready_to_decide & held_valid & ~need_resolve & start_held);
    assign d_search_sid      = need_resolve ? head_sid : in_sid;
    assign d_search_minislot = need_resolve ? head_minislot : in_minislot;

    // START DECISION
    // Fast path: the segment belongs to the oldest grant.
    reg [1:0] start_route;
    reg       start_new_entry;
    reg       start_oldest;
    reg [5:0] start_entry;
    reg       start_truncated;
    reg       start_sob;
    reg       start_drop_rule;

    always @(*) begin
        start_route     = ROUTE_DROP;
        start_new_entry = 1'b0;
        start_oldest    = 1'b0;
        start_entry     = held_entry;
        start_truncated = 1'b0;
        start_sob       = 1'b0;
        start_drop_rule = 1'b0;
        if (d_state == D_SLOW) begin
            if (~after_q) begin
                start_drop_rule = 1'b1;
            end else if (in_first) begin
                if (hit) begin
                    start_drop_rule = 1'b1;
                end else begin
                    start_route     = ROUTE_BUF;
                    start_new_entry = 1'b1;
                end
            end else if (~hit | hit_complete) begin
                start_drop_rule = 1'b1;
            end else begin
                start_route     = ROUTE_BUF;
                start_entry     = hit_index;
                start_truncated = in_gap;
            end
        end else begin
            start_oldest = 1'b1;
            case (held_mode)
                MODE_NONE: begin
                    start_truncated = ~in_first;
                    start_sob       = 1'b1;
                    if (query_busy) begin
                        start_route     = ROUTE_BUF;
                        start_new_entry = 1'b1;
                    end else begin
                        start_route = ROUTE_CUT;
                    end
                end
                MODE_CUT: begin
                    start_route     = ROUTE_CUT;
                    start_truncated = held_truncated | (in_gap & ~in_first);
                end
                MODE_BUF: begin
                    start_route     = ROUTE_BUF;
                    start_truncated = in_gap & ~in_first;
                end
                default: begin
                    start_drop_rule = 1'b1;
                end
            endcase
        end
    end

    // BEAT ROUTING
    wire start_beat = do_fast | (d_state == D_SLOW);
    wire seg_beat   = (d_state == D_SEG) & in_valid;

    wire [1:0] beat_route     = start_beat ? start_route : seg_route;
    wire       beat_oldest    = start_beat ? start_oldest : seg_oldest;
    wire       beat_last      = start_beat ? in_last : seg_closes;
    wire [5:0] beat_entry     = start_beat ? (start_new_entry ? buf_alloc_slot : start_entry) : seg_entry;
    wire       beat_truncated = (start_beat ? start_truncated : seg_truncated) | in_error;
    wire       beat_sob       = start_beat & start_sob;

    wire beat_active = start_beat | seg_beat;
    wire need_slot   = start_beat | (seg_line == 4'd0);
    wire slot_short  = (beat_route == ROUTE_BUF) & need_slot & ~buf_alloc_valid;
    wire to_cut      = beat_active & (beat_route == ROUTE_CUT);
    wire to_buffer   = beat_active & (beat_route == ROUTE_BUF) & ~slot_short;
    wire closes      = to_buffer & in_end & beat_last;
    wire push_burst  = closes & beat_oldest;

    wire beat_go = beat_active & ~(to_cut & ~cut_ready) & ~(push_burst & ~rq_ready);

    wire [3:0] write_line = start_beat ? 4'd0 : seg_line;
    wire [5:0] write_slot = need_slot ? buf_alloc_slot : seg_slot;

    // Slot link: the first slot of a new entry has none, every other new slot follows the burst's tail.
    wire [5:0] link_from = start_beat ? entry_tail[beat_entry] : seg_slot;
    wire       new_chain = start_beat & start_new_entry;

    assign buf_alloc_take = beat_go & to_buffer & need_slot;
    assign buf_link_valid = buf_alloc_take & ~new_chain;
    assign buf_link_from  = link_from;
    assign buf_link_to    = buf_alloc_slot;

    assign buf_wr_valid = beat_go & to_buffer;
    assign buf_wr_slot  = write_slot;
    assign buf_wr_line  = write_line;
    assign buf_wr_data  = in_data;
    assign buf_wr_close = in_end | (write_line == 4'd15);
    assign buf_wr_empty = in_empty;

    assign cut_valid = to_cut;
    assign cut_data  = in_data;
    assign cut_desc  = {beat_sob, in_end & beat_last, 1'b0, in_end & beat_last & beat_truncated, in_empty,
                        held, 3'd0, start_beat ? in_sid : seg_sid_q};

    // A buffered burst that runs out of slots loses its entry and the rest of the segment.
    wire short_drop   = beat_go & slot_short;
    wire short_entry  = short_drop & ~(start_beat & start_new_entry);
    wire retire_burst = beat_go & in_end & beat_last & (beat_route != ROUTE_DROP) & ~slot_short & beat_oldest;

    assign in_pop = beat_go | do_stray;

    // A burst that opens and closes in one beat goes straight to the queue without an entry.
    wire       create       = beat_go & to_buffer & start_beat & start_new_entry & ~push_burst;
    wire [5:0] create_index = buf_alloc_slot;


    // RESOLVE AND DEADLINE
    wire res_act      = d_state == D_RES;
    wire res_complete = res_act & hit & hit_complete & rq_ready;
    wire res_partial  = res_act & hit & ~hit_complete;

    wire [1:0] deadline_kind = (held_mode == MODE_CUT) ? KIND_TRUNCATED
                             : (held_mode == MODE_BUF) ? KIND_BURST
                             : KIND_MISSING;

    assign work_retire = retire_burst | res_complete | do_deadline;

    // QUEUE PUSH
    wire       d_push = push_burst | res_complete | do_deadline;
    reg  [1:0] d_kind;
    reg  [5:0] d_head;
    reg  [5:0] d_tail;
    reg        d_truncated;
    reg  [13:0] d_sid;

    always @(*) begin
        if (push_burst) begin
            d_kind      = KIND_BURST;
            d_head      = beat_entry;
            d_tail      = write_slot;
            d_truncated = (entry_truncated[beat_entry] & ~new_chain) | beat_truncated;
            d_sid       = start_beat ? in_sid : seg_sid_q;
        end else if (res_act) begin
            d_kind      = KIND_BURST;
            d_head      = hit_index;
            d_tail      = hit_tail;
            d_truncated = hit_truncated;
            d_sid       = head_sid;
        end else begin
            d_kind      = deadline_kind;
            d_head      = held_entry;
            d_tail      = entry_tail[held_entry];
            d_truncated = 1'b1;
            d_sid       = head_sid;
        end
    end

    reg        s_push_want;
    reg  [1:0] s_kind;
    reg        s_truncated;
    reg  [13:0] s_sid_q;
    wire       s_push = s_push_want & rq_ready & ~d_push;

    assign rq_valid     = d_push | s_push_want;
    assign rq_kind      = d_push ? d_kind : s_kind;
    assign rq_channel   = d_push ? held : scan_pointer;
    assign rq_sid       = d_push ? d_sid : s_sid_q;
    assign rq_head      = d_push ? d_head : hit_index;
    assign rq_tail      = d_push ? d_tail : hit_tail;
    assign rq_truncated = d_push ? d_truncated : s_truncated;

    // SAVED MODE LOOKUP
    reg [1:0] target_mode;
    reg       target_truncated;

    // The channel lookups are written as an OR of one-hot terms, so synthesis builds a tree and not a chain.
    integer i;
    always @(*) begin
        target_mode      = MODE_NONE;
        target_truncated = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            target_mode      = target_mode | ({2{switch_target == i[6:0]}} & mode_saved[i]);
            target_truncated = target_truncated | ((switch_target == i[6:0]) & truncated_saved[i]);
        end
    end

    // D CONTROL
    always @(posedge clk) begin
        if (rst) begin
            d_state         <= D_IDLE;
            held_valid      <= 1'b0;
            held            <= 7'd0;
            load_pending    <= 1'b0;
            held_mode       <= MODE_NONE;
            held_truncated  <= 1'b0;
            resolve_pending <= 1'b0;
            hint_pending    <= 1'b0;
        end else begin
            load_pending <= do_switch;

            if (chan_hint_valid) begin
                hint_pending <= 1'b1;
            end else if (do_switch | (do_fast & (hint_channel == held))) begin
                hint_pending <= 1'b0;
            end

            if (work_retire | do_resolve) begin
                resolve_pending <= 1'b1;
            end else if (ready_to_decide & ~need_resolve) begin
                resolve_pending <= 1'b0;
            end else if (res_act & ~(hit & hit_complete)) begin
                resolve_pending <= 1'b0;
            end else if (head_fresh) begin
                resolve_pending <= 1'b1;
            end

            if (do_switch) begin
                held_valid     <= 1'b1;
                held           <= switch_target;
                held_mode      <= target_mode;
                held_truncated <= target_truncated;
            end

            if (res_partial) begin
                held_mode  <= MODE_BUF;
                held_entry <= hit_index;
            end

            if (do_deadline) begin
                held_mode <= MODE_NONE;
            end

            // Start of a segment of the oldest grant
            if (start_beat & beat_go & start_oldest) begin
                if (start_route == ROUTE_CUT) begin
                    held_mode      <= MODE_CUT;
                    held_truncated <= start_truncated;
                end else if (start_route == ROUTE_BUF) begin
                    held_mode <= MODE_BUF;
                    if (start_new_entry) begin
                        held_entry <= buf_alloc_slot;
                    end
                end
            end
            if (short_drop & beat_oldest) begin
                held_mode <= MODE_DROP;
            end
            if (beat_go & in_end & (beat_route == ROUTE_CUT) & beat_oldest) begin
                held_truncated <= beat_truncated;
            end
            if (retire_burst) begin
                held_mode      <= MODE_NONE;
                held_truncated <= 1'b0;
            end

            case (d_state)
                D_IDLE: begin
                    if (d_search) begin
                        d_state <= do_resolve ? D_RES : D_SLOW;
                    end else if (do_fast & beat_go & ~in_end) begin
                        d_state <= D_SEG;
                    end
                end
                D_SLOW: begin
                    d_state <= in_end ? D_IDLE : D_SEG;
                end
                D_RES: begin
                    d_state <= D_IDLE;
                end
                default: begin
                    if (seg_beat & beat_go & in_end) begin
                        d_state <= D_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (chan_hint_valid) begin
            hint_channel <= chan_hint;
        end
    end

    // Saved mode of channels out of work. A buffered burst is found again by the resolve search.
    integer c;
    always @(posedge clk) begin
        if (rst) begin
            for (c = 0; c < CHANNELS; c = c + 1) begin
                mode_saved[c]      <= MODE_NONE;
                truncated_saved[c] <= 1'b0;
            end
        end else begin
            for (c = 0; c < CHANNELS; c = c + 1) begin
                if (do_switch & held_valid & (held == c[6:0])) begin
                    mode_saved[c]      <= (held_mode == MODE_BUF) ? MODE_NONE : held_mode;
                    truncated_saved[c] <= held_truncated;
                end else if (scan_retire & (scan_pointer == c[6:0])) begin
                    mode_saved[c]      <= MODE_NONE;
                    truncated_saved[c] <= 1'b0;
                end
            end
        end
    end

    // SEGMENT REGISTERS
    always @(posedge clk) begin
        if (start_beat & beat_go) begin
            seg_route     <= slot_short ? ROUTE_DROP : start_route;
            seg_oldest    <= start_oldest;
            seg_closes    <= in_last;
            seg_truncated <= start_truncated | in_error;
            seg_entry     <= beat_entry;
            seg_sid_q     <= in_sid;
        end else if (seg_beat & beat_go) begin
            seg_truncated <= beat_truncated;
            if (slot_short) begin
                seg_route <= ROUTE_DROP;
            end
        end

        if (beat_go & to_buffer) begin
            seg_slot <= write_slot;
            seg_line <= write_line + 4'd1;
        end else if (start_beat & beat_go) begin
            seg_line <= 4'd0;
        end
    end

    // HEAD TRACKING
    always @(posedge clk) begin
        if (rst) begin
            head_valid_prev    <= 1'b0;
            expired_q          <= 1'b0;
            head_stable        <= 1'b0;
            after_q            <= 1'b0;
            entry_created_prev <= 1'b0;
            held_has_entries   <= 1'b0;
        end else begin
            head_valid_prev    <= head_valid & head_ready;
            expired_q          <= head_expired;
            head_stable        <= head_valid & head_ready & ~work_retire & ~work_load & ~do_switch;
            after_q            <= lies_after;
            entry_created_prev <= create;
            held_has_entries   <= channel_has_entries;
        end
    end

    always @(*) begin
        channel_has_entries = 1'b0;
        for (e = 0; e < 64; e = e + 1) begin
            if (entry_valid[e] & (entry_channel[e] == held)) begin
                channel_has_entries = 1'b1;
            end
        end
    end

    // MISSING SCAN
    reg [13:0] scan_sid;
    reg [23:0] scan_minislot;
    reg [21:0] scan_window;
    reg        scan_expired;

    wire [21:0] scan_overdue = ts_limit - scan_window;
    wire        scan_late    = ts_live & (scan_overdue != 22'd0) & ~scan_overdue[21];

    wire scan_skip = (held_valid & (scan_pointer == held)) | (do_switch & (switch_target == scan_pointer));
    wire scan_run  = ts_live & (scan_state == S_REQ) & ~scan_skip;

    assign scan_req            = scan_run;
    assign scan_channel        = scan_pointer;
    assign scan_retire_channel = scan_pointer;

    // The scan searches again only once its last pass request has left the pending register, so a request
    // never finds the register full.
    reg    pend_valid;
    assign s_search          = (scan_state == S_SEARCH) & ~d_wants & ~pend_valid;
    assign s_search_channel  = scan_pointer;
    assign s_search_sid      = scan_sid;
    assign s_search_minislot = scan_minislot;

    reg [1:0] saved_mode_here;
    always @(*) begin
        saved_mode_here = MODE_NONE;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            saved_mode_here = saved_mode_here | ({2{scan_pointer == i[6:0]}} & mode_saved[i]);
        end
    end

    wire s_act        = (scan_state == S_ACT) & search_by_scan;
    wire s_found      = s_act & hit & hit_complete;
    wire s_missing    = s_act & ~(hit & hit_complete) & scan_expired;

    always @(*) begin
        s_push_want = s_found | s_missing;
        s_truncated = s_missing | hit_truncated;
        s_sid_q     = scan_sid;
        if (s_found | (hit & ~hit_complete)) begin
            s_kind = KIND_BURST;
        end else if (saved_mode_here == MODE_CUT) begin
            s_kind = KIND_TRUNCATED;
        end else begin
            s_kind = KIND_MISSING;
        end
    end

    assign scan_retire = s_push;

    wire [6:0] scan_following = (scan_pointer == CHANNELS - 1) ? 7'd0 : scan_pointer + 7'd1;

    always @(posedge clk) begin
        if (rst) begin
            scan_state   <= S_REQ;
            scan_pointer <= 7'd0;
        end else begin
            case (scan_state)
                S_REQ: begin
                    if (ts_live & scan_skip) begin
                        scan_pointer <= scan_following;
                    end else if (scan_run & scan_ack) begin
                        scan_state <= S_DATA;
                    end
                end
                S_DATA: begin
                    if (scan_rvalid) begin
                        scan_state <= S_SEARCH;
                    end else begin
                        scan_state   <= S_REQ;
                        scan_pointer <= scan_following;
                    end
                end
                S_SEARCH: begin
                    if (s_search) begin
                        scan_state <= S_ACT;
                    end
                end
                default: begin
                    if (~search_by_scan | (s_push_want & ~s_push)) begin
                        scan_state <= S_SEARCH;
                    end else begin
                        scan_state   <= S_REQ;
                        scan_pointer <= scan_following;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (scan_state == S_DATA) begin
            scan_sid      <= scan_entry[63:50];
            scan_minislot <= scan_entry[49:26];
            scan_window   <= scan_entry[21:0];
        end
        if (s_search) begin
            scan_expired <= scan_late;
        end
    end

    // LATE PASS
    // Each table search for a new oldest grant starts a pass over the table, eight entries a cycle, that frees
    // the entries of its channel that start before the grant. The pass keeps its own channel and minislot, so
    // its outcome does not depend on later retirements or channel changes. A search of another channel waits
    // for the pass to end, and a search of the same channel restarts it with the later grant.
    // While the timestamp is live the groups keep turning, and the same lanes free every entry whose channel has
    // an empty grant queue and an age of two expiry steps.
    // A grant that the scan retires also asks for a pass of its channel, through the pending request below.
    reg        pass_busy;
    reg [6:0]  pass_channel;
    reg [23:0] pass_minislot;
    reg [7:0]  pass_select;       // one-hot group in view
    reg [2:0]  pass_left;

    reg  [7:0] late_pending;
    reg  [7:0] late_expiry;       // pending by expiry alone

    wire [7:0] late_lowest = late_pending & (~late_pending + 8'd1);
    wire       pass_late   = late_pending != 8'd0;
    wire       pass_load   = (late_pending & ~late_lowest) == 8'd0;

    wire [7:0] lane_late;
    wire [7:0] lane_before;
    wire [7:0] lane_offered;

    // Queues by channel number, so a lane can index them with any channel value
    wire [127:0] empty_queue   = {{(128 - CHANNELS){1'b0}}, queue_empty};
    wire [127:0] offered_queue = {127'd0, app_valid} << app_channel;
    wire [127:0] stays_empty   = empty_queue & ~offered_queue;

    // Lane k looks at entries k, k + 8, ... k + 56, so each lane reads through an eight-way mux.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : late_check
            reg        valid;
            reg [6:0]  channel;
            reg [23:0] minislot;
            reg        aged;
            reg [6:0]  pending_channel;

            integer g;
            always @(*) begin
                valid    = 1'b0;
                channel  = 7'd0;
                minislot = 24'd0;
                aged     = 1'b0;
                for (g = 0; g < 8; g = g + 1) begin
                    valid    = valid | (pass_select[g] & entry_valid[8 * g + lane]);
                    channel  = channel | ({7{pass_select[g]}} & entry_channel[8 * g + lane]);
                    minislot = minislot | ({24{pass_select[g]}} & entry_minislot[8 * g + lane]);
                    aged     = aged | (pass_select[g] & entry_age[8 * g + lane][1]);
                end
            end

            wire [23:0] distance = pass_minislot - minislot;
            wire        expired  = ts_live & stays_empty[channel] & aged;

            assign lane_before[lane] = pass_busy & (channel == pass_channel) & (distance != 24'd0) & ~distance[23];
            assign lane_late[lane]   = valid & (lane_before[lane] | expired);

            always @(posedge clk) begin
                if (pass_load) begin
                    pending_channel <= channel;
                end
            end

            assign lane_offered[lane] = app_valid & (app_channel == pending_channel);
        end
    endgenerate

    // A grant offered to its channel withdraws a pending expiry, and so does a timestamp that turns invalid. The
    // grant reaches the decision and the scan only in the cycle after its append, so an entry freed up to then
    // cannot be found by them.
    wire [7:0] withdraw = late_expiry & (lane_offered | {8{~ts_live}});

    // The late entries of a group are registered and then freed one a cycle, and the next group is looked at
    // when the last of them goes. A late entry stays valid until it is freed, because nothing else can match,
    // cut short or write it, so the registered bits cannot go stale. An expired entry has the same guarantee
    // only while its channel has no grant, which the withdrawal keeps.
    reg [2:0] late_lane;
    reg [2:0] select_group;
    integer k;
    always @(*) begin
        late_lane    = 3'd0;
        select_group = 3'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (late_lowest[k]) begin
                late_lane = late_lane | k[2:0];
            end
            if (pass_select[k]) begin
                select_group = select_group | k[2:0];
            end
        end
    end

    reg [2:0] late_group;
    wire [5:0] late_index = {late_group, late_lane};

    assign pass_clear = ~pass_busy | (pass_channel == held);

    // PENDING PASS REQUEST
    // The scan's request is registered here, so a correlator start in the cycle of the request comes first. The
    // request starts the pass in the first cycle in which the pass is free. A correlator start or restart while
    // the scan's request waits hands the pass to it and waits in its place, so restarts cannot hold the scan off.
    // A waiting correlator request gives way to the correlator's next start. Of the same channel, the later start
    // covers it. Of another channel, which has left work, its entries are freed by that channel's next
    // retirement like any stray.
    reg        pend_scan;
    reg [6:0]  pend_channel;
    reg [23:0] pend_minislot;

    wire scan_pass_request = s_act & s_push_want;
    wire pass_end          = pass_load & (pass_left == 3'd0);
    wire pend_start        = pend_valid & ~do_resolve & ~pass_busy & ~rst;
    wire pass_swap         = pend_valid & pend_scan & do_resolve;
    wire pass_take         = pend_start | pass_swap;

    always @(posedge clk) begin
        if (rst) begin
            pend_valid <= 1'b0;
        end else if (pass_swap | scan_pass_request) begin
            pend_valid <= 1'b1;
        end else if (pend_start | do_resolve) begin
            pend_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pass_swap) begin
            pend_scan     <= 1'b0;
            pend_channel  <= held;
            pend_minislot <= head_minislot;
        end else if (scan_pass_request) begin
            pend_scan     <= 1'b1;
            pend_channel  <= scan_pointer;
            pend_minislot <= scan_minislot;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pass_busy    <= 1'b0;
            pass_select  <= 8'd1;
            late_pending <= 8'd0;
        end else begin
            if (do_resolve | pend_start) begin
                pass_busy <= 1'b1;
            end else if (pass_end) begin
                pass_busy <= 1'b0;
            end
            if (pass_load & (pass_busy | ts_live)) begin
                pass_select <= {pass_select[6:0], pass_select[7]};
            end
            if (pass_load) begin
                late_pending <= lane_late;
            end else begin
                late_pending <= late_pending & ~late_lowest & ~withdraw;
            end
        end
    end

    always @(posedge clk) begin
        if (pass_take) begin
            pass_channel  <= pend_channel;
            pass_minislot <= pend_minislot;
            pass_left     <= 3'd7;
        end else if (do_resolve) begin
            pass_channel  <= held;
            pass_minislot <= head_minislot;
            pass_left     <= 3'd7;
        end else if (pass_load & pass_busy) begin
            pass_left <= pass_left - 3'd1;
        end
        if (pass_load) begin
            late_group  <= select_group;
            late_expiry <= ~lane_before;
        end
    end

    // TABLE UPDATES

    wire       d_invalidate       = push_burst & beat_go | res_complete | (do_deadline & (held_mode == MODE_BUF));
    wire [5:0] d_invalidate_index = push_burst ? beat_entry : res_act ? hit_index : held_entry;
    wire       s_invalidate       = s_push & hit;

    wire       kill_short  = short_entry;
    wire [5:0] short_index = beat_entry;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid     <= 64'd0;
            entry_dying     <= 64'd0;
            entry_complete  <= 64'd0;
            entry_truncated <= 64'd0;
        end else begin
            for (e = 0; e < 64; e = e + 1) begin
                if (create & (create_index == e[5:0])) begin
                    entry_valid[e]     <= 1'b1;
                    entry_complete[e]  <= closes;
                    entry_truncated[e] <= beat_truncated;
                end else if ((d_invalidate & (d_invalidate_index == e[5:0]))
                           | (s_invalidate & (hit_index == e[5:0]))) begin
                    entry_valid[e] <= 1'b0;
                end else if (kill_short & (short_index == e[5:0])) begin
                    entry_valid[e] <= 1'b0;
                    entry_dying[e] <= 1'b1;
                end else if (beat_go & to_buffer & (beat_entry == e[5:0])) begin
                    if (in_end) begin
                        entry_truncated[e] <= entry_truncated[e] | beat_truncated;
                        if (beat_last) begin
                            entry_complete[e] <= 1'b1;
                        end
                    end else if (start_beat) begin
                        entry_truncated[e] <= entry_truncated[e] | beat_truncated;
                    end
                end

                // A late entry is valid and neither created, matched, cut short nor written, so the late free
                // stays out of the chain above and off its paths.
                if (pass_late & (late_index == e[5:0])) begin
                    entry_valid[e] <= 1'b0;
                    entry_dying[e] <= 1'b1;
                end

                if (chain_pick & (chain_index == e[5:0])) begin
                    entry_dying[e] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 64; e = e + 1) begin
            if (create & (create_index == e[5:0])) begin
                entry_channel[e]  <= held;
                entry_sid[e]      <= in_sid;
                entry_minislot[e] <= in_minislot;
            end
            if (buf_alloc_take & (beat_entry == e[5:0])) begin
                entry_tail[e] <= buf_alloc_slot;
            end
        end
    end

    // A free entry holds age 0, so an entry opens with it even in the cycle of a step. This keeps the age off the
    // write enable of the other fields, which lies at the end of the decision path.
    always @(posedge clk) begin
        for (e = 0; e < 64; e = e + 1) begin
            if (~entry_valid[e]) begin
                entry_age[e] <= 2'd0;
            end else if (timer_step & ~entry_age[e][1]) begin
                entry_age[e] <= entry_age[e] + 2'd1;
            end
        end
    end

    // CHAIN RELEASE
    wire [63:0] dying_lowest = entry_dying & (~entry_dying + 64'd1);
    always @(*) begin
        chain_index = 6'd0;
        for (e = 0; e < 64; e = e + 1) begin
            if (dying_lowest[e]) begin
                chain_index = chain_index | e[5:0];
            end
        end
    end

    assign chain_pick = (~buf_chain_valid | buf_chain_ready) & (entry_dying != 64'd0);

    always @(posedge clk) begin
        if (rst) begin
            buf_chain_valid <= 1'b0;
        end else if (~buf_chain_valid | buf_chain_ready) begin
            buf_chain_valid <= entry_dying != 64'd0;
        end
        if (chain_pick) begin
            buf_chain_head <= chain_index;
            buf_chain_tail <= entry_tail[chain_index];
        end
    end

    // TABLE OCCUPANCY
    wire d_freed = d_invalidate & ~(push_burst & new_chain);

    wire [6:0] used_next = early_used
                         + {6'd0, create}
                         - {6'd0, d_freed}
                         - {6'd0, s_invalidate}
                         - {6'd0, kill_short}
                         - {6'd0, pass_late};

    // EVENTS
    always @(posedge clk) begin
        if (rst) begin
            early_used       <= 7'd0;
            evt_segment      <= 1'b0;
            evt_cut          <= 1'b0;
            evt_buffered     <= 1'b0;
            evt_drop_segment <= 1'b0;
            evt_buffer_full  <= 1'b0;
            evt_late         <= 1'b0;
            evt_missing      <= 1'b0;
        end else begin
            early_used       <= used_next;
            evt_segment      <= start_beat & beat_go;
            evt_cut          <= start_beat & beat_go & (start_route == ROUTE_CUT);
            evt_buffered     <= start_beat & beat_go & (start_route == ROUTE_BUF) & ~slot_short;
            evt_drop_segment <= start_beat & beat_go & start_drop_rule;
            evt_buffer_full  <= short_drop;
            evt_late         <= pass_late;
            evt_missing      <= do_deadline | (s_push & s_missing);
        end
    end

endmodule
