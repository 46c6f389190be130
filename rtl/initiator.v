// Connect-and-stream initiator of one port, the only writer of send state.
/* verilator lint_off UNUSEDPARAM */
module initiator #(
    parameter PORT = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk_engine,
    input  wire         rst_engine,

    // DESCRIPTOR QUEUE
    input  wire         desc_valid,
    output reg          desc_ready,
    input  wire [15:0]  desc_target,
    input  wire [14:0]  desc_len,
    input  wire [31:0]  desc_msgid,
    input  wire [6:0]   desc_first,
    input  wire [6:0]   desc_last,
    input  wire         desc_bad,
    input  wire         desc_empty,     // bad descriptor without blocks

    // REPLAY BUFFER
    output wire         rd_en,
    output wire [11:0]  rd_addr,
    input  wire [63:0]  rd_data,
    output reg          bt_rd_en,
    output reg  [6:0]   bt_rd_block,
    input  wire [41:0]  bt_rd_entry,
    output reg          bt_slot_valid,
    output reg  [6:0]   bt_slot_block,
    output reg  [6:0]   bt_slot_value,
    output reg          bt_ilink_valid,
    output reg  [6:0]   bt_ilink_block,
    output reg  [6:0]   bt_ilink_next,
    output reg          free_valid,
    output reg  [6:0]   free_block,

    // CONTEXT CLIENT
    output reg          op_valid,
    input  wire         op_ready,
    output reg          op_prio,
    output reg  [2:0]   op_code,
    output reg  [15:0]  op_target,
    output reg  [255:0] op_args,
    input  wire         res_valid,
    input  wire [3:0]   res_status,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   res_flags,
    input  wire [31:0]  res_aux,
    input  wire [255:0] res_ctx,
    /* verilator lint_on UNUSEDSIGNAL */

    // MAC TRANSMIT
    output reg          txi_valid,
    input  wire         txi_ready,
    output reg  [47:0]  txi_dst_mac,
    output reg  [31:0]  txi_dst_ip,
    output reg  [15:0]  txi_dst_port,
    output reg  [191:0] txi_thdr,
    output reg  [10:0]  txi_len,
    output reg  [15:0]  txi_sum,
    output wire         txi_pay_valid,
    input  wire         txi_pay_ready,
    output wire [63:0]  txi_pay_data,
    output wire         txi_pay_last,

    // MAC RECEIVE
    input  wire         rxa_valid,
    output reg          rxa_ready,
    input  wire [47:0]  rxa_src_mac,
    input  wire [31:0]  rxa_src_ip,
    input  wire [15:0]  rxa_src_port,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [191:0] rxa_thdr,
    /* verilator lint_on UNUSEDSIGNAL */

    // SETTINGS
    input  wire [23:0]  retx_timeout_cycles,
    input  wire [3:0]   retry_limit,
    input  wire         port_link_up,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   coarse_time,    // send idle limit is applied by the cache
    /* verilator lint_on UNUSEDSIGNAL */

    // COMPLETIONS
    output reg          cpl_valid,
    input  wire         cpl_ready,
    output reg  [31:0]  cpl_msgid,
    output reg  [15:0]  cpl_target,
    output reg  [15:0]  cpl_len,
    output reg          cpl_status,
    output reg  [7:0]   cpl_reason,

    // COUNTERS
    output reg  [31:0]  cnt_replays,
    output reg  [31:0]  cnt_ignored,
    output reg  [31:0]  cnt_parity
);

    localparam [2:0] OP_SEND = 3'd1, OP_ACK = 3'd2, OP_REJECT = 3'd3, OP_TIMEOUT = 3'd4;

    localparam [3:0] ST_OK = 4'd0, ST_REPLAY = 4'd2, ST_WINDOW = 4'd3, ST_FAILED = 4'd4,
                     ST_DISABLED = 4'd10, ST_ECC = 4'd11;

    localparam [7:0] RSN_TIMEOUT = 8'd1, RSN_LINK = 8'd2, RSN_CONTEXT = 8'd3,
                     RSN_BAD = 8'd5, RSN_DISABLED = 8'd6;

    localparam [1:0] JOB_SEND = 2'd0, JOB_ACK = 2'd1, JOB_REJECT = 2'd2, JOB_TIMEOUT = 2'd3;

    localparam [1:0] FREE_ACK = 2'd0, FREE_ALL = 2'd1, FREE_MSG = 2'd2;

    localparam [5:0]
        S_IDLE      = 6'd0,
        S_LOAD      = 6'd1,
        S_STORE     = 6'd2,
        S_RX_FIND   = 6'd3,
        S_RX_CHECK  = 6'd4,
        S_AWALK0    = 6'd5,
        S_AWALK     = 6'd6,
        S_RES       = 6'd8,
        S_RESULT    = 6'd9,
        S_FREE0     = 6'd10,
        S_FREE_RD   = 6'd11,
        S_FREE_ACT  = 6'd12,
        S_FREE_MT0  = 6'd13,
        S_FREE_MT1  = 6'd14,
        S_FREE_MT2  = 6'd15,
        S_FREE_CPL  = 6'd16,
        S_FREE_END  = 6'd17,
        S_DESC      = 6'd18,
        S_DSLOT0    = 6'd19,
        S_DSLOT     = 6'd20,
        S_DRES      = 6'd21,
        S_DENTRY    = 6'd22,
        S_TIMER     = 6'd23,
        S_FCHECK    = 6'd24,
        S_FWALK     = 6'd25,
        S_FPROBE    = 6'd26,
        S_FMT0      = 6'd27,
        S_FMT1      = 6'd28,
        S_FMT2      = 6'd29,
        S_FHDR      = 6'd30,
        S_ACK_DONE  = 6'd31,
        S_MSG_CPL   = 6'd32,
        S_CLEAR     = 6'd33;

    reg  [5:0]  state;
    reg  [5:0]  ret_state;
    reg  [2:0]  step;
    reg  [1:0]  job;

    // ENTRY WORKING COPY
    reg  [6:0]  e_idx;
    reg  [15:0] e_target;
    reg  [47:0] e_peer_mac;
    reg  [15:0] e_peer_udp;
    reg  [31:0] e_peer_ip;
    reg  [15:0] e_peer_index;
    reg  [3:0]  e_send_conn;
    reg  [11:0] e_target_gen;
    reg  [23:0] e_una;
    reg  [7:0]  e_window;
    reg  [6:0]  e_head;
    reg         e_head_par;
    reg  [6:0]  e_cur_block;
    reg  [23:0] e_cur_seq;
    reg         e_cur_valid;
    reg  [7:0]  e_sent;         // blocks from head to cursor
    reg  [3:0]  e_retry;
    reg         e_connect;      // next frame is CONNECT_DATA
    reg         e_probe;        // zero-length frame owed to a closed window
    reg         e_new;
    reg         e_remove;
    reg         e_restart;
    reg         e_fresh;        // working copy matches the stored entry e_idx

    // ENTRY TABLE
    reg         ent_wr_en;
    reg  [8:0]  ent_wr_addr;
    reg  [71:0] ent_wr_data;
    reg         ent_rd_en;
    reg  [8:0]  ent_rd_addr;
    wire [71:0] ent_rd_data;

    // The sequencer never reads the entry or message table in the cycle it
    // writes it, so neither needs the collision bypass.
    ram_sdp #(.WIDTH(72), .DEPTH_LOG2(9), .OLD_DATA_ON_COLLISION(0)) entries (
        .wr_clk  (clk_engine),
        .wr_en   (ent_wr_en),
        .wr_addr (ent_wr_addr),
        .wr_data (ent_wr_data),
        .rd_clk  (clk_engine),
        .rd_en   (ent_rd_en),
        .rd_addr (ent_rd_addr),
        .rd_data (ent_rd_data)
    );

    wire [71:0] ent_word0 = {e_peer_mac, e_peer_udp, e_send_conn, e_connect, e_cur_valid, e_head_par, e_probe};
    wire [71:0] ent_word1 = {e_peer_ip, e_peer_index, e_una};
    wire [71:0] ent_word2 = {e_cur_seq, e_target_gen, e_window, e_head, e_cur_block, e_sent, e_retry, 2'b00};
    wire [71:0] ent_word3 = {56'd0, e_target};

    // ENTRY STATUS
    // Valid and sendable bits are kept in rows of eight in distributed RAM, a
    // copy for each reader, with a flop per row that is set while the row holds
    // a set bit. The RAM has no reset, so S_CLEAR sweeps it after reset, and the
    // timers and the sendable scan are held until the sweep has ended.
    wire        clearing = state == S_CLEAR;
    reg  [3:0]  clear_row;
    reg  [15:0] rows_valid;
    reg  [15:0] rows_sendable;
    wire        status_wr  = clearing || (state == S_STORE && step == 3'd0);
    wire [3:0]  status_row = clearing ? clear_row : e_idx[6:3];
    wire [7:0]  status_valid;
    wire [7:0]  status_sendable;

    // MESSAGE TABLE
    // Three words per slot: message id, {target, length}, bits 15:8 of the
    // message sequence.
    // A message's slot is its last block, which stays held until the message
    // completes, so slots need no free list of their own.
    reg         msg_wr_en;
    reg  [8:0]  msg_wr_addr;
    reg  [31:0] msg_wr_data;
    reg         msg_rd_en;
    reg  [8:0]  msg_rd_addr;
    wire [31:0] msg_rd_data;

    ram_sdp #(.WIDTH(32), .DEPTH_LOG2(9), .OLD_DATA_ON_COLLISION(0)) messages (
        .wr_clk  (clk_engine),
        .wr_en   (msg_wr_en),
        .wr_addr (msg_wr_addr),
        .wr_data (msg_wr_data),
        .rd_clk  (clk_engine),
        .rd_en   (msg_rd_en),
        .rd_addr (msg_rd_addr),
        .rd_data (msg_rd_data)
    );

    // TARGET LOOKUP
    reg         cam_start;
    reg  [15:0] cam_key;
    wire        cam_busy;
    wire        cam_hit;
    wire [6:0]  cam_hit_index;
    wire [6:0]  cam_free_index;
    reg         cam_wr_en;

    ini_cam lookup (
        .clk        (clk_engine),
        .rst        (rst_engine),
        .start      (cam_start),
        .key        (cam_key),
        .valid_wr   (status_wr),
        .valid_row  (status_row),
        .valid_data (status_valid),
        .rows_valid (rows_valid),
        .busy       (cam_busy),
        .hit        (cam_hit),
        .hit_index  (cam_hit_index),
        .free_index (cam_free_index),
        .wr_en      (cam_wr_en),
        .wr_index   (e_idx),
        .wr_key     (e_target)
    );

    // RETRANSMIT TIMERS
    reg         tmr_restart;
    reg         tmr_take;
    reg         expiry_turn;    // an ack or reject was taken last
    reg         frame_turn;     // an ack or reject was taken since the last frame
    wire        tmr_expired;
    wire [6:0]  tmr_index;

    ini_timer timers (
        .clk           (clk_engine),
        .rst           (rst_engine || clearing),
        .timeout       (retx_timeout_cycles),
        .valid_wr      (status_wr),
        .valid_row     (status_row),
        .valid_data    (status_valid),
        .restart       (tmr_restart),
        .restart_index (e_idx),
        .expired       (tmr_expired),
        .expired_index (tmr_index),
        .take          (tmr_take)
    );

    // PAYLOAD STREAM
    reg         strm_start;
    reg  [34:0] f_blocks;
    reg  [10:0] f_len;
    wire        strm_busy;
    wire [6:0]  strm_entry;

    ini_stream stream (
        .clk          (clk_engine),
        .rst          (rst_engine),
        .start        (strm_start),
        .start_entry  (e_idx),
        .start_blocks (f_blocks),
        .start_len    (f_len),
        .busy         (strm_busy),
        .entry        (strm_entry),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .pay_valid    (txi_pay_valid),
        .pay_ready    (txi_pay_ready),
        .pay_data     (txi_pay_data),
        .pay_last     (txi_pay_last)
    );

    // BLOCK ENTRY FIELDS
    wire        bt_committed = bt_rd_entry[41];
    wire        bt_last      = bt_rd_entry[40];
    wire [6:0]  bt_slot      = bt_rd_entry[39:33];
    wire [15:0] bt_sum       = bt_rd_entry[32:17];
    wire [8:0]  bt_len       = bt_rd_entry[16:8];
    wire        bt_next_ok   = bt_rd_entry[7];
    wire [6:0]  bt_next      = bt_rd_entry[6:0];

    // SENDABLE SCAN
    reg  [6:0]  scan;
    reg         pick_valid;
    reg  [6:0]  pick;
    reg         pick_take;

    wire [7:0]  scan_row;
    wire [7:0]  scan_group = scan_row & (8'hff << scan[2:0]);

    function [2:0] first_set;
        input [7:0] bits;
        integer i;
        begin
            first_set = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (bits[i])
                    first_set = i[2:0];
        end
    endfunction

    wire tx_idle     = rows_sendable == 16'd0 && !strm_busy && !txi_valid;
    wire frame_ready = pick_valid && !strm_busy && !txi_valid;
    wire ack_gives_turn = frame_ready && frame_turn;

    // IDLE PORT
    // A SEND gets fill priority only after reset or 512 cycles with nothing to
    // send and no SEND issued. A loaded port that runs dry between frames for a
    // moment would otherwise share the priority and delay an idle port's fill.
    localparam [9:0] IDLE_PRIO_CYCLES = 10'd512;
    reg  [9:0] idle_cycles;
    wire       idle_port = idle_cycles == IDLE_PRIO_CYCLES;

    always @(posedge clk_engine) begin
        if (rst_engine)
            idle_cycles <= IDLE_PRIO_CYCLES;
        else if (!tx_idle || (op_valid && op_code == OP_SEND))
            idle_cycles <= 10'd0;
        else if (!idle_port)
            idle_cycles <= idle_cycles + 10'd1;
    end

    // RECEIVED HEADER
    reg  [3:0]  r_opcode;
    reg  [3:0]  r_conn;
    reg  [11:0] r_gen;
    reg  [23:0] r_ack;
    reg  [7:0]  r_window;
    reg  [11:0] r_echo_gen;
    reg  [47:0] r_src_mac;
    reg  [31:0] r_src_ip;
    reg  [15:0] r_src_port;
    reg         r_match;        // source and connection agree with the working copy
    reg         r_no_entry;     // ack of a target without an in-flight entry

    // ACK WALK
    reg  [6:0]  wk_block;
    reg  [23:0] wk_left;        // bytes from the walk position to the ack
    reg  [7:0]  wk_count;
    reg  [7:0]  new_head;       // [7] valid

    // CONTEXT RESULT
    reg  [3:0]  r_status;
    reg  [1:0]  r_flags;
    reg  [30:0] r_aux;
    reg  [47:0] c_peer_mac;
    reg  [15:0] c_peer_udp;
    reg  [31:0] c_peer_ip;
    reg  [15:0] c_peer_index;
    reg  [3:0]  c_send_conn;
    reg  [23:0] c_una;
    reg  [11:0] c_target_gen;
    reg  [7:0]  c_window;
    reg  [6:0]  c_head;

    // DESCRIPTOR
    reg  [15:0] d_target;
    reg  [14:0] d_len;
    reg  [31:0] d_msgid;
    reg  [6:0]  d_first;
    reg  [6:0]  d_last;
    reg         d_bad;
    reg         d_empty;

    // FREE WALK
    reg  [1:0]  fw_mode;
    reg  [7:0]  fw_reason;
    reg         fw_guard;
    reg  [6:0]  fw_block;
    reg  [7:0]  fw_left;
    reg  [6:0]  fw_slot;
    reg         fw_next_ok;
    reg  [6:0]  fw_next;

    // FRAME
    reg  [2:0]  f_limit;
    reg  [2:0]  limit_ahead;    // frame limit of the current window, one cycle old
    reg  [2:0]  f_count;
    reg  [18:0] f_sum;          // folded into ones' complement at the header
    reg  [6:0]  f_slot;
    reg         f_last;
    reg  [31:0] f_msgid;
    reg  [7:0]  f_msg_seq;      // bits 15:8 of the message's first sequence
    reg  [6:0]  f_next_block;
    reg         f_next_valid;

    reg         serve_frame;    // alternates descriptors and frames

    function [15:0] oc_add;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] s;
        begin
            s      = {1'b0, a} + {1'b0, b};
            oc_add = s[15:0] + {15'd0, s[16]};
        end
    endfunction

    // A frame cut short by the window waits for an ack while bytes are in flight, unless
    // half the window is open, so window edges do not split a message into short frames.
    function room;
        input [7:0] window;
        input [7:0] sent;
        reg   [7:0] open;
        begin
            open = window - sent;
            room = sent < window && (open >= 8'd5 || sent == 8'd0 || open >= {1'b0, window[7:1]});
        end
    endfunction

    // WINDOW TEST
    // The test is kept in a register, so its carry chains stay off the status rows.
    // Every write of e_window or e_sent loads it with the test of the new values.
    // ack_room and frame_room are two-cycle paths. They are read in S_FREE_END and at
    // the S_FHDR handshake, at least four cycles after their operands last change.
    // The frame limit is registered the same way and read in S_FCHECK, which every
    // path enters at least one cycle after the last write of e_window or e_sent.
    wire [7:0]  window_room = e_window - e_sent;
    wire        room_now    = room(e_window, e_sent);
    reg         e_room_ok;      // room_now of the previous cycle or of the values just written
    reg  [7:0]  ack_sent;       // e_sent after the ack
    reg         ack_room;
    reg  [7:0]  frame_sent;     // e_sent after the frame
    reg         frame_room;

    wire        wk_hit      = wk_left[23:9] == 15'd0 && wk_left[8:0] == bt_len;
    wire        e_sendable  = (e_cur_valid && e_room_ok) || e_probe;
    // Frame and message both start on a block boundary, and the low bytes never borrow.
    wire [7:0]  f_offset    = e_cur_seq[15:8] - f_msg_seq;

    // STATUS ROWS
    wire [7:0]  valid_row;      // row of e_idx
    wire [7:0]  sendable_row;
    wire [7:0]  entry_bit = 8'd1 << e_idx[2:0];

    assign status_valid    = clearing ? 8'd0 :
                             e_remove ? valid_row & ~entry_bit : valid_row | entry_bit;
    assign status_sendable = clearing ? 8'd0 :
                             !e_remove && e_sendable ? sendable_row | entry_bit : sendable_row & ~entry_bit;

    ram_sdp_lut #(.WIDTH(16), .DEPTH_LOG2(4)) status_rows (
        .clk     (clk_engine),
        .wr_en   (status_wr),
        .wr_addr (status_row),
        .wr_data ({status_sendable, status_valid}),
        .rd_addr (e_idx[6:3]),
        .rd_data ({sendable_row, valid_row})
    );

    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(4)) scan_rows (
        .clk     (clk_engine),
        .wr_en   (status_wr),
        .wr_addr (status_row),
        .wr_data (status_sendable),
        .rd_addr (scan[6:3]),
        .rd_data (scan_row)
    );

    // BLOCK TABLE READS
    // Walks read the next block straight from the entry just returned, which
    // follows a chain at one block per cycle. A read past the end is harmless.
    // The read is steered by two flags set on entry to the reading states,
    // because the table's own read path leaves no room for a state decode.
    reg         rd_fixed;       // read rd_block this cycle
    reg         rd_follow;      // read the next block of the entry returned
    reg  [6:0]  rd_block;

    always @* begin
        bt_rd_en    = rd_fixed || (rd_follow && bt_next_ok);
        bt_rd_block = rd_follow ? bt_next : rd_block;
    end

    // MAIN SEQUENCER
    always @(posedge clk_engine) begin
        if (rst_engine) begin
            state          <= S_CLEAR;
            clear_row      <= 4'd0;
            rows_valid     <= 16'd0;
            rows_sendable  <= 16'd0;
            ret_state      <= S_IDLE;
            step           <= 3'd0;
            job            <= JOB_SEND;
            desc_ready     <= 1'b0;
            rxa_ready      <= 1'b0;
            op_valid       <= 1'b0;
            op_prio        <= 1'b0;
            op_code        <= 3'd0;
            op_target      <= 16'd0;
            op_args        <= 256'd0;
            txi_valid      <= 1'b0;
            cpl_valid      <= 1'b0;
            bt_slot_valid  <= 1'b0;
            bt_ilink_valid <= 1'b0;
            free_valid     <= 1'b0;
            ent_wr_en      <= 1'b0;
            ent_rd_en      <= 1'b0;
            msg_wr_en      <= 1'b0;
            msg_rd_en      <= 1'b0;
            cam_start      <= 1'b0;
            cam_wr_en      <= 1'b0;
            tmr_restart    <= 1'b0;
            tmr_take       <= 1'b0;
            expiry_turn    <= 1'b0;
            frame_turn     <= 1'b0;
            strm_start     <= 1'b0;
            scan           <= 7'd0;
            pick_valid     <= 1'b0;
            pick           <= 7'd0;
            pick_take      <= 1'b0;
            rd_fixed       <= 1'b0;
            rd_follow      <= 1'b0;
            rd_block       <= 7'd0;
            serve_frame    <= 1'b0;
            e_new          <= 1'b0;
            e_remove       <= 1'b0;
            e_restart      <= 1'b0;
            e_fresh        <= 1'b0;
            cnt_replays    <= 32'd0;
            cnt_ignored    <= 32'd0;
            r_no_entry     <= 1'b0;
            cnt_parity     <= 32'd0;
        end else begin
            desc_ready     <= 1'b0;
            rxa_ready      <= 1'b0;
            bt_slot_valid  <= 1'b0;
            bt_ilink_valid <= 1'b0;
            free_valid     <= 1'b0;
            ent_wr_en      <= 1'b0;
            ent_rd_en      <= 1'b0;
            msg_wr_en      <= 1'b0;
            msg_rd_en      <= 1'b0;
            cam_start      <= 1'b0;
            cam_wr_en      <= 1'b0;
            tmr_restart    <= 1'b0;
            tmr_take       <= 1'b0;
            strm_start     <= 1'b0;
            pick_take      <= 1'b0;
            rd_fixed       <= 1'b0;
            rd_follow      <= 1'b0;

            // The compare is registered every cycle. Both operands are settled at
            // least two cycles before S_RX_CHECK reads it.
            r_match <= r_src_mac == e_peer_mac && r_src_ip == e_peer_ip &&
                       r_src_port == e_peer_udp && r_conn == e_send_conn;

            e_room_ok  <= room_now;
            ack_sent   <= e_sent >= wk_count ? e_sent - wk_count : 8'd0;
            ack_room   <= room(c_window, ack_sent);
            frame_sent <= e_sent + {5'd0, f_count};
            frame_room <= room(e_window, frame_sent);
            limit_ahead <= window_room > 8'd5 ? 3'd5 : window_room[2:0];

            if (status_wr) begin
                rows_valid[status_row]    <= status_valid != 8'd0;
                rows_sendable[status_row] <= status_sendable != 8'd0;
            end

            // SENDABLE SCAN
            // While a pick is held the scan stays on its row.
            if (pick_take || (pick_valid && !scan_row[pick[2:0]])) begin
                pick_valid <= 1'b0;
                if (pick_take)
                    scan <= pick + 7'd1;
            end else if (!pick_valid && !clearing) begin
                if (scan_group != 8'd0) begin
                    pick_valid <= 1'b1;
                    pick       <= {scan[6:3], first_set(scan_group)};
                end else begin
                    scan <= {scan[6:3] + 4'd1, 3'd0};
                end
            end

            // The priority is dropped in the cycle after the request, because
            // the cache reads it only with op_valid or at acceptance, and
            // op_ready reached its reset input too late for clk_engine.
            if (!op_valid)
                op_prio <= 1'b0;

            case (state)

            // STATUS SWEEP
            S_CLEAR: begin
                clear_row <= clear_row + 4'd1;
                if (clear_row == 4'd15)
                    state <= S_IDLE;
            end

            // DISPATCH
            // An expiry and an ack or reject that wait together are taken in
            // turn, so a due expiry waits for at most one ack or reject job.
            // A ready frame also goes before the next ack or reject, so acks
            // arriving back to back cannot hold a resend back. While an ack
            // waits for that frame, nothing else goes ahead of the ack, because
            // the frame can still carry bytes the ack covers.
            S_IDLE: begin
                if (rxa_valid && !(tmr_expired && expiry_turn) && !ack_gives_turn) begin
                    expiry_turn <= 1'b1;
                    frame_turn  <= 1'b1;
                    rxa_ready  <= 1'b1;
                    r_opcode   <= rxa_thdr[3:0];
                    r_conn     <= rxa_thdr[11:8];
                    r_gen      <= {rxa_thdr[51:48], rxa_thdr[63:56]};
                    r_ack      <= {rxa_thdr[95:88], rxa_thdr[103:96], rxa_thdr[111:104]};
                    r_window   <= rxa_thdr[119:112];
                    r_echo_gen <= {rxa_thdr[131:128], rxa_thdr[143:136]};
                    r_src_mac  <= rxa_src_mac;
                    r_src_ip   <= rxa_src_ip;
                    r_src_port <= rxa_src_port;
                    cam_start  <= 1'b1;
                    cam_key    <= {rxa_thdr[23:16], rxa_thdr[31:24]};
                    job        <= rxa_thdr[3:0] == 4'd4 ? JOB_REJECT : JOB_ACK;
                    state      <= S_RX_FIND;
                end else if (tmr_expired && !(rxa_valid && !expiry_turn)) begin
                    expiry_turn <= 1'b0;
                    tmr_take  <= 1'b1;
                    job       <= JOB_TIMEOUT;
                    e_idx     <= tmr_index;
                    ret_state <= S_TIMER;
                    step      <= 3'd0;
                    state     <= S_LOAD;
                end else if (desc_valid && !(rxa_valid && ack_gives_turn) && (!serve_frame || !frame_ready)) begin
                    desc_ready  <= 1'b1;
                    serve_frame <= 1'b1;
                    d_target    <= desc_target;
                    d_len       <= desc_len;
                    d_msgid     <= desc_msgid;
                    d_first     <= desc_first;
                    d_last      <= desc_last;
                    d_bad       <= desc_bad;
                    d_empty     <= desc_empty;
                    job         <= JOB_SEND;
                    state       <= S_DESC;
                end else if (frame_ready) begin
                    serve_frame <= 1'b0;
                    frame_turn  <= 1'b0;
                    pick_take   <= 1'b1;
                    e_idx       <= pick;
                    ret_state   <= S_FCHECK;
                    step        <= 3'd0;
                    state       <= S_LOAD;
                    if (e_fresh && pick == e_idx) begin
                        e_new     <= 1'b0;
                        e_restart <= 1'b0;
                        rd_fixed  <= 1'b1;
                        rd_block  <= e_cur_block;
                        state     <= S_FCHECK;
                    end
                end
            end

            // ENTRY LOAD AND STORE
            S_LOAD: begin
                step <= step + 3'd1;
                if (step < 3'd4) begin
                    ent_rd_en   <= 1'b1;
                    ent_rd_addr <= {e_idx, step[1:0]};
                end
                case (step)
                    3'd2: {e_peer_mac, e_peer_udp, e_send_conn, e_connect, e_cur_valid, e_head_par, e_probe} <= ent_rd_data;
                    3'd3: {e_peer_ip, e_peer_index, e_una} <= ent_rd_data;
                    3'd4: {e_cur_seq, e_target_gen, e_window, e_head, e_cur_block, e_sent, e_retry} <= ent_rd_data[71:2];
                    3'd5: begin
                        e_target  <= ent_rd_data[15:0];
                        e_new     <= 1'b0;
                        e_remove  <= 1'b0;
                        e_restart <= 1'b0;
                        e_fresh   <= 1'b1;
                        rd_fixed  <= ret_state == S_FCHECK;
                        rd_block  <= e_cur_block;
                        state     <= ret_state;
                    end
                    default: ;
                endcase
            end

            S_STORE: begin
                step        <= step + 3'd1;
                ent_wr_en   <= !e_remove;
                ent_wr_addr <= {e_idx, step[1:0]};
                case (step[1:0])
                    2'd0: ent_wr_data <= ent_word0;
                    2'd1: ent_wr_data <= ent_word1;
                    2'd2: ent_wr_data <= ent_word2;
                    default: ent_wr_data <= ent_word3;
                endcase
                if (step == 3'd0) begin
                    cam_wr_en   <= e_new;
                    // a removal also cancels the entry's timer
                    tmr_restart <= e_restart || e_remove;
                    if (!e_remove && e_sendable && rows_sendable == 16'd0 && !pick_valid)
                        scan <= e_idx;
                end
                if (step == 3'd3) begin
                    e_fresh <= !e_remove;
                    state   <= S_IDLE;
                end
            end

            // ACK AND REJECT
            S_RX_FIND: begin
                if (!cam_start && !cam_busy) begin
                    if (cam_hit && (r_opcode == 4'd3 || r_opcode == 4'd4)) begin
                        e_idx     <= cam_hit_index;
                        ret_state <= S_RX_CHECK;
                        step      <= 3'd0;
                        state     <= S_LOAD;
                        if (e_fresh && cam_hit_index == e_idx) begin
                            e_new     <= 1'b0;
                            e_restart <= 1'b0;
                            state     <= S_RX_CHECK;
                        end
                    end else if (!cam_hit && r_opcode == 4'd3) begin
                        // window update for the next send, old head flag clear
                        r_no_entry <= 1'b1;
                        op_code    <= OP_ACK;
                        op_target  <= cam_key;
                        op_args    <= {192'd0, 16'd0, r_window, r_ack, r_gen, r_conn};
                        op_valid   <= 1'b1;
                        state      <= S_RES;
                    end else begin
                        cnt_ignored <= cnt_ignored + 32'd1;
                        state       <= S_IDLE;
                    end
                end
            end

            S_RX_CHECK: begin
                op_target <= e_target;
                op_args   <= 256'd0;
                new_head  <= {1'b1, e_head};
                if (!r_match) begin
                    cnt_ignored <= cnt_ignored + 32'd1;
                    state       <= S_IDLE;
                end else if (job == JOB_REJECT) begin
                    op_code  <= OP_REJECT;
                    op_args[27:0] <= {r_gen, r_echo_gen, r_conn};
                    op_valid <= 1'b1;
                    state    <= S_RES;
                end else if (r_gen != e_target_gen || r_ack == e_una) begin
                    wk_count <= 8'd0;
                    state    <= S_ACK_DONE;
                end else begin
                    wk_block <= e_head;
                    wk_left  <= r_ack - e_una;
                    wk_count <= 8'd0;
                    rd_fixed <= 1'b1;
                    rd_block <= e_head;
                    state    <= S_AWALK0;
                end
            end

            S_AWALK0: begin
                rd_follow <= 1'b1;
                state     <= S_AWALK;
            end

            S_AWALK: begin
                wk_count <= wk_count + 8'd1;
                wk_left  <= wk_left - {15'd0, bt_len};
                wk_block <= bt_next;
                if (wk_hit) begin
                    new_head <= {bt_next_ok, bt_next};
                    state    <= S_ACK_DONE;
                end else if (!bt_next_ok || wk_count == 8'd127) begin
                    cnt_ignored <= cnt_ignored + 32'd1;
                    state       <= S_IDLE;
                end else begin
                    rd_follow <= 1'b1;
                end
            end

            S_ACK_DONE: begin
                op_code  <= OP_ACK;
                op_args[63:0] <= {1'b1, e_head, new_head, r_window, r_ack, r_gen, r_conn};
                op_valid <= 1'b1;
                state    <= S_RES;
            end

            // CONTEXT OPERATION
            S_RES: begin
                if (res_valid) begin
                    r_status     <= res_status;
                    r_flags      <= res_flags[1:0];
                    r_aux        <= res_aux[30:0];
                    c_peer_mac   <= res_ctx[47:0];
                    c_peer_udp   <= res_ctx[63:48];
                    c_peer_ip    <= res_ctx[95:64];
                    c_peer_index <= res_ctx[111:96];
                    c_send_conn  <= res_ctx[121:118];
                    c_una        <= res_ctx[151:128];
                    c_target_gen <= res_ctx[227:216];
                    c_window     <= res_ctx[247:240];
                    c_head       <= res_ctx[254:248];
                    state        <= job == JOB_SEND ? S_DRES : S_RESULT;
                end
            end

            // RESULT OF ACK, REJECT OR TIMEOUT
            // Every frame after a replay or a resend starts from the head, so the
            // cursor, the window count and the connect flag are reset together.
            S_RESULT: begin
                state <= S_STORE;
                step  <= 3'd0;
                if (r_no_entry) begin
                    r_no_entry <= 1'b0;
                    state      <= S_IDLE;
                    if (r_status != ST_WINDOW)
                        cnt_ignored <= cnt_ignored + 32'd1;
                end else if (r_status == ST_ECC) begin
                    fw_reason <= RSN_CONTEXT;
                    state     <= S_FREE0;
                    fw_mode   <= FREE_ALL;
                end else if (job == JOB_ACK && r_status == ST_OK && wk_count != 8'd0) begin
                    fw_mode  <= FREE_ACK;
                    fw_left  <= wk_count;
                    state    <= S_FREE0;
                end else if (job == JOB_TIMEOUT && (r_status == ST_FAILED || r_status == ST_DISABLED)) begin
                    fw_reason <= r_status == ST_DISABLED ? RSN_DISABLED :
                                 port_link_up ? RSN_TIMEOUT : RSN_LINK;
                    fw_mode   <= FREE_ALL;
                    state     <= S_FREE0;
                end else if (r_status == ST_REPLAY) begin
                    e_target_gen <= c_target_gen;
                    e_send_conn  <= c_send_conn;
                    e_cur_block  <= e_head;
                    e_cur_seq    <= e_una;
                    e_cur_valid  <= 1'b1;
                    e_sent       <= 8'd0;
                    e_window     <= c_window;
                    e_room_ok    <= c_window != 8'd0;
                    e_connect    <= 1'b1;
                    e_retry      <= 4'd0;
                    e_restart    <= 1'b1;
                    cnt_replays  <= cnt_replays + 32'd1;
                end else if (job == JOB_ACK && r_status == ST_WINDOW) begin
                    e_window  <= c_window;
                    e_room_ok <= room(c_window, e_sent);
                    e_retry   <= 4'd0;
                end else if (job == JOB_TIMEOUT && r_status == ST_OK) begin
                    e_cur_block <= e_head;
                    e_cur_seq   <= e_una;
                    e_cur_valid <= 1'b1;
                    e_sent      <= 8'd0;
                    e_room_ok   <= e_window != 8'd0;
                    e_connect   <= e_connect || e_window != 8'd0 || e_sent != 8'd0;
                    e_probe     <= e_window == 8'd0;
                    e_retry     <= e_retry + 4'd1;
                    e_restart   <= 1'b1;
                end else if (job == JOB_TIMEOUT) begin
                    e_restart <= 1'b1;
                end else begin
                    cnt_ignored <= cnt_ignored + 32'd1;
                    state       <= S_IDLE;
                end
            end

            // FREE WALK
            // An entry's blocks are freed only while the stream is not reading them,
            // because a frame in flight must never carry a reallocated block.
            S_FREE0: begin
                fw_guard <= 1'b0;
                fw_block <= e_head;
                if (fw_mode == FREE_ALL && (^e_head) != e_head_par) begin
                    cnt_parity <= cnt_parity + 32'd1;
                    state      <= S_FREE_END;
                end else if (!(strm_busy && strm_entry == e_idx)) begin
                    rd_fixed <= 1'b1;
                    rd_block <= e_head;
                    state    <= S_FREE_RD;
                end
            end

            S_FREE_RD: state <= S_FREE_ACT;

            S_FREE_ACT: begin
                fw_slot    <= bt_slot;
                fw_next_ok <= bt_next_ok;
                fw_next    <= bt_next;
                if (fw_guard && !bt_committed) begin
                    state <= S_FREE_END;
                end else begin
                    free_valid      <= 1'b1;
                    free_block      <= fw_block;
                    fw_left         <= fw_left - 8'd1;
                    if (bt_last && fw_mode != FREE_MSG) begin
                        msg_rd_en   <= 1'b1;
                        msg_rd_addr <= {bt_slot, 2'd0};
                        state       <= S_FREE_MT0;
                    end else begin
                        state <= S_FREE_CPL;
                    end
                end
            end

            S_FREE_MT0: begin
                msg_rd_en   <= 1'b1;
                msg_rd_addr <= {fw_slot, 2'd1};
                state       <= S_FREE_MT1;
            end

            S_FREE_MT1: begin
                cpl_msgid <= msg_rd_data[31:0];
                state     <= S_FREE_MT2;
            end

            S_FREE_MT2: begin
                cpl_target      <= msg_rd_data[30:15];
                cpl_len         <= {1'b0, msg_rd_data[14:0]};
                cpl_status      <= fw_mode != FREE_ACK;
                cpl_reason      <= fw_mode == FREE_ACK ? 8'd0 : fw_reason;
                cpl_valid       <= 1'b1;
                state           <= S_FREE_CPL;
            end

            S_FREE_CPL: begin
                if (cpl_valid && cpl_ready)
                    cpl_valid <= 1'b0;
                if (!cpl_valid || cpl_ready) begin
                    fw_block <= fw_next;
                    if (fw_mode == FREE_ACK ? fw_left == 8'd0 :
                        fw_mode == FREE_MSG ? (fw_block == d_last || !fw_next_ok) :
                        !fw_next_ok) begin
                        state <= S_FREE_END;
                    end else begin
                        rd_fixed <= 1'b1;
                        rd_block <= fw_next;
                        state    <= S_FREE_RD;
                    end
                end
            end

            S_FREE_END: begin
                step <= 3'd0;
                if (fw_mode == FREE_MSG) begin
                    state <= S_MSG_CPL;
                end else if (fw_mode == FREE_ALL) begin
                    e_remove <= 1'b1;
                    state    <= S_STORE;
                end else begin
                    // accepted ack
                    e_una     <= r_ack;
                    e_window  <= c_window;
                    e_retry   <= 4'd0;
                    e_restart <= 1'b1;
                    e_head    <= new_head[6:0];
                    e_head_par <= ^new_head[6:0];
                    e_remove  <= !new_head[7];
                    e_room_ok <= ack_room;
                    if (e_sent >= wk_count) begin
                        e_sent <= e_sent - wk_count;
                    end else begin
                        e_sent      <= 8'd0;
                        e_cur_block <= new_head[6:0];
                        e_cur_seq   <= r_ack;
                        e_cur_valid <= new_head[7];
                    end
                    state <= S_STORE;
                end
            end

            S_MSG_CPL: begin
                if (!cpl_valid) begin
                    cpl_valid  <= 1'b1;
                    cpl_msgid  <= d_msgid;
                    cpl_target <= d_target;
                    cpl_len    <= {1'b0, d_len};
                    cpl_status <= 1'b1;
                    cpl_reason <= fw_reason;
                end else if (cpl_ready) begin
                    cpl_valid <= 1'b0;
                    state     <= S_IDLE;
                end
            end

            // DESCRIPTOR
            S_DESC: begin
                if (d_bad) begin
                    fw_mode   <= FREE_MSG;
                    fw_reason <= RSN_BAD;
                    fw_guard  <= 1'b1;
                    fw_block  <= d_first;
                    rd_fixed  <= !d_empty;
                    rd_block  <= d_first;
                    state     <= d_empty ? S_MSG_CPL : S_FREE_RD;
                end else begin
                    msg_wr_en   <= 1'b1;
                    msg_wr_addr <= {d_last, 2'd0};
                    msg_wr_data <= d_msgid;
                    cam_start <= 1'b1;
                    cam_key   <= d_target;
                    rd_fixed  <= 1'b1;
                    rd_block  <= d_first;
                    state     <= S_DSLOT0;
                end
            end

            S_DSLOT0: begin
                msg_wr_en   <= 1'b1;
                msg_wr_addr <= {d_last, 2'd1};
                msg_wr_data <= {1'b0, d_target, d_len};
                wk_block    <= d_first;
                wk_count    <= 8'd0;
                rd_follow   <= 1'b1;
                state       <= S_DSLOT;
            end

            S_DSLOT: begin
                bt_slot_valid  <= 1'b1;
                bt_slot_block  <= wk_block;
                bt_slot_value  <= d_last;
                wk_block       <= bt_next;
                wk_count       <= wk_count + 8'd1;
                rd_follow      <= 1'b1;
                if (wk_block == d_last || !bt_next_ok || wk_count == 8'd127) begin
                    rd_follow <= 1'b0;
                    op_code   <= OP_SEND;
                    op_target <= d_target;
                    op_args   <= {225'd0, d_last, 1'b0, d_first, 1'b0, d_len};
                    op_prio   <= tx_idle && idle_port;
                    op_valid  <= 1'b1;
                    state     <= S_RES;
                end
            end

            // SEND RESULT
            S_DRES: begin
                if (r_status != ST_OK) begin
                    fw_mode   <= FREE_MSG;
                    fw_reason <= r_status == ST_ECC ? RSN_CONTEXT : RSN_DISABLED;
                    fw_guard  <= 1'b0;
                    fw_block  <= d_first;
                    rd_fixed  <= 1'b1;
                    rd_block  <= d_first;
                    state     <= S_FREE_RD;
                end else if (!cam_busy) begin
                    msg_wr_en   <= 1'b1;
                    msg_wr_addr <= {d_last, 2'd2};
                    msg_wr_data <= {24'd0, r_aux[15:8]};
                    if (!r_flags[1]) begin
                        bt_ilink_valid <= 1'b1;
                        bt_ilink_block <= r_aux[30:24];
                        bt_ilink_next  <= d_first;
                    end
                    if (cam_hit) begin
                        e_idx     <= cam_hit_index;
                        ret_state <= S_DENTRY;
                        step      <= 3'd0;
                        state     <= S_LOAD;
                    end else begin
                        // New entry. A chain the context holds without an entry here is
                        // resent in full from the context's head.
                        e_idx        <= cam_free_index;
                        e_target     <= d_target;
                        e_peer_mac   <= c_peer_mac;
                        e_peer_udp   <= c_peer_udp;
                        e_peer_ip    <= c_peer_ip;
                        e_peer_index <= c_peer_index;
                        e_send_conn  <= c_send_conn;
                        e_target_gen <= c_target_gen;
                        e_una        <= c_una;
                        e_window     <= c_window;
                        e_head       <= r_flags[1] ? d_first : c_head;
                        e_head_par   <= r_flags[1] ? ^d_first : ^c_head;
                        e_cur_block  <= r_flags[1] ? d_first : c_head;
                        e_cur_seq    <= c_una;
                        e_cur_valid  <= 1'b1;
                        e_sent       <= 8'd0;
                        e_room_ok    <= c_window != 8'd0;
                        e_retry      <= 4'd0;
                        e_connect    <= r_flags[0] || !r_flags[1];
                        e_probe      <= 1'b0;
                        e_new        <= 1'b1;
                        e_remove     <= 1'b0;
                        e_restart    <= 1'b1;
                        step         <= 3'd0;
                        state        <= S_STORE;
                    end
                end
            end

            S_DENTRY: begin
                e_peer_mac   <= c_peer_mac;
                e_peer_udp   <= c_peer_udp;
                e_peer_ip    <= c_peer_ip;
                e_peer_index <= c_peer_index;
                e_send_conn  <= c_send_conn;
                e_target_gen <= c_target_gen;
                e_window     <= r_flags[0] ? c_window : e_window;
                if (r_flags[0]) begin
                    e_cur_block <= e_head;
                    e_cur_seq   <= e_una;
                    e_cur_valid <= 1'b1;
                    e_sent      <= 8'd0;
                    e_room_ok   <= c_window != 8'd0;
                    e_connect   <= 1'b1;
                end else if (!e_cur_valid) begin
                    e_cur_block <= d_first;
                    e_cur_seq   <= r_aux[23:0];
                    e_cur_valid <= 1'b1;
                end
                step  <= 3'd0;
                state <= S_STORE;
            end

            // TIMER EXPIRY
            S_TIMER: begin
                op_code   <= OP_TIMEOUT;
                op_target <= e_target;
                op_args   <= {255'd0, e_retry >= retry_limit};
                op_valid  <= 1'b1;
                state     <= S_RES;
            end

            // FRAME BUILD
            S_FCHECK: begin
                f_limit  <= limit_ahead;
                f_count  <= 3'd0;
                f_len    <= 11'd0;
                f_sum    <= 19'd0;
                f_last   <= 1'b0;
                f_blocks <= 35'd0;
                wk_block <= e_cur_block;
                if (e_cur_valid && e_room_ok) begin
                    rd_follow <= 1'b1;
                    state     <= S_FWALK;
                end
                else if (e_cur_valid && e_probe)
                    state <= S_FPROBE;
                else begin
                    e_probe <= 1'b0;
                    step    <= 3'd0;
                    state   <= S_STORE;
                end
            end

            S_FWALK: begin
                f_blocks[7*f_count +: 7] <= wk_block;
                f_len    <= f_len + {2'd0, bt_len};
                f_sum    <= f_sum + {3'd0, bt_sum};
                f_count  <= f_count + 3'd1;
                wk_block <= bt_next;
                if (f_count == 3'd0)
                    f_slot <= bt_slot;
                rd_follow <= 1'b1;
                if (bt_last || f_count + 3'd1 == f_limit || !bt_next_ok) begin
                    rd_follow    <= 1'b0;
                    f_last       <= bt_last;
                    f_next_block <= bt_next_ok ? bt_next : wk_block;
                    f_next_valid <= bt_next_ok;
                    msg_rd_en    <= 1'b1;
                    msg_rd_addr  <= {(f_count == 3'd0) ? bt_slot : f_slot, 2'd0};
                    state        <= S_FMT0;
                end
            end

            S_FPROBE: begin
                f_slot       <= bt_slot;
                f_next_block <= e_cur_block;
                f_next_valid <= 1'b1;
                msg_rd_en    <= 1'b1;
                msg_rd_addr  <= {bt_slot, 2'd0};
                state        <= S_FMT0;
            end

            S_FMT0: begin
                msg_rd_en   <= 1'b1;
                msg_rd_addr <= {f_slot, 2'd2};
                state       <= S_FMT1;
            end

            S_FMT1: begin
                f_msgid <= msg_rd_data[31:0];
                state   <= S_FMT2;
            end

            S_FMT2: begin
                f_msg_seq <= msg_rd_data[7:0];
                state     <= S_FHDR;
            end

            S_FHDR: begin
                if (!txi_valid) begin
                    txi_valid    <= 1'b1;
                    txi_dst_mac  <= e_peer_mac;
                    txi_dst_ip   <= e_peer_ip;
                    txi_dst_port <= e_peer_udp;
                    txi_len      <= f_len;
                    txi_sum      <= oc_add(f_sum[15:0], {13'd0, f_sum[18:16]});
                    // header bytes from 23 down to 0
                    txi_thdr     <= {16'd0,
                                     f_len[7:0], 5'd0, f_len[10:8],
                                     f_msgid[7:0], f_msgid[15:8], f_msgid[23:16], f_msgid[31:24],
                                     f_offset,
                                     32'd0,
                                     e_cur_seq[7:0], e_cur_seq[15:8], e_cur_seq[23:16],
                                     e_target_gen[7:0], 4'd0, e_target_gen[11:8],
                                     e_target[7:0], e_target[15:8],
                                     e_peer_index[7:0], e_peer_index[15:8],
                                     f_last, 3'd0, e_send_conn,
                                     4'd1, e_connect && f_len != 11'd0 ? 4'd1 : 4'd2};
                end else if (txi_ready) begin
                    txi_valid   <= 1'b0;
                    strm_start  <= f_len != 11'd0;
                    e_cur_seq   <= e_cur_seq + {13'd0, f_len};
                    e_sent      <= e_sent + {5'd0, f_count};
                    e_room_ok   <= frame_room;
                    e_cur_block <= f_next_block;
                    e_cur_valid <= f_next_valid;
                    e_connect   <= e_connect && f_len == 11'd0;
                    e_probe     <= 1'b0;
                    step        <= 3'd0;
                    state       <= S_STORE;
                end
            end

            default: state <= S_IDLE;
            endcase

            // OPERATION HANDSHAKE
            // The sequencer waits in S_RES from the cycle it raises op_valid,
            // and op_ready only clears the request here. The cache's grant
            // arrives late in the cycle, so it must not reach the state decode.
            if (op_valid && op_ready)
                op_valid <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // STALE WINDOW TEST
    always @(posedge clk_engine)
        if (!rst_engine && ((state == S_STORE && step == 3'd0) || state == S_FCHECK) && e_room_ok != room_now)
            $fatal(1, "initiator: stale window test in state %0d", state);

    always @(posedge clk_engine)
        if (!rst_engine && state == S_FCHECK && limit_ahead != (window_room > 8'd5 ? 3'd5 : window_room[2:0]))
            $fatal(1, "initiator: stale frame limit");
`endif

endmodule
