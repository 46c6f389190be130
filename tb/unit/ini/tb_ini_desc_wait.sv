`timescale 1ns/1ps

module tb_ini_desc_wait;

    logic clk = 1'b0;
    always #6 clk = ~clk;
    logic rst;

    // DUT PORTS
    logic         desc_valid, desc_ready, desc_bad, desc_empty;
    logic [15:0]  desc_target;
    logic [14:0]  desc_len;
    logic [31:0]  desc_msgid;
    logic [6:0]   desc_first, desc_last;
    logic         rd_en;
    logic [11:0]  rd_addr;
    logic [63:0]  rd_data;
    logic         bt_rd_en;
    logic [6:0]   bt_rd_block;
    logic [41:0]  bt_rd_entry;
    logic         bt_slot_valid, bt_ilink_valid, free_valid;
    logic [6:0]   bt_slot_block, bt_slot_value, bt_ilink_block, bt_ilink_next, free_block;
    logic         op_valid, op_ready, op_prio;
    logic [2:0]   op_code;
    logic [15:0]  op_target;
    logic [255:0] op_args;
    logic         res_valid;
    logic [3:0]   res_status, res_flags;
    logic [31:0]  res_aux;
    logic [255:0] res_ctx;
    logic         txi_valid, txi_ready;
    logic [47:0]  txi_dst_mac;
    logic [31:0]  txi_dst_ip;
    logic [15:0]  txi_dst_port;
    logic [191:0] txi_thdr;
    logic [10:0]  txi_len;
    logic [15:0]  txi_sum;
    logic         txi_pay_valid, txi_pay_ready, txi_pay_last;
    logic [63:0]  txi_pay_data;
    logic         rxa_valid, rxa_ready;
    logic [47:0]  rxa_src_mac;
    logic [31:0]  rxa_src_ip;
    logic [15:0]  rxa_src_port;
    logic [191:0] rxa_thdr;
    logic [23:0]  retx_timeout_cycles;
    logic [3:0]   retry_limit;
    logic         port_link_up;
    logic         cpl_valid, cpl_ready, cpl_status;
    logic [31:0]  cpl_msgid;
    logic [15:0]  cpl_target, cpl_len;
    logic [7:0]   cpl_reason;
    logic [31:0]  cnt_replays, cnt_ignored, cnt_parity;

    initiator #(.PORT(0)) dut (
        .clk_engine(clk), .rst_engine(rst),
        .desc_valid, .desc_ready, .desc_target, .desc_len, .desc_msgid, .desc_first, .desc_last, .desc_bad, .desc_empty,
        .rd_en, .rd_addr, .rd_data, .bt_rd_en, .bt_rd_block, .bt_rd_entry,
        .bt_slot_valid, .bt_slot_block, .bt_slot_value, .bt_ilink_valid, .bt_ilink_block, .bt_ilink_next,
        .free_valid, .free_block,
        .op_valid, .op_ready, .op_prio, .op_code, .op_target, .op_args,
        .res_valid, .res_status, .res_flags, .res_aux, .res_ctx,
        .txi_valid, .txi_ready, .txi_dst_mac, .txi_dst_ip, .txi_dst_port, .txi_thdr, .txi_len, .txi_sum,
        .txi_pay_valid, .txi_pay_ready, .txi_pay_data, .txi_pay_last,
        .rxa_valid, .rxa_ready, .rxa_src_mac, .rxa_src_ip, .rxa_src_port, .rxa_thdr,
        .retx_timeout_cycles, .retry_limit, .port_link_up, .coarse_time(8'd0),
        .cpl_valid, .cpl_ready, .cpl_msgid, .cpl_target, .cpl_len, .cpl_status, .cpl_reason,
        .cnt_replays, .cnt_ignored, .cnt_parity
    );

    // SCOREBOARD
    int passed, failed;
    int test_errors;
    string test_name;

    task automatic fail(input string msg);
        if (test_errors < 8)
            $display("  ERROR [%0t] %s: %s", $time, test_name, msg);
        test_errors++;
    endtask

    function automatic logic [7:0] pattern(input int msgid, input int offset);
        return 8'((msgid * 37) + (offset * 11) + (offset / 256) * 3);
    endfunction

    function automatic bit seq_before(input logic [23:0] a, input logic [23:0] b);
        logic [23:0] d = b - a;
        return d != 0 && d < 24'h800000;
    endfunction

    // REPLAY BUFFER MODEL
    logic [63:0] rb_data [0:4095];
    bit          bt_committed [0:127];
    bit          bt_last      [0:127];
    bit   [6:0]  bt_slot      [0:127];
    bit  [15:0]  bt_sum       [0:127];
    bit   [8:0]  bt_len       [0:127];
    bit          bt_next_ok   [0:127];
    bit   [6:0]  bt_next      [0:127];
    int          free_q [$];

    always @(posedge clk) begin
        if (rd_en)
            rd_data <= rb_data[rd_addr];
        if (bt_rd_en)
            bt_rd_entry <= {bt_committed[bt_rd_block], bt_last[bt_rd_block], bt_slot[bt_rd_block],
                            bt_sum[bt_rd_block], bt_len[bt_rd_block], bt_next_ok[bt_rd_block],
                            bt_next[bt_rd_block]};
        if (bt_slot_valid)
            bt_slot[bt_slot_block] <= bt_slot_value;
        if (bt_ilink_valid) begin
            if (!bt_committed[bt_ilink_block] || bt_next_ok[bt_ilink_block])
                fail($sformatf("link of block %0d that is free or already linked", bt_ilink_block));
            bt_next[bt_ilink_block]    <= bt_ilink_next;
            bt_next_ok[bt_ilink_block] <= 1'b1;
        end
        if (free_valid) begin
            if (!bt_committed[free_block])
                fail($sformatf("free of block %0d that is not committed", free_block));
            bt_committed[free_block] = 1'b0;
            free_q.push_back(free_block);
        end
    end

    function automatic logic [15:0] oc_add(input logic [15:0] a, input logic [15:0] b);
        logic [16:0] s = {1'b0, a} + {1'b0, b};
        return s[15:0] + {15'd0, s[16]};
    endfunction

    function automatic logic [15:0] bytes_sum(input int msgid, input int offset, input int len);
        logic [15:0] s = 0;
        for (int i = 0; i < len; i += 2) begin
            logic [7:0] lo = (i + 1 < len) ? pattern(msgid, offset + i + 1) : 8'd0;
            s = oc_add(s, {pattern(msgid, offset + i), lo});
        end
        return s;
    endfunction

    // Writes a message into free blocks the way the work queues do.
    task automatic load_message(input int msgid, input int len, output int first, output int last);
        int nblocks = (len + 255) / 256;
        int prev = -1;
        if (free_q.size() < nblocks) begin
            fail("replay buffer full in test setup");
            first = 0; last = 0;
            return;
        end
        for (int b = 0; b < nblocks; b++) begin
            int blk = free_q.pop_front();
            int blen = (b == nblocks - 1) ? len - 256 * b : 256;
            for (int w = 0; w < 32; w++) begin
                logic [63:0] word = {$urandom, $urandom};
                for (int k = 0; k < 8; k++)
                    if (8 * w + k < blen)
                        word[8*k +: 8] = pattern(msgid, 256 * b + 8 * w + k);
                rb_data[{blk[6:0], w[4:0]}] = word;
            end
            bt_committed[blk] = 1'b1;
            bt_last[blk]      = (b == nblocks - 1);
            bt_slot[blk]      = 7'($urandom);
            bt_sum[blk]       = bytes_sum(msgid, 256 * b, blen);
            bt_len[blk]       = 9'(blen);
            bt_next_ok[blk]   = 1'b0;
            if (prev >= 0) begin
                bt_next[prev]    = 7'(blk);
                bt_next_ok[prev] = 1'b1;
            end else begin
                first = blk;
            end
            prev = blk;
        end
        last = prev;
    endtask

    // DESCRIPTOR QUEUE MODEL
    typedef struct {
        int target;
        int len;
        int msgid;
        int first;
        int last;
        bit bad;
        bit empty;
    } desc_t;
    desc_t desc_q [$];

    always @(posedge clk) begin
        if (desc_valid && desc_ready)
            void'(desc_q.pop_front());
    end

    always @* begin
        desc_valid  = !rst && desc_q.size() != 0;
        desc_target = 0; desc_len = 0; desc_msgid = 0; desc_first = 0; desc_last = 0; desc_bad = 0; desc_empty = 0;
        if (desc_q.size() != 0) begin
            desc_target = 16'(desc_q[0].target);
            desc_len    = 15'(desc_q[0].len);
            desc_msgid  = desc_q[0].msgid;
            desc_first  = 7'(desc_q[0].first);
            desc_last   = 7'(desc_q[0].last);
            desc_bad    = desc_q[0].bad;
            desc_empty  = desc_q[0].empty;
        end
    end

    // Expected outcome of each message
    int exp_status [int];
    int exp_reason [int];
    int msg_len    [int];
    int msg_target [int];
    int msg_start  [int];
    int completed  [int];
    int first_msg  [int];

    task automatic send_message(input int target, input int len, input int msgid,
                                input int status = 0, input int reason = 0, input bit bad = 0);
        int first, last;
        load_message(msgid, len, first, last);
        exp_status[msgid] = status;
        exp_reason[msgid] = reason;
        msg_len[msgid]    = bad ? len + 1 : len;
        first_msg[first]  = msgid;
        msg_target[msgid] = target;
        desc_q.push_back('{target, bad ? len + 1 : len, msgid, first, last, bad, 0});
    endtask

    // A bad descriptor with no blocks points at a block that belongs to someone else.
    task automatic send_empty_descriptor(input int target, input int len, input int msgid, input int block);
        exp_status[msgid] = 1;
        exp_reason[msgid] = 5;
        msg_len[msgid]    = len;
        msg_target[msgid] = target;
        desc_q.push_back('{target, len, msgid, block, block, 1, 1});
    endtask

    // CONTEXT MODEL
    localparam int NT = 160;
    logic [47:0] c_mac   [NT];
    logic [15:0] c_udp   [NT];
    logic [31:0] c_ip    [NT];
    logic [15:0] c_pidx  [NT];
    bit          c_open  [NT];
    logic [3:0]  c_conn  [NT];
    bit          c_enabled [NT];
    bit          c_ecc   [NT];
    logic [23:0] c_una   [NT];
    logic [23:0] c_nxt   [NT];
    logic [7:0]  c_head  [NT];
    logic [7:0]  c_tail  [NT];
    logic [11:0] c_tgen  [NT];
    logic [7:0]  c_window [NT];
    logic [7:0]  first_window;
    bit          trace = $test$plusargs("trace");
    int          prio_seen;
    int          replays_seen;

    logic        ctx_busy;
    int          ctx_delay;
    logic [2:0]  q_code;
    logic [15:0] q_target;
    logic [255:0] q_args;
    bit          ctx_stall;

    assign op_ready = !rst && !ctx_busy && !ctx_stall;

    function automatic logic [255:0] pack_ctx(input int t);
        logic [255:0] w = 0;
        w[47:0]    = c_mac[t];
        w[63:48]   = c_udp[t];
        w[95:64]   = c_ip[t];
        w[111:96]  = c_pidx[t];
        w[115:114] = {1'b0, c_open[t]};
        w[121:118] = c_conn[t];
        w[126]     = c_enabled[t];
        w[151:128] = c_una[t];
        w[175:152] = c_nxt[t];
        w[183:176] = c_tail[t];
        w[227:216] = c_tgen[t];
        w[247:240] = c_window[t];
        w[255:248] = c_head[t];
        return w;
    endfunction

    task automatic ctx_execute(output logic [3:0] status, output logic [3:0] flags, output logic [31:0] aux);
        int t = int'(q_target);
        status = 0; flags = 0; aux = 0;
        if (t >= NT) begin
            status = 10;
            return;
        end
        if (c_ecc[t]) begin
            status = 11;
            return;
        end
        if (!c_enabled[t]) begin
            status = 10;
            return;
        end
        case (q_code)
            3'd1: begin
                if (!c_open[t]) begin
                    c_conn[t]   = c_conn[t] + 1;
                    c_open[t]   = 1;
                    c_window[t] = first_window;
                    flags[0]    = 1;
                end
                if (!c_head[t][7]) begin
                    c_head[t] = {1'b1, q_args[22:16]};
                    c_una[t]  = c_nxt[t];
                    flags[1]  = 1;
                end
                aux       = {c_tail[t], c_nxt[t]};
                msg_start[first_msg[q_args[22:16]]] = int'(c_nxt[t]);
                c_nxt[t]  = c_nxt[t] + 24'(q_args[14:0]);
                c_tail[t] = {1'b1, q_args[30:24]};
            end
            3'd2: begin
                logic [23:0] ack = q_args[39:16];
                if (q_args[3:0] != c_conn[t] || !c_open[t])
                    status = 1;
                else if (q_args[15:4] != c_tgen[t]) begin
                    c_tgen[t] = q_args[15:4];
                    c_conn[t] = c_conn[t] + 1;
                    status    = 2;
                    flags[0]  = 1;
                end else if (q_args[63:56] != c_head[t])
                    status = 12;
                else if (ack == c_una[t]) begin
                    c_window[t] = q_args[47:40];
                    status      = 3;
                end else if (seq_before(c_una[t], ack) && !seq_before(c_nxt[t], ack)) begin
                    c_una[t]    = ack;
                    c_head[t]   = q_args[55:48];
                    if (!q_args[55])
                        c_tail[t] = 0;
                    c_window[t] = q_args[47:40];
                    if (q_args[55] == 0 && ack != c_nxt[t])
                        fail("ACK empties the chain before nxt");
                end else
                    status = 1;
            end
            3'd3: begin
                if (q_args[3:0] != c_conn[t] || !c_open[t] || q_args[15:4] != c_tgen[t])
                    status = 1;
                else begin
                    c_tgen[t] = q_args[27:16];
                    c_conn[t] = c_conn[t] + 1;
                    status    = 2;
                    flags[0]  = 1;
                end
            end
            3'd4: begin
                if (q_args[0]) begin
                    c_open[t] = 0;
                    c_head[t] = 0;
                    c_tail[t] = 0;
                    c_una[t]  = c_nxt[t];
                    status    = 4;
                end
            end
            default: fail("unexpected op code");
        endcase
        if (status == 2)
            replays_seen++;
    endtask

    always @(posedge clk) begin
        res_valid <= 1'b0;
        if (rst) begin
            ctx_busy <= 1'b0;
        end else if (!ctx_busy && op_valid && op_ready) begin
            ctx_busy  <= 1'b1;
            ctx_delay <= 3 + int'($urandom_range(0, 12));
            q_code    <= op_code;
            q_target  <= op_target;
            q_args    <= op_args;
            if (op_prio)
                prio_seen++;
        end else if (ctx_busy) begin
            if (ctx_delay == 0) begin
                logic [3:0] st, fl;
                logic [31:0] ax;
                ctx_execute(st, fl, ax);
                if (trace)
                    $display("  [%0t] op %0d target %0d args %h -> status %0d flags %b una %h head %h",
                             $time, q_code, q_target, q_args[63:0], st, fl, c_una[int'(q_target) % NT],
                             c_head[int'(q_target) % NT]);
                res_valid  <= 1'b1;
                res_status <= st;
                res_flags  <= fl;
                res_aux    <= ax;
                res_ctx    <= pack_ctx(int'(q_target) % NT);
                ctx_busy   <= 1'b0;
            end else begin
                ctx_delay <= ctx_delay - 1;
            end
        end
        ctx_stall <= ($urandom_range(0, 3) == 0);
    end

    // PEER MODEL
    logic [11:0] p_gen   [NT];
    bit          p_open  [NT];
    logic [3:0]  p_conn  [NT];
    logic [23:0] p_exp   [NT];
    int          p_window;           // advertised window in blocks
    bit          p_closed;           // staging full
    bit          p_dead;             // nothing arrives
    bit          p_silent [NT];      // nothing arrives for this target
    int          drop_acks;          // acks lost on the way
    int          loss_percent;
    int          ack_every;          // ack only every n-th accepted frame
    int          ack_count [NT];
    int          reclaim_after;      // raise the generation after this many accepted frames
    int          close_after;        // staging fills with this accepted frame
    int          accepted;
    bit          replay_old_ack;     // send the last ack again after the reclaim
    logic [191:0] last_ack;
    bit          delivered [int][int];
    int          frames_sent;
    int          connects_sent;
    int          probes_sent;
    int          empty_frames;
    bit          hold_acks;          // acks wait in held_q until released
    logic [191:0] held_q [$];

    typedef struct {
        longint due;
        logic [191:0] thdr;
    } ack_t;
    ack_t ack_q [$];
    int   rxa_target;
    longint cycle;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [191:0] ack_header(input int t, input bit reject, input logic [3:0] conn,
                                               input logic [23:0] seq, input logic [11:0] echo_gen);
        logic [191:0] h = 0;
        h[7:0]     = {4'd1, reject ? 4'd4 : 4'd3};
        h[15:8]    = {4'd0, conn};
        h[23:16]   = 8'(t >> 8);
        h[31:24]   = 8'(t);
        h[39:32]   = c_pidx[t][15:8];
        h[47:40]   = c_pidx[t][7:0];
        h[55:48]   = {4'd0, p_gen[t][11:8]};
        h[63:56]   = p_gen[t][7:0];
        if (reject) begin
            h[71:64]   = seq[23:16];
            h[79:72]   = seq[15:8];
            h[87:80]   = seq[7:0];
            h[135:128] = {4'd0, echo_gen[11:8]};
            h[143:136] = echo_gen[7:0];
        end else begin
            h[95:88]   = p_exp[t][23:16];
            h[103:96]  = p_exp[t][15:8];
            h[111:104] = p_exp[t][7:0];
            h[119:112] = p_closed ? 8'd0 : 8'(p_window);
        end
        return h;
    endfunction

    task automatic queue_ack(input logic [191:0] h);
        if (drop_acks > 0) begin
            drop_acks--;
            return;
        end
        if (loss_percent > 0 && $urandom_range(0, 99) < loss_percent)
            return;
        if (hold_acks) begin
            held_q.push_back(h);
            return;
        end
        if (trace)
            $display("  [%0t] ack/reject %h", $time, h[119:0]);
        ack_q.push_back('{cycle + 20 + longint'($urandom_range(0, 40)), h});
    endtask

    // Applies the target's receive rules to one frame.
    task automatic peer_receive(input int t, input int op, input logic [3:0] conn, input logic [11:0] gen,
                                input logic [23:0] seq, input int len, input int msgid, input int offset,
                                input bit last);
        if (p_dead || p_silent[t])
            return;
        if (loss_percent > 0 && $urandom_range(0, 99) < loss_percent)
            return;
        if (gen != p_gen[t]) begin
            queue_ack(ack_header(t, 1, conn, seq, gen));
            return;
        end
        if (op == 1) begin
            if (!p_open[t] || (4'(conn - p_conn[t]) inside {[1:7]})) begin
                p_open[t] = 1;
                p_conn[t] = conn;
                p_exp[t]  = seq;
            end else if (conn != p_conn[t]) begin
                queue_ack(ack_header(t, 1, conn, seq, gen));
                return;
            end
        end
        if (!p_open[t] || conn != p_conn[t]) begin
            queue_ack(ack_header(t, 1, conn, seq, gen));
            return;
        end
        if (seq == p_exp[t]) begin
            if (p_closed && len != 0) begin
                queue_ack(ack_header(t, 0, conn, seq, gen));
                return;
            end
            p_exp[t] = p_exp[t] + 24'(len);
            for (int b = 0; b < (len + 255) / 256; b++)
                delivered[msgid][offset + b] = 1;
            accepted++;
            ack_count[t]++;
            if (close_after > 0 && accepted == close_after)
                p_closed = 1;
            if (reclaim_after > 0 && accepted == reclaim_after) begin
                p_gen[t]  = p_gen[t] + 1;
                p_open[t] = 0;
                if (replay_old_ack)
                    ack_q.push_back('{cycle + 3000, last_ack});
            end
            last_ack = ack_header(t, 0, conn, seq, gen);
            if (ack_every <= 1 || ack_count[t] % ack_every == 0 || last)
                queue_ack(ack_header(t, 0, conn, seq, gen));
        end else if (seq_before(seq, p_exp[t])) begin
            queue_ack(ack_header(t, 0, conn, seq, gen));
        end
    endtask

    always @* begin
        rxa_valid    = !rst && ack_q.size() != 0 && ack_q[0].due <= cycle;
        rxa_thdr     = ack_q.size() != 0 ? ack_q[0].thdr : '0;
        rxa_src_mac  = 0; rxa_src_ip = 0; rxa_src_port = 0;
        rxa_target   = 0;
        if (ack_q.size() != 0) begin
            rxa_target = {16'd0, ack_q[0].thdr[23:16], ack_q[0].thdr[31:24]};
            if (rxa_target < NT) begin
                rxa_src_mac  = c_mac[rxa_target];
                rxa_src_ip   = c_ip[rxa_target];
                rxa_src_port = c_udp[rxa_target];
            end
        end
    end

    always @(posedge clk) begin
        if (trace && rxa_valid && rxa_ready)
            $display("  [%0t] rxa taken, ignored count %0d", $time, cnt_ignored);
        if (rxa_valid && rxa_ready)
            void'(ack_q.pop_front());
    end


    // LATENCY
    // Cycles from the descriptor handshake to the first header taken, and the
    // context operation's share of them.
    longint desc_cycle, first_frame_cycle, op_cycles;
    always @(posedge clk) begin
        if (desc_valid && desc_ready && desc_cycle < 0)
            desc_cycle <= cycle;
        if (txi_valid && txi_ready && first_frame_cycle < 0)
            first_frame_cycle <= cycle;
        if (ctx_busy && first_frame_cycle < 0 && desc_cycle >= 0)
            op_cycles <= op_cycles + 1;
    end

    // MAC MODEL
    logic [191:0] h_thdr;
    int           h_len;
    logic [15:0]  h_sum;
    bit           h_busy;
    int           h_words;
    logic [7:0]   h_bytes [0:1279];
    bit           mac_stall;
    int           frame_target;
    int           max_blocks_in_window;

    // Frames with payload, in the order their headers are taken
    typedef struct {
        int in_flight;                  // blocks between una and the frame
        int blocks;
        int window;
        int offset;                  // first block within the message
        bit last;
    } frame_log_t;
    frame_log_t   frame_log [$];
    bit           check_open_rule;

    always @(posedge clk) mac_stall <= ($urandom_range(0, 4) == 0);
    assign txi_ready     = !rst && !h_busy && !mac_stall;
    assign txi_pay_ready = !rst && h_busy && !mac_stall;

    function automatic int hb(input logic [191:0] h, input int i);
        return int'(h[8*i +: 8]);
    endfunction

    // Window and chain check at the moment the header is taken.
    task automatic check_header(input logic [191:0] h, input int len);
        int t       = (hb(h, 4) << 8) | hb(h, 5);
        logic [23:0] seq = 24'((hb(h, 8) << 16) | (hb(h, 9) << 8) | hb(h, 10));
        logic [23:0] s;
        int blk, count, found_start, start_count;
        if (hb(h, 0) != 8'h11 && hb(h, 0) != 8'h12)
            fail($sformatf("bad opcode byte %02x", hb(h, 0)));
        if (len == 0 && hb(h, 0) != 8'h12)
            fail("zero-length frame is not DATA, so the MAC receive check drops it");
        if (t >= NT) begin
            fail("frame for unknown target");
            return;
        end
        if (((hb(h, 2) << 8) | hb(h, 3)) != c_pidx[t])
            fail("receiver index is not the context's peer index");
        if ((hb(h, 1) & 15) != c_conn[t])
            fail("frame does not carry the current connection number");
        if (len > 1280)
            fail("frame longer than five blocks");
        if (!c_head[t][7]) begin
            fail("frame while the context holds no chain");
            return;
        end
        s = c_una[t];
        blk = c_head[t][6:0];
        count = 0;
        found_start = (s == seq);
        start_count = 0;
        while (!(found_start && s == seq + 24'(len))) begin
            if (!bt_committed[blk]) begin
                fail($sformatf("frame seq %0d len %0d reaches outside the held chain", seq, len));
                return;
            end
            s = s + 24'(bt_len[blk]);
            count++;
            if (s == seq) begin
                found_start = 1;
                start_count = count;
            end
            if (found_start && s == seq + 24'(len))
                break;
            if (!bt_next_ok[blk] || count > 128) begin
                fail($sformatf("frame seq %0d len %0d is not inside the held chain", seq, len));
                return;
            end
            blk = bt_next[blk];
        end
        // a probe that owes a CONNECT_DATA carries one block at una
        if (len != 0 && count > c_window[t] &&
            !(c_window[t] == 0 && count == 1 && seq == c_una[t] && hb(h, 0) == 8'h11))
            fail($sformatf("frame ends at block %0d of the chain, window is %0d", count, c_window[t]));
        if (count > max_blocks_in_window)
            max_blocks_in_window = count;

        // sending rule while blocks are in flight
        if (len != 0) begin
            int room = int'(c_window[t]) - start_count;
            frame_log.push_back('{start_count, count - start_count, int'(c_window[t]), hb(h, 15), hb(h, 1) >> 7});
            if (check_open_rule && start_count > 0 && room < 5 && room < int'(c_window[t]) / 2)
                fail($sformatf("%0d-block frame left with %0d blocks in flight and %0d of a %0d-block window open",
                               count - start_count, start_count, room, c_window[t]));
        end
        if (c_window[t] == 0)
            probes_sent++;
        frame_target = t;
    endtask

    task automatic finish_frame();
        logic [191:0] h = h_thdr;
        int t       = (hb(h, 4) << 8) | hb(h, 5);
        int op      = hb(h, 0) & 15;
        logic [3:0] conn = 4'(hb(h, 1));
        bit last    = hb(h, 1) >> 7;
        logic [11:0] gen = 12'(((hb(h, 6) & 15) << 8) | hb(h, 7));
        logic [23:0] seq = 24'((hb(h, 8) << 16) | (hb(h, 9) << 8) | hb(h, 10));
        int offset  = hb(h, 15);
        int msgid   = (hb(h, 16) << 24) | (hb(h, 17) << 16) | (hb(h, 18) << 8) | hb(h, 19);
        int plen    = (hb(h, 20) << 8) | hb(h, 21);
        logic [15:0] sum = 0;
        if (plen != h_len)
            fail("header length differs from txi_len");
        if (!msg_len.exists(msgid)) begin
            fail($sformatf("frame with unknown message id %0d", msgid));
            return;
        end
        for (int i = 0; i < h_len; i++)
            if (h_bytes[i] != pattern(msgid, offset * 256 + i)) begin
                fail($sformatf("payload byte %0d of message %0d offset %0d is wrong", i, msgid, offset));
                break;
            end
        for (int i = 0; i < h_len; i += 2)
            sum = oc_add(sum, {h_bytes[i], (i + 1 < h_len) ? h_bytes[i + 1] : 8'd0});
        if (sum != h_sum)
            fail("txi_sum does not match the payload");
        if (h_len % 256 != 0 && offset * 256 + h_len != msg_len[msgid])
            fail("frame ends inside a block");
        if (last != (offset * 256 + h_len == msg_len[msgid] && h_len != 0))
            fail("last-of-message flag is wrong");
        if (seq - 24'(msg_start[msgid]) != 24'(offset * 256))
            fail("message offset does not match the sequence");
        frames_sent++;
        if (h_len == 0)
            empty_frames++;
        if (trace)
            $display("  [%0t] frame op %0d target %0d conn %0d seq %h len %0d msg %0d off %0d", $time, op, t,
                     conn, seq, h_len, msgid, offset);
        if (op == 1)
            connects_sent++;

        // mirror the MAC receive check
        if (op == 1 && h_len == 0)
            return;
        peer_receive(t, op, conn, gen, seq, h_len, msgid, offset, last);
    endtask

    always @(posedge clk) begin
        if (rst) begin
            h_busy <= 1'b0;
        end else begin
            if (txi_valid && txi_ready) begin
                check_header(txi_thdr, int'(txi_len));
                if (txi_dst_mac != c_mac[frame_target] || txi_dst_ip != c_ip[frame_target] ||
                    txi_dst_port != c_udp[frame_target])
                    fail("frame addresses differ from the context");
                h_thdr  = txi_thdr;
                h_len   = int'(txi_len);
                h_sum   = txi_sum;
                h_words = 0;
                if (txi_len == 0)
                    finish_frame();
                else
                    h_busy <= 1'b1;
            end
            if (txi_pay_valid && txi_pay_ready) begin
                for (int k = 0; k < 8; k++) begin
                    if (8 * h_words + k < h_len)
                        h_bytes[8 * h_words + k] = txi_pay_data[8*k +: 8];
                    else if (txi_pay_data[8*k +: 8] != 0)
                        fail("padding of the last word is not zero");
                end
                h_words = h_words + 1;
                if (txi_pay_last) begin
                    if (h_words != (h_len + 7) / 8)
                        fail("payload word count is wrong");
                    h_busy <= 1'b0;
                    finish_frame();
                end else if (h_words >= (h_len + 7) / 8)
                    fail("payload runs past its length");
            end
        end
    end

    // COMPLETIONS
    bit cpl_stall;
    always @(posedge clk) cpl_stall <= ($urandom_range(0, 3) == 0);
    assign cpl_ready = !rst && !cpl_stall;

    always @(posedge clk) begin
        if (cpl_valid && cpl_ready) begin
            int m;
            m = int'(cpl_msgid);
            if (!exp_status.exists(m))
                fail($sformatf("completion for unknown message %0d", m));
            else begin
                if (completed.exists(m))
                    fail($sformatf("second completion for message %0d", m));
                completed[m] = 1;
                if (int'(cpl_status) != exp_status[m] || (exp_reason[m] >= 0 && int'(cpl_reason) != exp_reason[m]))
                    fail($sformatf("message %0d completed with status %0d reason %0d, expected %0d/%0d",
                                   m, cpl_status, cpl_reason, exp_status[m], exp_reason[m]));
                if (int'(cpl_target) != msg_target[m] || int'(cpl_len) != msg_len[m])
                    fail($sformatf("completion fields of message %0d are wrong", m));
                if (cpl_status == 0) begin
                    int t;
                    t = msg_target[m];
                    for (int b = 0; b < (msg_len[m] + 255) / 256; b++)
                        if (!delivered.exists(m) || !delivered[m].exists(b)) begin
                            fail($sformatf("message %0d delivered before block %0d reached the target", m, b));
                            break;
                        end
                    if (seq_before(c_una[t], 24'(msg_start[m] + msg_len[m])))
                        fail($sformatf("message %0d delivered before the context una covers it", m));
                end
            end
        end
    end

    // Window update for a target with held bytes: current connection and
    // generation, ack at una, so every one runs an ACK operation.
    function automatic logic [191:0] window_update(input int t);
        logic [191:0] h = ack_header(t, 0, c_conn[t], 24'd0, 12'd0);
        h[95:88]   = c_una[t][23:16];
        h[103:96]  = c_una[t][15:8];
        h[111:104] = c_una[t][7:0];
        h[119:112] = 8'(p_window);
        return h;
    endfunction

    // TEST CONTROL
    task automatic reset_all();
        rst = 1'b1;
        desc_q.delete();
        ack_q.delete();
        free_q.delete();
        exp_status.delete(); exp_reason.delete(); msg_len.delete(); msg_target.delete();
        msg_start.delete(); completed.delete(); delivered.delete();
        for (int b = 0; b < 128; b++) begin
            free_q.push_back(b);
            bt_committed[b] = 0;
            bt_next_ok[b] = 0;
        end
        for (int t = 0; t < NT; t++) begin
            c_mac[t] = 48'h0200_0000_0000 + 48'(t);
            c_udp[t] = 16'h4D52;
            c_ip[t] = 32'h0A00_0000 + 32'(t);
            c_pidx[t] = 16'h0100 + 16'(t);
            c_open[t] = 0; c_conn[t] = 4'(t); c_enabled[t] = 1; c_ecc[t] = 0;
            c_una[t] = 24'hFFF000 + 24'(t * 7); c_nxt[t] = c_una[t];
            c_head[t] = 0; c_tail[t] = 0; c_tgen[t] = 12'(t); c_window[t] = 0;
            p_gen[t] = 12'(t); p_open[t] = 0; p_conn[t] = 0; p_exp[t] = 0; ack_count[t] = 0;
            p_silent[t] = 0;
        end
        first_window = 8;
        p_window = 8; p_closed = 0; p_dead = 0;
        drop_acks = 0; loss_percent = 0; ack_every = 1; reclaim_after = 0; close_after = 0;
        accepted = 0; replay_old_ack = 0; frames_sent = 0; connects_sent = 0; probes_sent = 0; empty_frames = 0;
        max_blocks_in_window = 0;
        frame_log.delete(); held_q.delete(); hold_acks = 0; check_open_rule = 0;
        prio_seen = 0; replays_seen = 0;
        desc_cycle = -1; first_frame_cycle = -1; op_cycles = 0;
        retx_timeout_cycles = 24'd3000;
        retry_limit = 4'd8;
        port_link_up = 1'b1;
        test_errors = 0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
    endtask

    // ACK JOB WATCH
    // Cycles from each rxa handshake until the sequencer is back in S_IDLE.
    longint job_start, job_max, job_total;
    int     jobs;
    bit     job_open;

    always @(posedge clk) begin
        if (rst) begin
            job_open = 0;
        end else if (rxa_valid && rxa_ready) begin
            job_start = cycle;
            job_open  = 1;
        end else if (job_open && dut.state == 6'd0) begin
            jobs++;
            job_total += cycle - job_start;
            if (cycle - job_start > job_max)
                job_max = cycle - job_start;
            job_open = 0;
        end
    end

    // DESCRIPTOR WAIT
    bit     measuring;
    longint offer_cycle, take_cycle;

    always @(posedge clk) begin
        if (measuring && desc_valid && offer_cycle < 0)
            offer_cycle = cycle;
        if (measuring && desc_valid && desc_ready && take_cycle < 0)
            take_cycle = cycle;
    end

    // ACK STREAM
    // With a spacing of 0 the queue never runs dry. Otherwise one ack arrives
    // every spacing cycles, a window update, or an ack that moves una on by
    // the given number of one-block messages.
    int          ack_spacing;
    int          ack_blocks;
    int          acks_left;
    bit          generating;
    logic [23:0] ack_base;

    task automatic stream_acks(input int t);
        longint      next_arrival;
        int          covered;
        logic [191:0] h;
        logic [23:0] ack;
        next_arrival = cycle;
        covered = 0;
        while (generating) begin
            @(negedge clk);
            if (generating && ack_spacing == 0) begin
                while (ack_q.size() < 2)
                    ack_q.push_back('{cycle, window_update(t)});
            end else if (generating && cycle >= next_arrival && (ack_blocks == 0 || acks_left > 0)) begin
                h = window_update(t);
                if (ack_blocks != 0) begin
                    covered   += ack_blocks;
                    ack        = ack_base + 24'(256 * covered);
                    h[95:88]   = ack[23:16];
                    h[103:96]  = ack[15:8];
                    h[111:104] = ack[7:0];
                    acks_left--;
                end
                ack_q.push_back('{cycle, h});
                next_arrival += ack_spacing;
            end
        end
    endtask

    // ONE TRIAL
    // Target 45 is open and holds one block, or 64 one-block messages when
    // the acks free blocks (with room for all of them in the window, so no
    // frame waits), and its peer answers nothing but the stream. The
    // descriptor for target 46, which has no entry, is offered after three
    // arrivals plus the phase.
    localparam int HELD_MESSAGES = 64;
    localparam int WAIT_LIMIT    = 20000;

    int passed_checks, failed_checks;

    task automatic trial(input string name, input int spacing, input int blocks, input int phase,
                         input bit starve_expected);
        int     messages;
        int     bound;
        longint stream_start, wait_cycles, after_stop;
        reset_all();
        test_name = name;
        retx_timeout_cycles = 24'd1000000;
        p_silent[45] = 1;
        messages = 1;
        if (blocks != 0) begin
            first_window = HELD_MESSAGES + 8;
            p_window = HELD_MESSAGES + 8;
            messages = HELD_MESSAGES;
        end
        for (int i = 0; i < messages; i++)
            send_message(45, 256, 5000 + i);
        for (int i = 0; i < 40000 && (frames_sent < messages || desc_q.size() != 0); i++)
            @(posedge clk);
        repeat (100) @(posedge clk);
        if (frames_sent != messages)
            fail($sformatf("%0d frames of target 45 sent, expected %0d", frames_sent, messages));
        for (int i = 0; i < messages; i++)
            delivered[5000 + i][0] = 1;

        @(negedge clk);
        ack_base    = 24'(msg_start[5000]);
        ack_spacing = spacing;
        ack_blocks  = blocks;
        acks_left   = blocks != 0 ? HELD_MESSAGES / blocks : 0;
        jobs = 0; job_max = 0; job_total = 0;
        generating = 1;
        stream_start = cycle;
        fork
            stream_acks(45);
        join_none

        repeat (spacing == 0 ? 500 : 3 * spacing + phase) @(posedge clk);
        @(negedge clk);
        offer_cycle = -1;
        take_cycle  = -1;
        measuring   = 1;
        send_message(46, 256, 6000);
        for (int i = 0; i < WAIT_LIMIT && take_cycle < 0; i++)
            @(posedge clk);
        wait_cycles = take_cycle >= 0 ? take_cycle - offer_cycle : -1;

        // A taken descriptor leaves the stream running for ten more arrivals
        // or until its acks run out, so the job figures cover the stream. A
        // starved one sees the stream stop, which shows that the acks alone held it.
        if (take_cycle >= 0)
            for (int i = 0; i < 10 * spacing && (ack_blocks == 0 || acks_left > 0 || ack_q.size() != 0); i++)
                @(posedge clk);
        generating = 0;
        after_stop = -1;
        if (take_cycle < 0) begin
            longint stop_cycle;
            stop_cycle = cycle;
            for (int i = 0; i < 2000 && take_cycle < 0; i++)
                @(posedge clk);
            if (take_cycle >= 0)
                after_stop = take_cycle - stop_cycle;
        end
        repeat (4) @(posedge clk);
        measuring = 0;

        bound = spacing + 2;
        $display("  %s: spacing %0d, %0d block(s) an ack, phase %0d: descriptor %s, %0d ACK jobs taken, longest %0d cycles, mean %0.1f",
                 name, spacing, blocks, phase,
                 wait_cycles >= 0 ? $sformatf("taken after %0d cycles (bound %0d)", wait_cycles, bound)
                                  : (after_stop >= 0 ? $sformatf("not taken in %0d cycles, taken %0d cycles after the stream stopped",
                                                                 WAIT_LIMIT, after_stop)
                                                     : $sformatf("not taken in %0d cycles", WAIT_LIMIT + 2000)),
                 jobs, job_max, jobs != 0 ? real'(job_total) / jobs : 0.0);

        if (starve_expected) begin
            if (wait_cycles >= 0)
                $display("  %s: the descriptor was taken under a continuous stream", name);
            else
                $display("KNOWN %s: descriptor starved while rxa_valid stayed high for %0d cycles", name, WAIT_LIMIT);
            if (after_stop < 0 && wait_cycles < 0)
                fail("descriptor not taken after the stream stopped");
        end else if (wait_cycles < 0 || wait_cycles > bound) begin
            fail($sformatf("descriptor waited %0s, bound %0d", wait_cycles < 0 ? "for ever" :
                           $sformatf("%0d cycles", wait_cycles), bound));
        end

        if (test_errors == 0) begin
            passed_checks++;
            $display("PASS %s", name);
        end else begin
            failed_checks++;
            $display("FAIL %s (%0d errors)", name, test_errors);
        end
        repeat (4) @(negedge clk);
    endtask

    int covered_blocks [4] = '{1, 2, 3, 4};

    // SEQUENCE
    initial begin
        int spacing;
        cycle = 0;
        res_valid = 0;
        measuring = 0;
        generating = 0;
        passed_checks = 0;
        failed_checks = 0;
        if (!$value$plusargs("spacing=%d", spacing))
            spacing = 56;

        trial("a_back_to_back", 0, 0, 0, 1);
        for (int phase = 0; phase < spacing; phase += 4)
            trial($sformatf("b_window_updates_phase_%0d", phase), spacing, 0, phase, 0);
        foreach (covered_blocks[i])
            for (int phase = 0; phase < spacing; phase += 14)
                trial($sformatf("c_acks_of_%0d_blocks_phase_%0d", covered_blocks[i], phase), spacing,
                      covered_blocks[i], phase, 0);

        $display("%0d passed, %0d failed", passed_checks, failed_checks);
        if (failed_checks != 0)
            $fatal(1, "descriptor wait probe failed");
        $finish;
    end

endmodule
