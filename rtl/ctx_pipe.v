// Context operation pipeline with its cache, miss queue and writeback queue.
module ctx_pipe #(
    parameter SCRUB_CONTEXTS = 65536
) (
    input  wire          clk,
    input  wire          rst,

    input  wire [8:0]    op_valid,
    output wire [8:0]    op_ready,
    input  wire [26:0]   op_code,
    input  wire [143:0]  op_target,
    input  wire [2303:0] op_args,
    input  wire [3:0]    op_prio,

    output wire [8:0]    res_valid,
    output wire [3:0]    res_status,
    output wire [3:0]    res_flags,
    output wire [31:0]   res_aux,
    output wire [255:0]  res_ctx,

    input  wire [7:0]    coarse_time,
    input  wire [7:0]    send_idle_limit,
    input  wire [7:0]    recv_idle_limit,
    input  wire [7:0]    first_window,

    output reg           evt_valid,
    output reg  [7:0]    evt_code,
    output reg  [15:0]   evt_index,
    output reg  [31:0]   evt_detail,
    output reg           scrub_done,
    output reg           miss_overflow,
    output reg  [3:0]    miss_peak,

    output wire          fill_hi_valid,
    input  wire          fill_hi_ready,
    output wire          fill_lo_valid,
    input  wire          fill_lo_ready,
    output wire [21:0]   fill_cmd,

    output reg           wb_valid,
    input  wire          wb_ready,
    output reg  [72:0]   wb_data,
    input  wire [4:0]    wb_level,
    output wire          wb_urgent,

    input  wire          ret_valid,
    output wire          ret_ready,
    input  wire [79:0]   ret_data,
    input  wire          done_valid,
    input  wire [5:0]    done_slot,
    input  wire          sram_restart
);

    localparam CLIENTS = 10;
    localparam SCRUB = 9;

    localparam OP_SCRUB = 3'd0, OP_SEND = 3'd1, OP_ACK = 3'd2, OP_REJECT = 3'd3, OP_TIMEOUT = 3'd4,
               OP_RECEIVE = 3'd5, OP_CFG_WRITE = 3'd6, OP_CFG_READ = 3'd7;

    localparam ST_OK = 4'd0, ST_IGNORED = 4'd1, ST_REPLAY = 4'd2, ST_WINDOW = 4'd3, ST_FAILED = 4'd4,
               ST_ACCEPT = 4'd5, ST_DUPLICATE = 4'd6, ST_ZERO_WINDOW = 4'd7, ST_REJECT = 4'd8,
               ST_DROP = 4'd9, ST_DISABLED = 4'd10, ST_ECC_ERROR = 4'd11, ST_STALE = 4'd12;

    localparam MISS_FREE = 3'd0, MISS_NEW = 3'd1, MISS_SENT = 3'd2, MISS_READY = 3'd3, MISS_FILLED = 3'd4;

    localparam LINE_FREE = 2'd0, LINE_ASM = 2'd1, LINE_READY = 2'd2;

    // Every live entry holds a parked operation or drains after its last
    // one re-entered, and each of the ten clients has one operation at most,
    // so no more than ten entries are ever live.
    localparam MISS_SLOTS = 12;

    genvar  g, j;

    // INITIALISATION AND SCRUB
    reg        init_busy;
    reg  [7:0] init_set;
    reg        scrub_active;
    reg        scrub_issue_done;
    reg [16:0] scrub_index;
    reg        scrub_evt_pending;

    // CLIENT STATE
    reg  [CLIENTS-1:0] busy;
    (* keep *) reg [CLIENTS-1:0] busy_arbiter;    // copy of busy for the round robin alone
    reg  [2:0]         client_code [0:CLIENTS-1];
    reg                client_prio [0:CLIENTS-1];
    reg  [63:0]        args_low    [0:8];
    reg  [95:0]        args_mid    [4:8];
    reg  [95:0]        args_high;
    reg  [3:0]         park_next   [0:CLIENTS-1];

    // MISS QUEUE
    reg  [2:0]  miss_state  [0:MISS_SLOTS-1];
    reg  [15:0] miss_target [0:MISS_SLOTS-1];
    reg         miss_prio   [0:MISS_SLOTS-1];
    reg         miss_way    [0:MISS_SLOTS-1];
    reg  [3:0]  miss_head   [0:MISS_SLOTS-1];
    reg  [3:0]  miss_count  [0:MISS_SLOTS-1];
    reg  [1:0]  miss_drain  [0:MISS_SLOTS-1];
    reg  [MISS_SLOTS-1:0] miss_live;
    reg  [MISS_SLOTS-1:0] miss_ready;     // FILLED with parked operations, from the next state

    // LINE BUFFER
    reg  [1:0]   line_state;
    reg          line_inflight;
    reg  [3:0]   line_slot;
    reg  [15:0]  line_target;
    reg  [1:0]   line_pairs;
    reg  [287:0] line_line;

    // WRITEBACK QUEUE
    reg  [15:0] writeback_index [0:15];
    reg  [15:0] writeback_lookup;
    reg  [4:0]  writeback_tail;
    reg  [4:0]  writeback_send;
    reg  [4:0]  writeback_head;
    reg  [2:0]  writeback_phase;
    reg         writeback_rewind;
    wire [4:0]  writeback_count = writeback_tail - writeback_head;
    wire        writeback_room_next = writeback_count <= 5'd7;
    reg         writeback_room; // one cycle late, so the limit is one lower

    // SRAM RESTART
    reg  [1:0]  sram_epoch;     // advances at every restart notice

    // PARK REGISTERS
    reg         park_now, park_alloc, park_prio;
    reg  [3:0]  park_slot, park_client;
    reg  [15:0] park_target;
    wire        pop_now;
    wire [3:0]  pop_slot;

    // STAGE REGISTERS
    reg         t_valid, t_fill, t_reentry, t_prio;
    reg  [3:0]  t_client;
    reg  [2:0]  t_code;
    reg  [15:0] t_target;

    reg         h_valid, h_fill, h_reentry, h_prio;
    reg  [3:0]  h_client;
    reg  [2:0]  h_code;
    reg  [15:0] h_target;
    reg  [31:0] h_index_check;

    reg          e_valid, e_fill, e_fill_go, e_reentry, e_prio;
    reg  [3:0]   e_client;
    reg  [2:0]   e_code;
    reg  [15:0]  e_target;
    reg  [1:0]   e_hit;
    reg  [255:0] e_raw;        // RAM words of the hit way
    reg  [31:0]  e_syndrome;
    reg          e_recent_new, e_recent_old;
    reg  [255:0] e_recent_ctx;
    reg          e_recent_poison, e_recent_way;
    reg          e_victim;
    reg  [MISS_SLOTS-1:0]  e_miss_match;
    reg  [7:0]   e_select;     // e_client one-hot, clients 0 to 7

    reg          c_valid, c_fill, c_bypass;
    reg  [3:0]   c_client;
    reg  [2:0]   c_code;
    reg  [15:0]  c_target;
    reg          c_way;
    reg  [255:0] c_ctx;
    reg          c_recent_new, c_recent_old, c_recent_poison;
    reg  [3:0]   c_word_fixed, c_word_fatal;
    reg  [159:0] c_args;       // RECEIVE uses the most, 160 bits

    reg          u_valid, u_fill;
    reg  [3:0]   u_client;
    reg  [2:0]   u_code;
    reg  [15:0]  u_target;
    reg          u_way;
    reg  [255:0] u_ctx;
    reg          u_poison, u_corrected;
    reg  [1:0]   u_corrected_word;
    reg  [55:0]  u_args;
    reg          u_room;       // RECEIVE args[61]
    reg          u_enabled, u_port_ok;
    reg          u_send_closed, u_head_valid, u_send_idle;
    reg          u_conn_eq, u_send_open, u_gen_eq, u_old_head_eq, u_ack_eq_una, u_ack_ahead, u_ack_in_range;
    reg          u_window_only;     // ACK of a target without an in-flight entry
    reg          u_src_ok, u_recv_open, u_recv_idle, u_gen_local, u_gen_local_next;
    reg          u_recv_conn_eq, u_recv_conn_new, u_seq_eq, u_seq_behind;

    reg          w_valid, w_fill;
    reg  [3:0]   w_client;
    reg  [15:0]  w_target;
    reg          w_way;
    reg  [255:0] w_ctx;
    reg          w_poison, w_write;
    reg  [3:0]   w_status;
    reg  [3:0]   w_flags;
    reg  [31:0]  w_aux;
    reg          w_aux_expected;
    reg          w_corrected;
    reg  [1:0]   w_corrected_word;
    reg  [31:0]  w_index_check;

    reg          x1_valid, x1_fill, x1_way, x1_poison;
    reg  [15:0]  x1_target;
    reg  [255:0] x1_ctx;
    reg          x2_fill, x2_way;
    reg  [7:0]   x2_set;

    // CACHE MEMORIES
    wire         mru_q;
    wire [287:0] data_q0, data_q1;

    // ======================================================================
    // A: ARBITRATION
    // ======================================================================

    // Re-entry candidate
    // The candidate is registered to keep the miss queue out of the issue
    // path, and it is dropped for one cycle after each re-entry so that the
    // popped head is never offered twice.
    reg         re_valid;
    reg  [3:0]  re_slot;
    reg  [3:0]  re_client;
    reg  [15:0] re_target;

    wire [MISS_SLOTS-1:0] re_first = miss_ready & (~miss_ready + 1'b1);
    wire        re_found = |miss_ready;
    reg  [3:0]  re_pick;
    reg  [3:0]  re_pick_client;
    wire [15:0] re_pick_target;
    always @(*) begin : re_pick_select
        integer i;
        re_pick = 4'd0;
        re_pick_client = 4'd0;
        for (i = 0; i < MISS_SLOTS; i = i + 1)
            if (re_first[i]) begin
                re_pick = re_pick | i[3:0];
                re_pick_client = re_pick_client | miss_head[i];
            end
    end

    // Miss-queue targets are also kept in distributed RAM, one copy for
    // each place that reads a single entry by its slot number.
    ram_sdp_lut #(.WIDTH(16), .DEPTH_LOG2(4)) miss_target_reentry (
        .clk(clk), .wr_en(park_alloc), .wr_addr(park_slot), .wr_data(park_target),
        .rd_addr(re_pick), .rd_data(re_pick_target)
    );

    // Client requests
    reg                admit;        // clients 0 to 7, after the scrub
    reg                admit_config; // client 8, after the tag clear
    wire               scrub_request = scrub_active && !scrub_issue_done && !busy_arbiter[SCRUB];
    reg  [CLIENTS-1:0] offer;        // registered grant, one-hot
    reg                offer_valid;
    reg  [CLIENTS-1:0] request;
    reg  [15:0]        request_target [0:CLIENTS-1];
    always @(*) begin : request_vector
        integer i;
        for (i = 0; i < 8; i = i + 1)
            request[i] = op_valid[i] && !busy_arbiter[i] && !offer[i] && admit;
        request[8] = op_valid[8] && !busy_arbiter[8] && !offer[8] && admit_config;
        request[SCRUB] = scrub_request && !offer[SCRUB] && writeback_room;
        for (i = 0; i < 9; i = i + 1)
            request_target[i] = op_target[16*i +: 16];
        request_target[SCRUB] = scrub_index[15:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            admit <= 1'b0;
            admit_config <= 1'b0;
        end else begin
            admit <= scrub_done && !init_busy && writeback_room_next;
            admit_config <= !init_busy && writeback_room_next;
        end
    end

    // Round robin
    // The first request above the last grant wins, else the first request
    // of all. The masked requests sit below the plain ones in one vector, so
    // a single carry chain (x & -x) finds the winner and no select follows.
    reg  [CLIENTS-1:0]   rr_mask;
    wire [2*CLIENTS-1:0] rr_vector = {request, request & rr_mask};
    wire [2*CLIENTS-1:0] rr_first = rr_vector & (~rr_vector + 1'b1);
    wire [CLIENTS-1:0]   grant = rr_first[2*CLIENTS-1:CLIENTS] | rr_first[CLIENTS-1:0];
    wire                 grant_any = |request;

    reg  [3:0]  grant_client;
    reg  [2:0]  grant_code;
    reg  [15:0] grant_target;
    reg         grant_prio;
    always @(*) begin : grant_select
        integer i;
        grant_client = 4'd0;
        grant_code = OP_SCRUB;
        grant_target = 16'd0;
        grant_prio = 1'b0;
        for (i = 0; i < CLIENTS; i = i + 1)
            if (grant[i]) begin
                grant_client = grant_client | i[3:0];
                grant_target = grant_target | request_target[i];
            end
        for (i = 0; i < 9; i = i + 1)
            if (grant[i])
                grant_code = grant_code | op_code[3*i +: 3];
        for (i = 0; i < 4; i = i + 1)
            if (grant[i])
                grant_prio = op_prio[i];
    end

    // Offer register
    // The grant is registered and issued a cycle later, which keeps the
    // round robin apart from the same-target test and the issue fan-out.
    // op_ready is asserted when the offer issues, so a client must hold its
    // operation on the inputs until then, as valid/ready requires. The
    // extra place between A and T is why the writeback limit is 7, not 8.
    reg  [3:0]  offer_client;
    reg  [2:0]  offer_code;
    reg  [15:0] offer_target;
    reg         offer_prio;

    // An operation on the target now in T is held back for this cycle.
    wire re_issue = re_valid && writeback_room && !init_busy && !(t_valid && re_target == t_target);
    wire fill_issue = !re_issue && line_state == LINE_READY && !line_inflight && !(t_valid && line_target == t_target);
    wire client_issue = !re_issue && !fill_issue && offer_valid && !(t_valid && offer_target == t_target);
    wire offer_load = !offer_valid || client_issue;

    assign op_ready = (client_issue && !rst) ? offer[8:0] : 9'd0;

    always @(posedge clk) begin
        if (rst) begin
            rr_mask <= {CLIENTS{1'b0}};
            offer <= {CLIENTS{1'b0}};
            offer_valid <= 1'b0;
        end else if (offer_load) begin
            if (grant_any)
                rr_mask <= ~((grant - 1'b1) | grant);
            offer <= grant;
            offer_valid <= grant_any;
        end
        if (offer_load) begin
            offer_client <= grant_client;
            offer_code <= grant_code;
            offer_target <= grant_target;
            offer_prio <= grant_prio;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            re_valid <= 1'b0;
        end else begin
            re_valid <= re_found && !re_issue;
            re_slot <= re_pick;
            re_client <= re_pick_client;
            re_target <= re_pick_target;
        end
    end

    // Argument capture
    // An idle client's registers follow its inputs, so they hold the
    // accepted operation from the cycle op_ready is asserted until its result.
    always @(posedge clk) begin : client_arguments
        integer i;
        for (i = 0; i < 9; i = i + 1)
            if (!busy[i]) begin
                client_code[i] <= op_code[3*i +: 3];
                client_prio[i] <= (i < 4) ? op_prio[i & 3] : 1'b0;
                args_low[i] <= op_args[256*i +: 64];
            end
        for (i = 4; i < 9; i = i + 1)
            if (!busy[i])
                args_mid[i] <= op_args[256*i + 64 +: 96];
        if (!busy[8])
            args_high <= op_args[256*8 + 160 +: 96];
        if (client_issue && offer[SCRUB]) begin
            client_code[SCRUB] <= OP_SCRUB;
            client_prio[SCRUB] <= 1'b0;
        end
    end

    // T register
    wire [7:0] a_set = re_issue ? re_target[7:0] : fill_issue ? line_target[7:0] : offer_target[7:0];

    always @(posedge clk) begin
        if (rst) begin
            t_valid <= 1'b0;
        end else begin
            t_valid <= re_issue || fill_issue || client_issue;
        end
        t_fill <= fill_issue;
        t_reentry <= re_issue;
        if (re_issue) begin
            t_client <= re_client;
            t_code <= client_code[re_client];
            t_target <= re_target;
            t_prio <= client_prio[re_client];
        end else if (fill_issue) begin
            t_client <= line_slot;
            t_code <= OP_SCRUB;
            t_target <= line_target;
            t_prio <= 1'b0;
        end else begin
            t_client <= offer_client;
            t_code <= offer_code;
            t_target <= offer_target;
            t_prio <= offer_prio;
        end
    end

    // ======================================================================
    // T: TAG AND DATA READ
    // ======================================================================

    wire [7:0] t_set = t_target[7:0];
    wire [31:0] t_index_check;

    ctx_ecc_index index_check_t (.index(t_target), .check(t_index_check));

    // Write port
    wire         w_set_write = w_valid && w_write;
    wire [7:0]   w_set = w_target[7:0];
    wire [287:0] w_line;
    wire         data_we0 = (w_set_write || w_fill) && !w_way;
    wire         data_we1 = (w_set_write || w_fill) && w_way;
    wire [287:0] data_wd = w_fill ? line_line : w_line;
    wire         tag_we0 = init_busy || (w_fill && !w_way);
    wire         tag_we1 = init_busy || (w_fill && w_way);
    wire [7:0]   tag_wa = init_busy ? init_set : w_set;
    wire [8:0]   tag_wd = init_busy ? 9'd0 : {1'b1, w_target[15:8]};

    // A read of the line being written is never used: the recent-write table
    // replaces it for the same target, and a fill's victim sends any reader
    // of that way to the miss path. The collision bypass is left out.
    ram_sdp #(.WIDTH(288), .DEPTH_LOG2(8), .OLD_DATA_ON_COLLISION(0)) data_way0 (
        .wr_clk(clk), .wr_en(data_we0), .wr_addr(w_set), .wr_data(data_wd),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(t_set), .rd_data(data_q0)
    );

    ram_sdp #(.WIDTH(288), .DEPTH_LOG2(8), .OLD_DATA_ON_COLLISION(0)) data_way1 (
        .wr_clk(clk), .wr_en(data_we1), .wr_addr(w_set), .wr_data(data_wd),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(t_set), .rd_data(data_q1)
    );

    // Tags of both ways share one block RAM. It is read with the set index
    // of the operation entering T, a cycle ahead of the data RAMs, and the
    // tags are compared at T. A tag written in the same cycle as that read
    // is taken from a register, as a read during T would have seen it.
    (* ram_style = "block", no_rw_check *) reg [17:0] tags [0:255];
    reg  [17:0] tag_q;
    reg         tag_fresh0, tag_fresh1;
    reg  [8:0]  tag_fresh;

    always @(posedge clk) begin
        if (tag_we0)
            tags[tag_wa][8:0] <= tag_wd;
        if (tag_we1)
            tags[tag_wa][17:9] <= tag_wd;
        tag_q <= tags[a_set];
    end

    always @(posedge clk) begin
        tag_fresh0 <= tag_we0 && tag_wa == a_set;
        tag_fresh1 <= tag_we1 && tag_wa == a_set;
        tag_fresh <= tag_wd;
    end

    // The register copy is compared on its own, so the block RAM output
    // meets the compare directly and the copy is chosen last. Target
    // compares here and below are built from kept two-bit matches, which
    // take about half the LUTs that synthesis finds for a plain equality.
    wire [1:0] t_tag_hit;
    wire       t_fresh_hit = tag_fresh[8] && tag_fresh[7:0] == t_target[15:8];
    generate
        for (g = 0; g < 2; g = g + 1) begin : tag_compare
            wire [8:0] tag = tag_q[9*g +: 9];
            (* keep *) wire [3:0] pair;
            for (j = 0; j < 4; j = j + 1) begin : pairs
                assign pair[j] = tag[2*j +: 2] == t_target[8 + 2*j +: 2];
            end
            assign t_tag_hit[g] = tag[8] && &pair;
        end
    endgenerate

    reg h_hit0, h_hit1, h_tag_valid0, h_tag_valid1;
    always @(posedge clk) begin
        h_hit0 <= tag_fresh0 ? t_fresh_hit : t_tag_hit[0];
        h_hit1 <= tag_fresh1 ? t_fresh_hit : t_tag_hit[1];
        h_tag_valid0 <= tag_fresh0 ? tag_fresh[8] : tag_q[8];
        h_tag_valid1 <= tag_fresh1 ? tag_fresh[8] : tag_q[17];
    end

    // Locks are found at T. A line filled in that same cycle is locked at H
    // from the fill's shadow register.
    reg  [1:0] t_locked;
    reg  [1:0] h_locked_early;
    wire [MISS_SLOTS-1:0] t_lock_hit;
    generate
        for (g = 0; g < MISS_SLOTS; g = g + 1) begin : lock_compare
            (* keep *) wire [3:0] pair;
            for (j = 0; j < 4; j = j + 1) begin : pairs
                assign pair[j] = miss_target[g][2*j +: 2] == t_set[2*j +: 2];
            end
            assign t_lock_hit[g] = miss_state[g] == MISS_FILLED && miss_live[g] && &pair;
        end
    endgenerate

    always @(*) begin : lock_vector
        integer i;
        t_locked = 2'b00;
        for (i = 0; i < MISS_SLOTS; i = i + 1)
            if (t_lock_hit[i])
                t_locked[miss_way[i]] = 1'b1;
    end

    always @(posedge clk) begin
        h_locked_early <= t_locked;
        if (rst)
            h_valid <= 1'b0;
        else
            h_valid <= t_valid;
        h_fill <= t_fill;
        h_reentry <= t_reentry;
        h_prio <= t_prio;
        h_client <= t_client;
        h_code <= t_code;
        h_target <= t_target;
        h_index_check <= t_index_check;
    end


    // ======================================================================
    // H: HIT, WAY SELECT, SYNDROMES, RECENT WRITES, VICTIM
    // ======================================================================

    wire [7:0] h_set = h_target[7:0];

    // Syndromes of the hit way
    // The way is known from the tags at the start of H, so the words are
    // selected ahead of the trees. The check bits and the index are added in
    // the last level of each tree, which keeps the path from the RAM output
    // at four LUTs.
    wire [31:0]  h_syndrome;
    wire [255:0] h_words;
    generate
        for (g = 0; g < 4; g = g + 1) begin : syndromes
            (* keep *) wire [71:0] line;
            assign line = h_hit1 ? data_q1[72*g +: 72] : data_q0[72*g +: 72];
            ctx_ecc_parity parity_h (.data(line[63:0]), .fold_a(line[71:64]), .fold_b(h_index_check[8*g +: 8]),
                                     .check(h_syndrome[8*g +: 8]));
            assign h_words[64*g +: 64] = line[63:0];
        end
    endgenerate

    // Recent writes
    // Writes at W in the cycles from this operation's read to its E are not
    // in the RAM data it read. The write now in U shows up in W at E, and the
    // two before it are in W and its shadow here.
    wire [3:0]  target_same;
    wire [63:0] target_left = {u_target, w_target, x1_target, u_target};
    wire [63:0] target_right = {h_target, h_target, h_target, e_target};
    generate
        for (g = 0; g < 4; g = g + 1) begin : recent_compare
            (* keep *) wire [7:0] pair;
            (* keep *) wire [1:0] quad;
            for (j = 0; j < 8; j = j + 1) begin : pairs
                assign pair[j] = target_left[16*g + 2*j +: 2] == target_right[16*g + 2*j +: 2];
            end
            assign quad = {&pair[7:4], &pair[3:0]};
            assign target_same[g] = &quad;
        end
    endgenerate

    wire h_recent_new = u_valid && target_same[3];
    wire h_recent_w   = w_valid && target_same[2];
    wire h_recent_x1  = x1_valid && target_same[1];

    // Victim choice for a fill
    reg  [1:0] h_busy;
    reg  [1:0] h_locked;
    always @(*) begin
        h_busy = 2'b00;
        if (e_valid && (e_fill ? e_fill_go : |e_hit) && e_target[7:0] == h_set)
            h_busy[e_fill ? e_victim : e_hit[1]] = 1'b1;
        if (c_valid && c_target[7:0] == h_set)
            h_busy[c_way] = 1'b1;
        if ((u_valid || u_fill) && u_target[7:0] == h_set)
            h_busy[u_way] = 1'b1;
        if ((w_valid || w_fill) && w_set == h_set)
            h_busy[w_way] = 1'b1;
        h_locked = h_locked_early;
        if (x1_fill && x1_target[7:0] == h_set)
            h_locked[x1_way] = 1'b1;
    end

    // Miss-queue targets are compared here and qualified at E. An entry
    // allocated by the park now in its registers is not written yet.
    wire [MISS_SLOTS-1:0] h_miss_match;
    wire                  h_park_match = park_alloc && park_target == h_target;
    generate
        for (g = 0; g < MISS_SLOTS; g = g + 1) begin : miss_compare
            (* keep *) wire [7:0] pair;
            (* keep *) wire [1:0] quad;
            for (j = 0; j < 8; j = j + 1) begin : pairs
                assign pair[j] = miss_target[g][2*j +: 2] == h_target[2*j +: 2];
            end
            assign quad = {&pair[7:4], &pair[3:0]};
            assign h_miss_match[g] = (miss_state[g] != MISS_FREE && &quad) || (h_park_match && park_slot == g);
        end
    endgenerate

    wire [1:0] h_free = ~h_busy & ~h_locked;
    wire       h_fill_go = h_valid && h_fill && |h_free;
    wire       h_victim = (h_free == 2'b11) ? (!h_tag_valid0 ? 1'b0 : !h_tag_valid1 ? 1'b1 : !mru_q) : h_free[1];

    always @(posedge clk) begin : execute_stage
        integer i;
        if (rst)
            e_valid <= 1'b0;
        else
            e_valid <= h_valid && (!h_fill || h_fill_go);
        e_fill <= h_fill;
        e_fill_go <= h_fill_go;
        e_reentry <= h_reentry;
        e_prio <= h_prio;
        e_client <= h_client;
        e_code <= h_code;
        e_target <= h_target;
        e_hit <= {h_hit1, h_hit0 && !h_hit1};
        e_raw <= h_words;
        e_syndrome <= h_syndrome;
        e_recent_new <= h_recent_new;
        e_recent_old <= h_recent_w || h_recent_x1;
        e_recent_ctx <= h_recent_w ? w_ctx : h_recent_x1 ? x1_ctx : 256'd0;
        e_recent_poison <= h_recent_w ? w_poison : x1_poison;
        e_recent_way <= h_recent_w ? w_way : x1_way;
        e_victim <= h_victim;
        e_miss_match <= h_miss_match;
        for (i = 0; i < 8; i = i + 1)
            e_select[i] <= h_client == i[3:0];
    end

    // ======================================================================
    // E: SECDED CORRECTION AND MISS PATH
    // ======================================================================

    wire         e_way_ram = e_hit[1];

    // The flags come from the same decoders as the correction and are
    // registered at C.
    wire [255:0] e_ctx;
    wire [3:0]   e_word_fixed;
    wire [3:0]   e_word_fatal;
    generate
        for (g = 0; g < 4; g = g + 1) begin : correct
            ctx_ecc_fix fix_e (.syndrome(e_syndrome[8*g +: 8]), .word(e_raw[64*g +: 64]),
                               .use_recent(e_recent_old), .recent(e_recent_ctx[64*g +: 64]),
                               .use_newest(e_recent_new), .newest(w_ctx[64*g +: 64]),
                               .fixed(e_ctx[64*g +: 64]), .corrected(e_word_fixed[g]), .fatal(e_word_fatal[g]));
        end
    endgenerate


    wire         e_use_recent = e_recent_new || e_recent_old;
    wire         e_way = e_recent_new ? w_way : e_recent_old ? e_recent_way : e_way_ram;

    // A fill ahead that has not yet written, or wrote after this read, evicts
    // the way this operation hit.
    wire e_evicted = (c_fill && c_valid && c_target[7:0] == e_target[7:0] && c_way == e_way_ram) ||
                     (u_fill && u_target[7:0] == e_target[7:0] && u_way == e_way_ram) ||
                     (w_fill && w_set == e_target[7:0] && w_way == e_way_ram) ||
                     (x1_fill && x1_target[7:0] == e_target[7:0] && x1_way == e_way_ram) ||
                     (x2_fill && x2_set == e_target[7:0] && x2_way == e_way_ram);

    wire e_bypass = u_valid && !u_fill && target_same[0];
    wire e_hit_any = e_bypass || e_use_recent || (|e_hit && !e_evicted);

    // Miss queue lookup
    // An entry whose last parked operation has re-entered stays live for
    // three more cycles, so that an operation on its target issued before
    // that re-entry still parks behind it and keeps the order. Its line is
    // locked against eviction for as long as the entry is live.
    always @(*) begin : miss_liveness
        integer i;
        for (i = 0; i < MISS_SLOTS; i = i + 1)
            miss_live[i] = miss_state[i] != MISS_FREE &&
                         !(miss_state[i] == MISS_FILLED && miss_count[i] == 4'd0 && miss_drain[i] == 2'd0 &&
                           !(park_now && park_slot == i[3:0]));
    end

    reg        e_miss_found;
    reg  [3:0] e_miss_slot;
    reg  [3:0] e_free_slot;
    always @(*) begin : miss_search
        integer i;
        e_miss_found = 1'b0;
        e_miss_slot = 4'd0;
        e_free_slot = 4'd0;
        for (i = MISS_SLOTS - 1; i >= 0; i = i - 1) begin
            if (miss_live[i] && e_miss_match[i]) begin
                e_miss_found = 1'b1;
                e_miss_slot = i[3:0];
            end
            if (miss_state[i] == MISS_FREE && !(park_alloc && park_slot == i[3:0])) begin
                e_free_slot = i[3:0];
            end
        end
    end

    // AND-OR select of the argument registers
    reg [159:0] e_args;
    always @(*) begin : argument_select
        integer i;
        e_args = 160'd0;
        for (i = 0; i < 8; i = i + 1)
            if (e_select[i])
                e_args[63:0] = e_args[63:0] | args_low[i];
        for (i = 4; i < 8; i = i + 1)
            if (e_select[i])
                e_args[159:64] = e_args[159:64] | args_mid[i];
    end

    wire e_op = e_valid && !e_fill;
    wire e_park = e_op && (!e_hit_any || (e_miss_found && !e_reentry));

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= e_valid && !e_park;
        c_fill <= e_fill;
        c_bypass <= e_bypass;
        c_client <= e_client;
        c_code <= e_code;
        c_target <= e_target;
        c_way <= e_fill ? e_victim : e_bypass ? u_way : e_way;
        c_ctx <= e_ctx;
        c_recent_new <= e_recent_new;
        c_recent_old <= e_recent_old;
        c_recent_poison <= e_recent_poison;
        c_word_fixed <= e_word_fixed;
        c_word_fatal <= e_word_fatal;
        // Client 8 needs no arguments past E, see config_line.
        c_args <= e_args;
    end

    // ======================================================================
    // C: COMPARE
    // ======================================================================

    // The U register feeds C directly when the operation two ahead is on the
    // same target. The select was registered at E.
    wire [255:0] c_context = c_bypass ? w_ctx : c_ctx;
    // A newer copy from the bypass or the recent writes replaces the ECC
    // flags of the RAM copy, as it replaced the data.
    wire         c_ram_poison = c_recent_old ? c_recent_poison : |c_word_fatal;
    wire         c_poison_e = c_recent_new ? x1_poison : c_ram_poison;
    wire         c_poison_in = c_bypass ? w_poison : c_poison_e;
    wire         c_fixed_in = !c_bypass && !c_recent_new && !c_recent_old && |c_word_fixed;
    wire [1:0]   c_corrected_word = c_word_fixed[0] ? 2'd0 : c_word_fixed[1] ? 2'd1 : c_word_fixed[2] ? 2'd2 : 2'd3;

    wire [47:0] c_peer_mac = c_context[47:0];
    wire [15:0] c_peer_udp = c_context[63:48];
    wire [31:0] c_peer_ip = c_context[95:64];
    wire [1:0]  c_port = c_context[113:112];
    wire [1:0]  c_send_state = c_context[115:114];
    wire [1:0]  c_recv_state = c_context[117:116];
    wire [3:0]  c_send_conn = c_context[121:118];
    wire [3:0]  c_recv_conn = c_context[125:122];
    wire        c_enabled = c_context[126];
    wire [23:0] c_una = c_context[151:128];
    wire [23:0] c_nxt = c_context[175:152];
    wire [23:0] c_expected = c_context[215:192];
    wire [11:0] c_target_gen = c_context[227:216];
    wire [11:0] c_local_gen = c_context[239:228];
    wire [7:0]  c_head = c_context[255:248];

    wire [23:0] c_ack = c_args[39:16];
    wire [23:0] c_ack_past_una = c_ack - c_una;
    wire        c_ack_behind_nxt = ((c_nxt - c_ack) & 24'h800000) == 24'd0;
    wire [23:0] c_seq = c_args[41:18];
    wire [23:0] c_expected_past_seq = c_expected - c_seq;
    wire [3:0]  c_conn_step = c_args[5:2] - c_recv_conn;
    // The idle tests are made on both candidate contexts and selected last,
    // to keep the bypass select off their carry chains.
    wire [7:0]  c_idle_ram = coarse_time - c_ctx[191:184];
    wire [7:0]  c_idle_bypass = coarse_time - w_ctx[191:184];
    wire        c_send_idle = c_bypass ? c_idle_bypass > send_idle_limit : c_idle_ram > send_idle_limit;
    wire        c_recv_idle = c_bypass ? c_idle_bypass > recv_idle_limit : c_idle_ram > recv_idle_limit;
    wire [11:0] c_local_gen_next = c_local_gen + 12'd1;

    always @(posedge clk) begin
        if (rst)
            u_valid <= 1'b0;
        else
            u_valid <= c_valid && !c_fill;
        u_fill <= c_valid && c_fill;
        u_client <= c_client;
        u_code <= c_code;
        u_target <= c_target;
        u_way <= c_way;
        u_ctx <= c_context;
        u_poison <= c_poison_in;
        u_corrected <= c_fixed_in;
        u_corrected_word <= c_corrected_word;
        u_args <= c_args[55:0];
        u_room <= c_args[61];

        u_enabled <= c_enabled;
        u_port_ok <= c_client == 4'd8 || c_port == c_client[1:0];
        u_send_closed <= c_send_state != 2'd1;
        u_head_valid <= c_head[7];
        u_send_idle <= c_send_idle;
        u_conn_eq <= c_args[3:0] == c_send_conn;
        u_send_open <= c_send_state == 2'd1;
        u_gen_eq <= c_args[15:4] == c_target_gen;
        u_old_head_eq <= c_args[63] ? c_args[63:56] == c_head : !c_head[7];
        u_window_only <= !c_args[63];
        u_ack_eq_una <= c_ack == c_una;
        u_ack_ahead <= c_ack_past_una != 24'd0 && !c_ack_past_una[23];
        u_ack_in_range <= c_ack_behind_nxt;

        u_src_ok <= c_args[111:64] == c_peer_mac && c_args[143:112] == c_peer_ip && c_args[159:144] == c_peer_udp;
        u_recv_open <= c_recv_state == 2'd1;
        u_recv_idle <= c_recv_idle;
        u_gen_local <= c_args[17:6] == c_local_gen;
        u_gen_local_next <= c_args[17:6] == c_local_gen_next;
        u_recv_conn_eq <= c_args[5:2] == c_recv_conn;
        u_recv_conn_new <= c_conn_step != 4'd0 && !c_conn_step[3];
        u_seq_eq <= c_seq == c_expected;
        u_seq_behind <= c_expected_past_seq != 24'd0 && !c_expected_past_seq[23];
    end

    // ======================================================================
    // U: UPDATE
    // ======================================================================

    reg  [255:0] ctx_next;
    reg  [3:0]   next_status;
    reg  [3:0]   next_flags;
    reg  [31:0]  next_aux;
    reg          aux_expected;  // aux is the expected byte after the update
    reg          next_dirty;
    reg          next_poison;
    reg          new_conn;
    reg          reclaim;
    reg          gen_ok;
    reg          recv_open;
    reg          open_now;

    wire [23:0] u_nxt = u_ctx[175:152];
    wire [7:0]  u_tail = u_ctx[183:176];
    wire [3:0]  u_send_conn = u_ctx[121:118];
    wire [11:0] u_local_gen = u_ctx[239:228];

    // CONFIG_WRITE takes its line straight from the client 8 registers,
    // which hold still while the operation is outstanding. Past C the
    // pipeline then carries only the argument bits the other operations use.
    wire [255:0] config_line = {args_high, args_mid[8], args_low[8]};

    always @(*) begin
        ctx_next = u_ctx;
        next_status = ST_OK;
        next_flags = 4'd0;
        next_aux = 32'd0;
        aux_expected = 1'b0;
        next_dirty = 1'b0;
        next_poison = u_poison;
        new_conn = 1'b0;
        reclaim = 1'b0;
        gen_ok = 1'b0;
        recv_open = 1'b0;
        open_now = 1'b0;

        if (u_poison && u_code != OP_CFG_WRITE) begin
            next_status = ST_ECC_ERROR;
        end else if (u_code >= OP_SEND && u_code <= OP_RECEIVE && (!u_enabled || !u_port_ok)) begin
            next_status = ST_DISABLED;
        end else begin
            case (u_code)
                OP_SEND: begin
                    new_conn = u_send_closed || (!u_head_valid && u_send_idle);
                    if (new_conn) begin
                        ctx_next[121:118] = u_send_conn + 4'd1;
                        ctx_next[115:114] = 2'd1;
                        ctx_next[247:240] = first_window;
                    end
                    if (!u_head_valid) begin
                        ctx_next[255:248] = {1'b1, u_args[22:16]};
                        ctx_next[151:128] = u_nxt;
                    end
                    next_flags = {2'b00, !u_head_valid, new_conn};
                    next_aux = {u_tail, u_nxt};
                    ctx_next[175:152] = u_nxt + {9'd0, u_args[14:0]};
                    ctx_next[183:176] = {1'b1, u_args[30:24]};
                    ctx_next[191:184] = coarse_time;
                    next_dirty = 1'b1;
                end
                OP_ACK: begin
                    if (!u_conn_eq || !u_send_open || (!u_gen_eq && u_window_only)) begin
                        next_status = ST_IGNORED;
                    end else if (!u_gen_eq) begin
                        ctx_next[227:216] = u_args[15:4];
                        ctx_next[121:118] = u_send_conn + 4'd1;
                        ctx_next[247:240] = first_window;
                        next_status = ST_REPLAY;
                        next_flags = 4'b0001;
                        next_dirty = 1'b1;
                    end else if (!u_old_head_eq) begin
                        next_status = ST_STALE;
                    end else if (u_ack_eq_una) begin
                        ctx_next[247:240] = u_args[47:40];
                        next_status = ST_WINDOW;
                        next_dirty = 1'b1;
                    end else if (u_ack_ahead && u_ack_in_range && !u_window_only) begin
                        ctx_next[151:128] = u_args[39:16];
                        ctx_next[255:248] = u_args[55:48];
                        if (!u_args[55])
                            ctx_next[183:176] = 8'd0;
                        ctx_next[247:240] = u_args[47:40];
                        ctx_next[191:184] = coarse_time;
                        next_dirty = 1'b1;
                    end else begin
                        next_status = ST_IGNORED;
                    end
                end
                OP_REJECT: begin
                    if (!u_conn_eq || !u_send_open || !u_gen_eq) begin
                        next_status = ST_IGNORED;
                    end else begin
                        ctx_next[227:216] = u_args[27:16];
                        ctx_next[121:118] = u_send_conn + 4'd1;
                        ctx_next[247:240] = first_window;
                        next_status = ST_REPLAY;
                        next_flags = 4'b0001;
                        next_dirty = 1'b1;
                    end
                end
                OP_TIMEOUT: begin
                    if (u_args[0]) begin
                        ctx_next[115:114] = 2'd0;
                        ctx_next[255:248] = 8'd0;
                        ctx_next[183:176] = 8'd0;
                        ctx_next[151:128] = u_nxt;
                        next_status = ST_FAILED;
                        next_dirty = 1'b1;
                    end
                end
                OP_RECEIVE: begin
                    if (!u_src_ok) begin
                        next_status = ST_DROP;
                    end else begin
                        reclaim = u_recv_open && u_recv_idle;
                        if (reclaim) begin
                            ctx_next[239:228] = u_local_gen + 12'd1;
                            ctx_next[117:116] = 2'd0;
                            next_dirty = 1'b1;
                        end
                        gen_ok = reclaim ? u_gen_local_next : u_gen_local;
                        recv_open = u_recv_open && !reclaim;
                        if (!gen_ok) begin
                            next_status = ST_REJECT;
                        end else if (u_args[1:0] == 2'd0 &&
                                     (!recv_open || (!u_recv_conn_eq && u_recv_conn_new))) begin
                            open_now = 1'b1;
                        end else if (!recv_open || !u_recv_conn_eq) begin
                            next_status = ST_REJECT;
                        end
                        if (gen_ok && open_now) begin
                            ctx_next[117:116] = 2'd1;
                            ctx_next[125:122] = u_args[5:2];
                            ctx_next[215:192] = u_args[41:18];
                            next_dirty = 1'b1;
                        end
                        if (gen_ok && next_status != ST_REJECT) begin
                            if (open_now || u_seq_eq) begin
                                if (u_room) begin
                                    ctx_next[215:192] = u_args[41:18] + {13'd0, u_args[52:42]};
                                    ctx_next[191:184] = coarse_time;
                                    next_status = ST_ACCEPT;
                                    next_dirty = 1'b1;
                                end else begin
                                    next_status = ST_ZERO_WINDOW;
                                end
                            end else if (u_seq_behind) begin
                                next_status = ST_DUPLICATE;
                            end else begin
                                next_status = ST_DROP;
                            end
                        end
                    end
                    next_flags = {1'b0, reclaim, 2'b00};
                    aux_expected = 1'b1;
                end
                // A written context never holds a replay chain, because the
                // initiator may already have freed the blocks it names.
                OP_CFG_WRITE: begin
                    ctx_next = config_line;
                    ctx_next[115:114] = 2'd0;
                    ctx_next[255:248] = 8'd0;
                    ctx_next[183:176] = 8'd0;
                    ctx_next[151:128] = config_line[175:152];
                    next_poison = 1'b0;
                    next_dirty = 1'b1;
                end
                OP_CFG_READ: begin
                end
                default: begin
                    ctx_next[115:114] = 2'd0;
                    ctx_next[117:116] = 2'd0;
                    ctx_next[255:248] = 8'd0;
                    ctx_next[183:176] = 8'd0;
                    ctx_next[151:128] = u_nxt;
                    ctx_next[239:228] = u_local_gen + 12'd2048;
                    ctx_next[121:118] = u_send_conn + 4'd4;
                    next_dirty = 1'b1;
                end
            endcase
        end
        if (u_corrected)
            next_flags[3] = 1'b1;
    end

    wire [31:0] u_index_check;
    ctx_ecc_index index_check_u (.index(u_target), .check(u_index_check));

    always @(posedge clk) begin
        if (rst) begin
            w_valid <= 1'b0;
            w_fill <= 1'b0;
        end else begin
            w_valid <= u_valid;
            w_fill <= u_fill;
        end
        w_client <= u_client;
        w_target <= u_target;
        w_way <= u_way;
        w_ctx <= ctx_next;
        w_poison <= next_poison;
        w_write <= next_dirty || u_corrected || (u_poison && u_code != OP_SCRUB && u_code != OP_CFG_WRITE);
        w_status <= next_status;
        w_flags <= next_flags;
        w_aux <= next_aux;
        w_aux_expected <= aux_expected;
        w_corrected <= u_corrected;
        w_corrected_word <= u_corrected_word;
        w_index_check <= u_index_check;
    end

    // ======================================================================
    // W: ENCODE AND WRITE
    // ======================================================================

    // A poisoned line keeps its data and has two check bits inverted in every
    // word, which decodes as a double-bit error wherever it is read.
    generate
        for (g = 0; g < 4; g = g + 1) begin : encode
            wire [63:0] word = w_ctx[64*g +: 64];
            wire [7:0]  check;
            ctx_ecc_parity parity_w (.data(word), .fold_a(w_index_check[8*g +: 8]), .fold_b({6'd0, w_poison, w_poison}),
                                     .check(check));
            assign w_line[72*g +: 72] = {check, word[63:36], word[35:0]};
        end
    endgenerate

    assign res_valid = (w_valid && w_client < 4'd9) ? (9'd1 << w_client) : 9'd0;
    assign res_status = w_status;
    assign res_flags = w_flags;
    // The expected byte that RECEIVE returns is taken from the updated
    // context, so the aux register holds only what SEND returns.
    assign res_aux = w_aux | (w_aux_expected ? {8'd0, w_ctx[215:192]} : 32'd0);
    assign res_ctx = w_ctx;

    // The MRU bit is a hint, so a stale or undefined read only costs a worse
    // victim.
    ram_sdp #(.WIDTH(1), .DEPTH_LOG2(8), .OLD_DATA_ON_COLLISION(0)) mru_bits (
        .wr_clk(clk), .wr_en(w_valid || w_fill), .wr_addr(w_set), .wr_data(w_way),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(t_set), .rd_data(mru_q)
    );

    always @(posedge clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
            x1_fill <= 1'b0;
            x2_fill <= 1'b0;
        end else begin
            x1_valid <= w_valid;
            x1_fill <= w_fill;
            x2_fill <= x1_fill;
        end
        x1_target <= w_target;
        x1_ctx <= w_ctx;
        x1_poison <= w_poison;
        x1_way <= w_way;
        x2_set <= x1_target[7:0];
        x2_way <= x1_way;
    end

    // Events
    // The scrub only counts what it finds and reports both counts in the detail
    // of event 7. Power-up contents would otherwise give an event per context
    // and bury event 7 behind them downstream.
    wire w_scrub = w_client == SCRUB;
    wire w_fatal_event = w_valid && !w_scrub && w_status == ST_ECC_ERROR;
    wire w_fixed_event = w_valid && !w_scrub && w_corrected;
    reg  [15:0] scrub_fatal_count;
    reg  [15:0] scrub_fixed_count;

    always @(posedge clk) begin
        if (rst || init_busy) begin
            scrub_fatal_count <= 16'd0;
            scrub_fixed_count <= 16'd0;
        end else if (w_valid && w_scrub) begin
            if (w_status == ST_ECC_ERROR && scrub_fatal_count != 16'hffff)
                scrub_fatal_count <= scrub_fatal_count + 16'd1;
            if (w_corrected && w_status != ST_ECC_ERROR && scrub_fixed_count != 16'hffff)
                scrub_fixed_count <= scrub_fixed_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            evt_valid <= 1'b0;
            evt_code <= 8'd0;
            evt_index <= 16'd0;
            evt_detail <= 32'd0;
        end else begin
            evt_valid <= 1'b0;
            if (w_fatal_event) begin
                evt_valid <= 1'b1;
                evt_code <= 8'd2;
                evt_index <= w_target;
                evt_detail <= 32'd0;
            end else if (w_fixed_event) begin
                evt_valid <= 1'b1;
                evt_code <= 8'd1;
                evt_index <= w_target;
                evt_detail <= {30'd0, w_corrected_word};
            end else if (scrub_evt_pending) begin
                evt_valid <= 1'b1;
                evt_code <= 8'd7;
                evt_index <= 16'd0;
                evt_detail <= {scrub_fixed_count, scrub_fatal_count};
            end
        end
    end

    // ======================================================================
    // CLIENT BOOKKEEPING, INIT AND SCRUB
    // ======================================================================

    // busy gates the argument registers of its client, and that fan-out
    // slowed the grant loop, so the arbiter reads its own copy.
    always @(posedge clk) begin : client_busy
        integer i;
        if (rst) begin
            busy <= {CLIENTS{1'b0}};
            busy_arbiter <= {CLIENTS{1'b0}};
        end else begin
            for (i = 0; i < CLIENTS; i = i + 1) begin
                if (client_issue && offer[i]) begin
                    busy[i] <= 1'b1;
                    busy_arbiter[i] <= 1'b1;
                end else if (w_valid && w_client == i[3:0]) begin
                    busy[i] <= 1'b0;
                    busy_arbiter[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_set <= 8'd0;
            scrub_active <= 1'b0;
            scrub_issue_done <= 1'b0;
            scrub_index <= 17'd0;
            scrub_done <= 1'b0;
            scrub_evt_pending <= 1'b0;
        end else begin
            if (init_busy) begin
                init_set <= init_set + 8'd1;
                if (init_set == 8'hff) begin
                    init_busy <= 1'b0;
                    scrub_active <= 1'b1;
                end
            end
            // The index moves at the result, which keeps it off the grant path.
            // Only one scrub operation is outstanding, so nothing reads it before.
            if (w_valid && w_scrub) begin
                if (scrub_index == SCRUB_CONTEXTS - 1)
                    scrub_issue_done <= 1'b1;
                scrub_index <= scrub_index + 17'd1;
            end
            if (scrub_active && scrub_issue_done && !busy[SCRUB]) begin
                scrub_active <= 1'b0;
                scrub_done <= 1'b1;
                scrub_evt_pending <= 1'b1;
            end
            if (scrub_evt_pending && !w_fatal_event && !w_fixed_event)
                scrub_evt_pending <= 1'b0;
        end
    end

    // ======================================================================
    // MISS QUEUE
    // ======================================================================

    // New entry selection, registered ahead of the writeback-queue lookup
    reg        new_valid;
    reg  [3:0] new_slot;
    reg  [15:0] new_target;
    reg        new_prio;

    wire [15:0] writeback_match;
    reg         look_hit;
    reg  [3:0]  look_slot;
    reg         new_looked;
    reg         new_copy_ready;     // the fill copy of the queue shows the line
    reg         new_queue_hit;
    reg  [3:0]  new_queue_slot;
    generate
        for (g = 0; g < 16; g = g + 1) begin : writeback_compare
            (* keep *) wire [7:0] pair;
            (* keep *) wire [1:0] quad;
            for (j = 0; j < 8; j = j + 1) begin : pairs
                assign pair[j] = writeback_index[g][2*j +: 2] == new_target[2*j +: 2];
            end
            assign quad = {&pair[7:4], &pair[3:0]};
            assign writeback_match[g] = writeback_lookup[g] && &quad;
        end
    endgenerate

    // A target can have several lines in the queue, and the newest is taken.
    // Slots below the tail were pushed after the slots at or above it, and
    // within either range a higher slot is newer. The matches are registered
    // first, so the age pick has a cycle of its own.
    reg  [15:0] look_match;
    reg  [15:0] look_newer;
    reg         look_valid;
    reg  [3:0]  newer_slot, match_slot;
    wire [15:0] below_tail = (16'd1 << writeback_tail[3:0]) - 16'd1;

    always @(*) begin : writeback_search
        integer i;
        newer_slot = 4'd0;
        match_slot = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (look_newer[i])
                newer_slot = i[3:0];
            if (look_match[i])
                match_slot = i[3:0];
        end
        look_hit = |look_match;
        look_slot = (|look_newer) ? newer_slot : match_slot;
    end

    // The lookup is registered and repeated every cycle while the entry
    // waits. Its target is missing from the cache, so no newer writeback can
    // appear, and an entry confirmed in between still holds the same data.
    // Only new_done moves an entry out of NEW, so the state needs no check
    // here. Fill data from the SRAM side goes before a copy into the buffer.
    wire line_idle = line_state == LINE_FREE;
    wire new_ready = new_valid && new_looked;
    wire new_copy = new_ready && new_copy_ready && new_queue_hit && line_idle && !ret_valid;
    wire new_send = new_ready && !new_queue_hit && (new_prio ? fill_hi_ready : fill_lo_ready);
    wire new_done = new_copy || new_send;
    wire new_reload = !new_valid || new_done;

    assign fill_hi_valid = new_ready && !new_queue_hit && new_prio;
    assign fill_lo_valid = new_ready && !new_queue_hit && !new_prio;
    assign fill_cmd = {sram_epoch, new_slot, new_target};

    // One-hot first match (x & -x) and an AND-OR select keep the pick shallow.
    // The candidates are registered, fill-priority entries alone when there
    // are any, so the priority test stays off the carry chain.
    reg         new_prio_waiting;
    reg  [MISS_SLOTS-1:0] new_vector;
    reg  [3:0]  pick_slot;
    wire [15:0] pick_target_next;
    wire        pick_prio_next;
    wire [MISS_SLOTS-1:0] pick_first = new_vector & (~new_vector + 1'b1);
    wire        pick_found = |new_vector;
    always @(*) begin : prio_search
        integer i;
        new_prio_waiting = 1'b0;
        for (i = 0; i < MISS_SLOTS; i = i + 1)
            if (miss_state[i] == MISS_NEW && miss_prio[i])
                new_prio_waiting = 1'b1;
    end

    always @(posedge clk) begin : new_slots
        integer i;
        for (i = 0; i < MISS_SLOTS; i = i + 1)
            new_vector[i] <= !rst && miss_state[i] == MISS_NEW && (miss_prio[i] || !new_prio_waiting);
    end

    always @(*) begin : pick_search
        integer i;
        pick_slot = 4'd0;
        for (i = 0; i < MISS_SLOTS; i = i + 1)
            if (pick_first[i])
                pick_slot = pick_slot | i[3:0];
    end

    ram_sdp_lut #(.WIDTH(17), .DEPTH_LOG2(4)) miss_target_pick (
        .clk(clk), .wr_en(park_alloc), .wr_addr(park_slot), .wr_data({park_prio, park_target}),
        .rd_addr(pick_slot), .rd_data({pick_prio_next, pick_target_next})
    );

    // The pick is registered too. It may name the entry held in new_* or one
    // that has left NEW in the last two cycles, so it is checked again when
    // taken.
    reg         pick_valid;
    reg  [3:0]  pick_held;
    reg  [15:0] pick_target;
    reg         pick_prio;

    always @(posedge clk) begin
        if (rst)
            pick_valid <= 1'b0;
        else
            pick_valid <= pick_found;
        pick_held <= pick_slot;
        pick_target <= pick_target_next;
        pick_prio <= pick_prio_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            new_valid <= 1'b0;
            look_valid <= 1'b0;
            new_looked <= 1'b0;
            new_copy_ready <= 1'b0;
        end else begin
            look_valid <= new_valid && !new_reload;
            new_looked <= new_valid && !new_reload && look_valid;
            new_copy_ready <= new_looked && !new_reload;
            if (new_reload) begin
                new_valid <= pick_valid && miss_state[pick_held] == MISS_NEW && !(new_valid && pick_held == new_slot);
                new_slot <= pick_held;
                new_target <= pick_target;
                new_prio <= pick_prio;
            end
        end
        look_match <= writeback_match;
        look_newer <= writeback_match & below_tail;
        new_queue_hit <= look_hit;
        new_queue_slot <= look_slot;
    end

    // Fill data from the SRAM side
    // A fill sent between the end of an SRAM-side reset and its restart
    // notice is served twice, as sent and again after the notice, and its
    // entry can be reused in between. Data from an older epoch is assembled
    // and thrown away.
    wire [1:0]  ret_epoch = ret_data[79:78];
    wire [3:0]  ret_slot = ret_data[77:74];
    wire [1:0]  ret_pair = ret_data[73:72];
    wire        ret_take = ret_valid && (line_state == LINE_FREE || line_state == LINE_ASM);
    wire        ret_last = ret_take && ret_pair == 2'd3 && line_state == LINE_ASM && ret_slot == line_slot &&
                           line_pairs == 2'd3 && miss_state[ret_slot] == MISS_SENT && ret_epoch == sram_epoch;
    assign ret_ready = ret_take;

    wire [15:0] ret_target;
    ram_sdp_lut #(.WIDTH(16), .DEPTH_LOG2(4)) miss_target_fill (
        .clk(clk), .wr_en(park_alloc), .wr_addr(park_slot), .wr_data(park_target),
        .rd_addr(ret_slot), .rd_data(ret_target)
    );

    // The tail of each list is read only at the slot being parked on.
    wire [3:0] park_tail;
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(4)) miss_tail (
        .clk(clk), .wr_en(park_now), .wr_addr(park_slot), .wr_data(park_client),
        .rd_addr(park_slot), .rd_data(park_tail)
    );

    // Entry and list updates
    // A park decided at E is applied one cycle later from these registers.
    wire [3:0] pop_next = park_next[re_client];

    assign pop_now = re_issue;
    assign pop_slot = re_slot;

    always @(posedge clk) begin
        if (rst) begin
            park_now <= 1'b0;
            park_alloc <= 1'b0;
        end else begin
            park_now <= e_park;
            park_alloc <= e_park && !e_miss_found;
        end
        park_slot <= e_miss_found ? e_miss_slot : e_free_slot;
        park_client <= e_client;
        park_target <= e_target;
        park_prio <= e_prio;
    end

    always @(posedge clk) begin
        if (rst)
            sram_epoch <= 2'd0;
        else if (sram_restart)
            sram_epoch <= sram_epoch + 2'd1;
    end

    // A fill handed over in the restart cycle still carries the old epoch,
    // so its entry goes back to NEW with those already sent.
    always @(posedge clk) begin : miss_states
        integer i;
        if (rst) begin
            for (i = 0; i < MISS_SLOTS; i = i + 1)
                miss_state[i] <= MISS_FREE;
        end else begin
            for (i = 0; i < MISS_SLOTS; i = i + 1) begin
                if (park_alloc && park_slot == i[3:0]) begin
                    miss_state[i] <= MISS_NEW;
                end else if (sram_restart && (miss_state[i] == MISS_SENT || (new_send && new_slot == i[3:0]))) begin
                    miss_state[i] <= MISS_NEW;
                end else if (new_done && new_slot == i[3:0]) begin
                    miss_state[i] <= new_copy ? MISS_READY : MISS_SENT;
                end else if (ret_last && ret_slot == i[3:0]) begin
                    miss_state[i] <= MISS_READY;
                end else if (w_fill && w_client == i[3:0]) begin
                    miss_state[i] <= MISS_FILLED;
                end else if (miss_state[i] == MISS_FILLED && miss_count[i] == 4'd0 && miss_drain[i] == 2'd0 &&
                             !(park_now && park_slot == i[3:0])) begin
                    miss_state[i] <= MISS_FREE;
                end
            end
        end
    end

    always @(posedge clk) begin : miss_fields
        integer i;
        for (i = 0; i < MISS_SLOTS; i = i + 1) begin
            if (park_alloc && park_slot == i[3:0]) begin
                miss_target[i] <= park_target;
                miss_prio[i] <= park_prio;
            end
            if (w_fill && w_client == i[3:0])
                miss_way[i] <= w_way;
        end
    end

    always @(posedge clk) begin : miss_ready_flags
        integer i;
        if (rst) begin
            miss_ready <= {MISS_SLOTS{1'b0}};
        end else begin
            for (i = 0; i < MISS_SLOTS; i = i + 1) begin
                if (park_now && park_slot == i[3:0] && !(pop_now && pop_slot == i[3:0]))
                    miss_ready[i] <= miss_state[i] == MISS_FILLED || (w_fill && w_client == i[3:0]);
                else if (pop_now && pop_slot == i[3:0] && !(park_now && park_slot == i[3:0]))
                    miss_ready[i] <= (miss_state[i] == MISS_FILLED || (w_fill && w_client == i[3:0])) && miss_count[i] != 4'd1;
                else
                    miss_ready[i] <= (miss_state[i] == MISS_FILLED || (w_fill && w_client == i[3:0])) && miss_count[i] != 4'd0;
            end
        end
    end

    always @(posedge clk) begin : miss_counts
        integer i;
        if (rst) begin
            for (i = 0; i < MISS_SLOTS; i = i + 1) begin
                miss_count[i] <= 4'd0;
                miss_drain[i] <= 2'd0;
            end
        end else begin
            for (i = 0; i < MISS_SLOTS; i = i + 1) begin
                if (park_now && park_slot == i[3:0] && !(pop_now && pop_slot == i[3:0]))
                    miss_count[i] <= park_alloc ? 4'd1 : miss_count[i] + 4'd1;
                else if (pop_now && pop_slot == i[3:0] && !(park_now && park_slot == i[3:0]))
                    miss_count[i] <= miss_count[i] - 4'd1;
                if (pop_now && pop_slot == i[3:0] && miss_count[i] == 4'd1 && !(park_now && park_slot == i[3:0]))
                    miss_drain[i] <= 2'd3;
                else if (miss_drain[i] != 2'd0)
                    miss_drain[i] <= miss_drain[i] - 2'd1;
            end
        end
    end

    always @(posedge clk) begin : miss_heads
        integer i;
        for (i = 0; i < MISS_SLOTS; i = i + 1) begin
            if (park_now && park_slot == i[3:0]) begin
                if (park_alloc || miss_count[i] == 4'd0 || (pop_now && pop_slot == i[3:0] && miss_count[i] == 4'd1))
                    miss_head[i] <= park_client;
                else if (pop_now && pop_slot == i[3:0])
                    miss_head[i] <= pop_next;
            end else if (pop_now && pop_slot == i[3:0]) begin
                miss_head[i] <= pop_next;
            end
        end
        if (park_now && !park_alloc)
            park_next[park_tail] <= park_client;
    end

    // Overflow and high-water mark
    // A park that allocates a slot still in use has found all twelve taken and
    // overwrites a live entry. Both results are registered twice to keep them
    // off the park and allocation paths.
    reg  [MISS_SLOTS-1:0] miss_taken;
    reg  [3:0]            miss_occupancy;
    reg                   overflow_hit;
    reg  [3:0]            occupancy_sum;

    integer slot, entry;
    always @(*) begin
        occupancy_sum = 4'd0;
        for (slot = 0; slot < MISS_SLOTS; slot = slot + 1)
            occupancy_sum = occupancy_sum + {3'd0, miss_taken[slot]};
    end

    always @(posedge clk) begin
        if (rst) begin
            miss_taken <= {MISS_SLOTS{1'b0}};
            miss_occupancy <= 4'd0;
            overflow_hit <= 1'b0;
            miss_overflow <= 1'b0;
            miss_peak <= 4'd0;
        end else begin
            for (entry = 0; entry < MISS_SLOTS; entry = entry + 1)
                miss_taken[entry] <= miss_state[entry] != MISS_FREE;
            miss_occupancy <= occupancy_sum;
            overflow_hit <= park_alloc && miss_state[park_slot] != MISS_FREE;
            if (overflow_hit)
                miss_overflow <= 1'b1;
            if (miss_occupancy > miss_peak)
                miss_peak <= miss_occupancy;
        end
    end

    // ======================================================================
    // LINE BUFFER
    // ======================================================================

    wire [287:0] writeback_read_line;

    always @(posedge clk) begin
        if (rst) begin
            line_state <= LINE_FREE;
            line_inflight <= 1'b0;
            line_pairs <= 2'd0;
        end else begin
            if (fill_issue)
                line_inflight <= 1'b1;
            if (h_valid && h_fill && !h_fill_go)
                line_inflight <= 1'b0;
            if (w_fill) begin
                line_state <= LINE_FREE;
                line_inflight <= 1'b0;
            end else if (new_copy) begin
                line_state <= LINE_READY;
                line_slot <= new_slot;
                line_target <= new_target;
                line_line <= writeback_read_line;
            end else if (sram_restart && line_state == LINE_ASM) begin
                line_state <= LINE_FREE;
            end else if (ret_take) begin
                if (ret_pair == 2'd0) begin
                    line_state <= LINE_ASM;
                    line_slot <= ret_slot;
                    line_pairs <= 2'd1;
                    line_line[71:0] <= ret_data[71:0];
                end else if (line_state == LINE_ASM && ret_slot == line_slot && ret_pair == line_pairs) begin
                    line_pairs <= line_pairs + 2'd1;
                    case (ret_pair)
                        2'd1: line_line[143:72] <= ret_data[71:0];
                        2'd2: line_line[215:144] <= ret_data[71:0];
                        default: line_line[287:216] <= ret_data[71:0];
                    endcase
                    if (ret_pair == 2'd3) begin
                        line_state <= ret_last ? LINE_READY : LINE_FREE;
                        line_target <= ret_target;
                    end
                end else begin
                    line_state <= LINE_FREE;
                end
            end
        end
    end

    // ======================================================================
    // WRITEBACK QUEUE
    // ======================================================================

    wire        writeback_push = w_valid && w_write;
    wire        wb_accept = wb_valid && wb_ready;
    // A confirmation from an older epoch is dropped, so after a restart only
    // a line sent again under the new epoch leaves the queue.
    wire        writeback_pop = done_valid && done_slot == {sram_epoch, writeback_head[3:0]} && writeback_count != 5'd0;

    // Two block RAM copies give the SRAM path and the fill path their own
    // read port. The send copy is read from writeback_send, which holds
    // still through phases 1 to 4. The fill copy is read from
    // new_queue_slot, so a copy waits one cycle more than a lookup
    // (new_copy_ready) for the RAM output to show that slot. A slot that a
    // lookup finds is live, so it is never the one being pushed.
    // The next phase is formed in one place and registered. Phase 0
    // selects no word, so the header is ORed into the data word instead of
    // selected.
    wire       send_hold = wb_valid && !wb_accept;
    wire       send_start = !send_hold && writeback_phase == 3'd0 && !writeback_rewind && !sram_restart &&
                            writeback_send != writeback_tail && wb_level <= 5'd10;
    reg  [2:0] send_phase_next;
    always @(*) begin
        if (send_hold)
            send_phase_next = writeback_phase;
        else if (writeback_phase == 3'd0)
            send_phase_next = send_start ? 3'd1 : 3'd0;
        else if (writeback_phase == 3'd4)
            send_phase_next = 3'd0;
        else
            send_phase_next = writeback_phase + 3'd1;
    end

    wire [287:0] send_line;
    ram_sdp #(.WIDTH(288), .DEPTH_LOG2(4), .OLD_DATA_ON_COLLISION(0)) writeback_lines_send (
        .wr_clk(clk), .wr_en(writeback_push), .wr_addr(writeback_tail[3:0]), .wr_data(w_line),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(writeback_send[3:0]), .rd_data(send_line)
    );
    reg [71:0] send_word;
    always @(*)
        case (writeback_phase)
            3'd1: send_word = send_line[71:0];
            3'd2: send_word = send_line[143:72];
            3'd3: send_word = send_line[215:144];
            3'd4: send_word = send_line[287:216];
            default: send_word = 72'd0;
        endcase

    ram_sdp #(.WIDTH(288), .DEPTH_LOG2(4), .OLD_DATA_ON_COLLISION(0)) writeback_lines_fill (
        .wr_clk(clk), .wr_en(writeback_push), .wr_addr(writeback_tail[3:0]), .wr_data(w_line),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(new_queue_slot), .rd_data(writeback_read_line)
    );

    // The level is registered, because its synchronizer in clk_sram must not see
    // the subtractor settle.
    reg writeback_half;

    always @(posedge clk) begin
        if (rst)
            writeback_half <= 1'b0;
        else
            writeback_half <= writeback_count >= 5'd8;
    end

    assign wb_urgent = writeback_half;

    always @(posedge clk) begin
        if (rst)
            writeback_room <= 1'b0;
        else
            writeback_room <= writeback_room_next;
    end

    always @(posedge clk) begin : writeback_queue
        integer i;
        if (rst) begin
            writeback_tail <= 5'd0;
            writeback_head <= 5'd0;
            writeback_lookup <= 16'd0;
        end else begin
            if (writeback_push)
                writeback_tail <= writeback_tail + 5'd1;
            if (writeback_pop)
                writeback_head <= writeback_head + 5'd1;
            for (i = 0; i < 16; i = i + 1) begin
                if (writeback_push && writeback_tail[3:0] == i[3:0])
                    writeback_lookup[i] <= 1'b1;
                else if (writeback_pop && writeback_head[3:0] == i[3:0])
                    writeback_lookup[i] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (writeback_push)
            writeback_index[writeback_tail[3:0]] <= w_target;
    end

    wire [15:0] send_index;
    ram_sdp_lut #(.WIDTH(16), .DEPTH_LOG2(4)) writeback_index_send (
        .clk(clk), .wr_en(writeback_push), .wr_addr(writeback_tail[3:0]), .wr_data(w_target),
        .rd_addr(writeback_send[3:0]), .rd_data(send_index)
    );

    // Send to the SRAM side, one header and four data entries a line
    // A line is always sent whole, so a rewind after an SRAM-side reset waits
    // for the line boundary and the SRAM side can drop a torn line.
    always @(posedge clk) begin
        if (rst) begin
            writeback_send <= 5'd0;
            writeback_phase <= 3'd0;
            writeback_rewind <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            if (sram_restart)
                writeback_rewind <= 1'b1;
            writeback_phase <= send_phase_next;
            if (send_hold) begin
                wb_valid <= 1'b1;
            end else if (writeback_phase == 3'd0) begin
                wb_valid <= send_start;
                if (writeback_rewind || sram_restart) begin
                    writeback_send <= writeback_head;
                    writeback_rewind <= 1'b0;
                end
            end else begin
                wb_valid <= 1'b1;
                if (writeback_phase == 3'd4)
                    writeback_send <= writeback_send + 5'd1;
            end
        end
    end

    // Header or data word of the line
    wire [71:0] send_header = {50'd0, sram_epoch, writeback_send[3:0], send_index};

    always @(posedge clk) begin
        if (!send_hold && (writeback_phase != 3'd0 || send_start))
            wb_data <= {writeback_phase == 3'd0, send_word | (writeback_phase == 3'd0 ? send_header : 72'd0)};
    end

endmodule
