`timescale 1ns/1ps

module tb_ini;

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

    typedef struct {
        int target;
        int status;
    } window_op_t;
    window_op_t  window_only_ops [$];

    logic        ctx_busy;
    int          ctx_delay;
    logic [2:0]  q_code;
    logic [15:0] q_target;
    logic [255:0] q_args;
    bit          ctx_stall;
    bit          ctx_hold;           // op_ready held low by the test

    assign op_ready = !rst && !ctx_busy && !ctx_stall && !ctx_hold;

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
                if (!q_args[63]) begin
                    // window only, for a target without an in-flight entry
                    if (q_args[63:48] != 16'd0)
                        fail("window-only ACK carries a head");
                    if (q_args[3:0] != c_conn[t] || !c_open[t] || q_args[15:4] != c_tgen[t])
                        status = 1;
                    else if (c_head[t][7])
                        status = 12;
                    else if (ack == c_una[t]) begin
                        c_window[t] = q_args[47:40];
                        status      = 3;
                    end else
                        status = 1;
                    window_only_ops.push_back('{t, status});
                end else if (q_args[3:0] != c_conn[t] || !c_open[t])
                    status = 1;
                else if (q_args[15:4] != c_tgen[t]) begin
                    c_tgen[t]   = q_args[15:4];
                    c_conn[t]   = c_conn[t] + 1;
                    c_window[t] = first_window;
                    status      = 2;
                    flags[0]    = 1;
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
                    c_tgen[t]   = q_args[27:16];
                    c_conn[t]   = c_conn[t] + 1;
                    c_window[t] = first_window;
                    status      = 2;
                    flags[0]    = 1;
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

    logic [5:0] last_state;
    always @(posedge clk) begin
        last_state <= dut.state;
        if (trace && dut.state != last_state && first_frame_cycle < 0 && desc_cycle >= 0)
            $display("  [cycle %0d] state %0d", cycle, dut.state);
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

    // Every header taken, with or without payload
    typedef struct {
        longint cycle;
        int target;
        int op;
        logic [23:0] seq;
        int len;
        logic [3:0] conn;
    } header_log_t;
    header_log_t  header_log [$];
    int           window_violations;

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
        // WINDOW WATCH
        // Applies to every frame of every case. Into a zero window only the
        // zero-length DATA probe at una may go.
        if (len != 0 && count > c_window[t]) begin
            window_violations++;
            fail($sformatf("%0s of %0d bytes at %h ends at block %0d of the chain, window is %0d",
                           hb(h, 0) == 8'h11 ? "CONNECT_DATA" : "DATA", len, seq, count, c_window[t]));
        end
        if (len == 0 && seq != c_una[t])
            fail($sformatf("zero-length frame at %h, una is %h", seq, c_una[t]));
        header_log.push_back('{cycle, t, hb(h, 0) & 15, seq, len, 4'(hb(h, 1))});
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


    // EXPIRY WATCH
    // Cycles from the last SEND or TIMEOUT result of the watched target to
    // the next TIMEOUT it issues, and the longest ack job of a stream, taken
    // between two rxa handshakes with no TIMEOUT issued in between.
    int     watch_target;
    longint watch_result, watch_expiry;
    bit     ack_stream;
    longint stream_take;
    longint stream_job_max;
    int     stream_jobs;
    bit     stream_timeout_between;

    always @(posedge clk) begin
        if (watch_target >= 0) begin
            if (res_valid && int'(q_target) == watch_target && (q_code == 3'd1 || q_code == 3'd4) &&
                watch_expiry < 0)
                watch_result = cycle;
            if (op_valid && op_ready && !ctx_busy && op_code == 3'd4 && int'(op_target) == watch_target &&
                watch_expiry < 0)
                watch_expiry = cycle;
        end
        if (op_valid && op_ready && !ctx_busy && op_code == 3'd4)
            stream_timeout_between = 1;
        if (ack_stream && rxa_valid && rxa_ready) begin
            if (stream_take >= 0 && !stream_timeout_between && cycle - stream_take > stream_job_max)
                stream_job_max = cycle - stream_take;
            stream_take = cycle;
            stream_jobs++;
            stream_timeout_between = 0;
        end
    end

    // FRAME TURN WATCH
    // Headers and last payload words of the watched target's frames, and
    // every ack or reject taken, by cycle.
    int     turn_target;
    longint turn_headers [$];
    longint turn_ends [$];
    longint ack_takes [$];

    always @(posedge clk) begin
        if (turn_target >= 0) begin
            if (txi_valid && txi_ready && ((hb(txi_thdr, 4) << 8) | hb(txi_thdr, 5)) == turn_target)
                turn_headers.push_back(cycle);
            if (txi_pay_valid && txi_pay_ready && txi_pay_last && frame_target == turn_target)
                turn_ends.push_back(cycle);
            if (rxa_valid && rxa_ready)
                ack_takes.push_back(cycle);
        end
    end

    // OPERATION WATCH
    // ACK and REJECT operations issued for the targets marked in op_watched,
    // and a log of every ACK and REJECT operation.
    bit op_watched [NT];
    int watched_ops;

    typedef struct {
        int target;
        int code;
        bit head_valid;
    } ack_op_t;
    ack_op_t ack_ops [$];

    always @(posedge clk) begin
        if (op_valid && op_ready && !ctx_busy && (op_code == 3'd2 || op_code == 3'd3))
            ack_ops.push_back('{int'(op_target), int'(op_code), op_args[63]});
        if (op_valid && op_ready && !ctx_busy && (op_code == 3'd2 || op_code == 3'd3) && int'(op_target) < NT &&
            op_watched[int'(op_target)]) begin
            string kind;
            kind = op_code == 3'd2 ? "ACK" : "REJECT";
            watched_ops++;
            fail($sformatf("%s operation issued for target %0d with connection %0d", kind, op_target,
                           op_args[3:0]));
        end
    end

    // PRIORITY WATCH
    // Each SEND when first offered, with op_prio and the cycles since the port
    // last offered a SEND or had a frame in hand. Reset counts as long idle.
    localparam longint LONG_IDLE = 1000000;
    longint port_active_cycle;
    bit     send_offered;
    int     send_prio [$];
    longint send_gap [$];

    always @(posedge clk) begin
        if (rst) begin
            port_active_cycle <= cycle - LONG_IDLE;
            send_offered      <= 1'b0;
        end else begin
            if (op_valid && op_code == 3'd1 && !send_offered) begin
                send_prio.push_back(int'(op_prio));
                send_gap.push_back(cycle - port_active_cycle);
            end
            send_offered <= op_valid && op_code == 3'd1;
            if (txi_valid || txi_pay_valid || h_busy || (op_valid && op_code == 3'd1))
                port_active_cycle <= cycle;
        end
    end

    // Priority is judged 16 cycles clear of 512 either side, because the
    // initiator sees its own transmit side go busy before the first header
    // is offered and go idle a cycle or two after the last word.
    localparam int IDLE_CYCLES = 512;
    localparam int IDLE_SLACK = 16;

    task automatic check_send_priority(input int first);
        for (int i = first; i < send_prio.size(); i++) begin
            $display("  SEND %0d: %0d cycles idle, op_prio %0d", i, send_gap[i], send_prio[i]);
            if (send_gap[i] < IDLE_CYCLES - IDLE_SLACK && send_prio[i] != 0)
                fail($sformatf("SEND %0d asked for fill priority after %0d idle cycles", i, send_gap[i]));
            if (send_gap[i] >= IDLE_CYCLES + IDLE_SLACK && send_prio[i] != 1)
                fail($sformatf("SEND %0d did not ask for fill priority after %0d idle cycles", i, send_gap[i]));
        end
    endtask

    task automatic wait_sends(input int n);
        for (int i = 0; i < 20000 && send_prio.size() < n; i++)
            @(posedge clk);
        if (send_prio.size() < n)
            fail($sformatf("%0d SEND operations offered, expected %0d", send_prio.size(), n));
    endtask

    // ACK TURN WATCH
    // Rxa, descriptor and frame handshakes, TIMEOUT issues and cycles with no
    // descriptor offered, by cycle.
    bit     gap_watch;
    longint gap_takes [$];
    longint gap_descs [$];
    longint gap_frames [$];
    longint gap_unoffered [$];
    longint gap_timeouts [$];
    int     gap_timeout_targets [$];

    always @(posedge clk) begin
        if (gap_watch) begin
            if (rxa_valid && rxa_ready)
                gap_takes.push_back(cycle);
            if (desc_valid && desc_ready)
                gap_descs.push_back(cycle);
            if (!desc_valid)
                gap_unoffered.push_back(cycle);
            if (txi_valid && txi_ready)
                gap_frames.push_back(cycle);
            if (op_valid && op_ready && op_code == 3'd4) begin
                gap_timeouts.push_back(cycle);
                gap_timeout_targets.push_back(int'(op_target));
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
        header_log.delete(); window_only_ops.delete(); window_violations = 0; ack_ops.delete();
        prio_seen = 0; replays_seen = 0;
        desc_cycle = -1; first_frame_cycle = -1; op_cycles = 0;
        watch_target = -1; watch_result = -1; watch_expiry = -1;
        ack_stream = 0; stream_take = -1; stream_job_max = 0; stream_jobs = 0; stream_timeout_between = 0;
        turn_target = -1; turn_headers.delete(); turn_ends.delete(); ack_takes.delete();
        watched_ops = 0;
        for (int t = 0; t < NT; t++) op_watched[t] = 0;
        ctx_hold = 0;
        gap_watch = 0;
        gap_takes.delete(); gap_descs.delete(); gap_frames.delete(); gap_unoffered.delete();
        gap_timeouts.delete(); gap_timeout_targets.delete();
        send_prio.delete(); send_gap.delete();
        retx_timeout_cycles = 24'd3000;
        retry_limit = 4'd8;
        port_link_up = 1'b1;
        test_errors = 0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
    endtask

    // Engine reset in mid-traffic. The work queues, replay buffer and MAC
    // transmit side share the reset, the cache scrubs every context, and the
    // peer keeps its state. Messages in flight are dropped without completion.
    task automatic engine_reset();
        @(negedge clk);
        rst = 1'b1;
        desc_q.delete();
        ack_q.delete();
        free_q.delete();
        for (int b = 0; b < 128; b++) begin
            free_q.push_back(b);
            bt_committed[b] = 0;
            bt_next_ok[b] = 0;
        end
        begin
            int open_messages [$];
            foreach (exp_status[m])
                if (!completed.exists(m))
                    open_messages.push_back(m);
            foreach (open_messages[i]) begin
                exp_status.delete(open_messages[i]);
                exp_reason.delete(open_messages[i]);
            end
        end
        for (int t = 0; t < NT; t++) begin
            c_open[t] = 0;
            c_head[t] = 0;
            c_tail[t] = 0;
            c_una[t]  = c_nxt[t];
            c_conn[t] = c_conn[t] + 4;
        end
        repeat (3) @(negedge clk);
        rst = 1'b0;
    endtask

    task automatic wait_done(input int max_cycles);
        int n = 0;
        while (n < max_cycles) begin
            @(posedge clk);
            n++;
            if (desc_q.size() == 0 && completed.size() == exp_status.size() && free_q.size() == 128 &&
                !txi_valid && !txi_pay_valid && !h_busy)
                break;
        end
        repeat (200) @(posedge clk);
        if (completed.size() != exp_status.size())
            fail($sformatf("%0d of %0d messages completed", completed.size(), exp_status.size()));
        if (free_q.size() != 128)
            fail($sformatf("%0d blocks free at the end, expected 128", free_q.size()));
        for (int t = 0; t < NT; t++)
            if (c_head[t][7] && c_enabled[t] && !c_ecc[t])
                fail($sformatf("context %0d still holds a chain", t));
    endtask

    task automatic finish_test();
        if (test_errors == 0) begin
            passed++;
            $display("PASS %s (frames %0d, connects %0d, replays %0d, ignored %0d)", test_name,
                     frames_sent, connects_sent, replays_seen, cnt_ignored);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", test_name, test_errors);
        end
    endtask

    // SENDING RULE HELPERS
    // The ack of a frame is held only once its payload has passed, so a
    // release just after a header is taken waits for it.
    task automatic release_acks(input int n);
        for (int i = 0; i < n; i++) begin
            for (int k = 0; k < 3000 && held_q.size() == 0; k++)
                @(posedge clk);
            if (held_q.size() == 0) begin
                fail("no held ack to release");
                return;
            end
            ack_q.push_back('{cycle + 20, held_q.pop_front()});
        end
    endtask

    task automatic wait_frames(input int n, input int max_cycles);
        for (int i = 0; i < max_cycles && frame_log.size() < n; i++)
            @(posedge clk);
    endtask

    task automatic expect_frame(input int i, input int in_flight, input int blocks, input int offset, input bit last);
        if (i >= frame_log.size()) begin
            fail($sformatf("frame %0d (%0d blocks at message block %0d, %0d in flight) was not sent",
                           i, blocks, offset, in_flight));
            return;
        end
        if (frame_log[i].in_flight != in_flight || frame_log[i].blocks != blocks ||
            frame_log[i].offset != offset || frame_log[i].last != last)
            fail($sformatf("frame %0d is %0d blocks at message block %0d with %0d in flight, last %0d; expected %0d blocks at %0d with %0d in flight, last %0d",
                           i, frame_log[i].blocks, frame_log[i].offset, frame_log[i].in_flight, frame_log[i].last,
                           blocks, offset, in_flight, last));
    endtask

    // No frame beyond the first n may have left while the peer holds its acks.
    task automatic expect_no_frame_after(input int n, input string reason);
        for (int i = n; i < frame_log.size(); i++)
            fail($sformatf("frame %0d (%0d blocks at message block %0d, %0d in flight, window %0d) left although %s",
                           i, frame_log[i].blocks, frame_log[i].offset, frame_log[i].in_flight, frame_log[i].window,
                           reason));
    endtask

    // Counts the check just run and starts the next one on the same traffic.
    task automatic next_check(input string name);
        finish_test();
        test_name = name;
        test_errors = 0;
    endtask

    task automatic hold_setup(input int window);
        reset_all();
        first_window = 8'(window);
        p_window = window;
        hold_acks = 1;
        check_open_rule = 1;
        retx_timeout_cycles = 24'd1000000;
    endtask

    // 128 one-block messages to targets 0 to 127 use every block and every
    // in-flight entry. Only the kept target answers, and its ack is held.
    task automatic fill_table(input int kept);
        int entries;
        retx_timeout_cycles = 24'd1000000;
        hold_acks = 1;
        for (int t = 0; t < 128; t++) begin
            p_silent[t] = t != kept;
            send_message(t, 64 + t, 3200 + t);
        end
        for (int i = 0; i < 100000 && frames_sent < 128; i++)
            @(posedge clk);
        repeat (200) @(posedge clk);
        if (frames_sent != 128 || free_q.size() != 0)
            fail($sformatf("%0d frames sent and %0d blocks free after filling, expected 128 and 0",
                           frames_sent, free_q.size()));
        if (held_q.size() != 1)
            fail($sformatf("%0d acks held for target %0d, expected one", held_q.size(), kept));
        entries = 0;
        for (int e = 0; e < 128; e++)
            if (dut.status_rows.mem[e[6:3]][e[2:0]])
                entries++;
        if (entries != 128)
            fail($sformatf("%0d in-flight entries valid, expected 128", entries));
    endtask

    // ZERO WINDOW HELPERS
    // Index of the first header of target t at or after index first, or -1.
    function automatic int header_after(input int t, input int first);
        for (int i = first; i < header_log.size(); i++)
            if (header_log[i].target == t)
                return i;
        return -1;
    endfunction

    task automatic wait_header(input int t, input int first, input int max_cycles, output int index);
        index = header_after(t, first);
        for (int i = 0; i < max_cycles && index < 0; i++) begin
            @(posedge clk);
            index = header_after(t, first);
        end
    endtask

    // Every header of target t from index first on must be the zero-length
    // DATA probe at una.
    task automatic expect_probes_only(input int t, input int first, input string reason, output int probes);
        probes = 0;
        for (int i = first; i < header_log.size(); i++) begin
            if (header_log[i].target != t)
                continue;
            if (header_log[i].len != 0 || header_log[i].op != 2)
                fail($sformatf("%0s of %0d bytes at %h left although %0s",
                               header_log[i].op == 1 ? "CONNECT_DATA" : "DATA", header_log[i].len,
                               header_log[i].seq, reason));
            else
                probes++;
        end
    endtask

    task automatic wait_acks_taken(input int settle);
        for (int i = 0; i < 20000 && ack_q.size() != 0; i++)
            @(posedge clk);
        if (ack_q.size() != 0)
            fail($sformatf("%0d acks or rejects not taken", ack_q.size()));
        repeat (settle) @(posedge clk);
    endtask

    function automatic int entries_valid();
        int entries = 0;
        for (int e = 0; e < 128; e++)
            if (dut.status_rows.mem[e[6:3]][e[2:0]])
                entries++;
        return entries;
    endfunction

    // The first frame fills the peer's staging, so its ack takes the window
    // to 0 with ten blocks still held. A reject, or an ack under a new
    // generation, then starts a replay. The new connection must start under
    // FIRST_WINDOW at once, with a CONNECT_DATA at una that carries payload,
    // and not wait for the timer.
    task automatic replay_after_zero_window(input int t, input bit by_reject, input int msgid);
        localparam int RETX = 30000;
        localparam int CONNECT_BOUND = 2000;
        logic [191:0] h;
        longint replay_cycle;
        int replays_base, first, index;
        first_window = 2;
        p_window = 4;
        close_after = 1;
        retx_timeout_cycles = 24'(RETX);
        retry_limit = 4'd15;
        send_message(t, 3072, msgid);
        for (int i = 0; i < 20000 && frames_sent < 1; i++)
            @(posedge clk);
        for (int i = 0; i < 20000 && c_window[t] != 0; i++)
            @(posedge clk);
        repeat (300) @(posedge clk);
        if (frames_sent != 1 || c_window[t] != 0 || !c_head[t][7]) begin
            fail($sformatf("%0d frames sent and window %0d before the replay, expected one frame and a zero window",
                           frames_sent, c_window[t]));
            return;
        end

        // new generation at the peer
        p_gen[t]  = p_gen[t] + 1;
        p_open[t] = 0;
        if (by_reject)
            h = ack_header(t, 1, c_conn[t], c_una[t], c_tgen[t]);
        else
            h = ack_header(t, 0, c_conn[t], 24'd0, 12'd0);
        first = header_log.size();
        replays_base = replays_seen;
        @(negedge clk);
        ack_q.push_back('{cycle, h});
        replay_cycle = -1;
        for (int i = 0; i < 20000 && replay_cycle < 0; i++) begin
            @(posedge clk);
            if (replays_seen != replays_base)
                replay_cycle = cycle;
        end
        if (replay_cycle < 0) begin
            fail("the context gave no REPLAY");
            return;
        end
        wait_header(t, first, CONNECT_BOUND, index);
        if (index < 0)
            fail($sformatf("no frame within %0d cycles of the REPLAY, window %0d", CONNECT_BOUND, c_window[t]));
        else begin
            $display("  first frame %0d cycles after the REPLAY: op %0d, %0d bytes at %h, una %h",
                     header_log[index].cycle - replay_cycle, header_log[index].op, header_log[index].len,
                     header_log[index].seq, c_una[t]);
            if (header_log[index].op != 1 || header_log[index].len == 0 ||
                header_log[index].len > int'(first_window) * 256 || header_log[index].seq != c_una[t] ||
                header_log[index].conn != c_conn[t])
                fail($sformatf("replay starts with op %0d of %0d bytes at %h conn %0d, expected CONNECT_DATA of 1 to %0d blocks at %h conn %0d",
                               header_log[index].op, header_log[index].len, header_log[index].seq,
                               header_log[index].conn, first_window, c_una[t], c_conn[t]));
        end

        p_closed = 0;
        wait_done(400000);
        if (replays_seen != replays_base + 1)
            fail($sformatf("%0d replays, expected one", replays_seen - replays_base));
        if (window_violations != 0)
            fail($sformatf("%0d frames beyond the window", window_violations));
    endtask

    initial begin
        int m;
        cycle = 0;
        passed = 0;
        failed = 0;
        res_valid = 0;

        test_name = "single_256";
        reset_all();
        send_message(1, 256, 100);
        wait_done(20000);
        if (prio_seen == 0) fail("SEND on an idle port did not ask for fill priority");
        $display("  descriptor to header: %0d cycles, %0d of them in the context operation",
                 first_frame_cycle - desc_cycle, op_cycles);
        finish_test();

        test_name = "sizes_1_256_257_1280_16k";
        reset_all();
        send_message(2, 1, 200);
        send_message(2, 256, 201);
        send_message(2, 257, 202);
        send_message(2, 1280, 203);
        send_message(2, 16384, 204);
        wait_done(100000);
        finish_test();

        test_name = "closed_window";
        reset_all();
        first_window = 2;
        p_window = 3;
        send_message(3, 4000, 300);
        fork
            begin
                wait (accepted == 2);
                p_closed = 1;
                repeat (12000) @(posedge clk);
                p_closed = 0;
            end
        join_none
        wait_done(200000);
        if (max_blocks_in_window > 3) fail("frame beyond the advertised window");
        if (probes_sent == 0) fail("no zero-window probe was sent");
        finish_test();

        // The ack of the first frame closes the window for longer than the retry
        // limit allows, so only acked zero-length probes keep the messages alive.
        test_name = "probe_after_timeout";
        reset_all();
        first_window = 4;
        p_window = 4;
        retry_limit = 2;
        close_after = 1;
        send_message(19, 1024, 1900);
        send_message(19, 2000, 1901);
        fork
            begin
                wait (p_closed);
                repeat (20000) @(posedge clk);
                p_closed = 0;
            end
        join_none
        wait_done(200000);
        if (empty_frames < 3) fail($sformatf("%0d zero-length probes, expected at least three", empty_frames));
        finish_test();

        // The peer reclaims while its window is closed. The reject starts a new
        // connection under FIRST_WINDOW, so its CONNECT_DATA carries payload
        // although the old window was zero.
        test_name = "reject_while_window_closed";
        reset_all();
        first_window = 4;
        p_window = 4;
        send_message(22, 3000, 2200);
        fork
            begin
                wait (accepted == 1);
                p_closed = 1;
                wait (probes_sent == 1);
                p_gen[22]  = p_gen[22] + 1;
                p_open[22] = 0;
                repeat (12000) @(posedge clk);
                p_closed = 0;
            end
        join_none
        wait_done(300000);
        if (replays_seen != 1) fail($sformatf("%0d replays, expected one", replays_seen));
        finish_test();

        // The first ack shrinks the connection's first window to one block
        // while later frames of the same message are ready to go.
        test_name = "window_shrinks_mid_stream";
        reset_all();
        p_window = 1;
        send_message(21, 4096, 2100);
        for (int i = 0; i < 6; i++)
            send_message(21, 100, 2101 + i);
        wait_done(300000);
        if (max_blocks_in_window > 8) fail("frame beyond the first window");
        finish_test();

        test_name = "cumulative_ack_five_blocks";
        reset_all();
        ack_every = 5;
        send_message(4, 1280, 400);
        for (int i = 0; i < 10; i++)
            send_message(4, 100 + i, 401 + i);
        wait_done(100000);
        finish_test();

        test_name = "lost_acks";
        reset_all();
        drop_acks = 3;
        for (int i = 0; i < 6; i++)
            send_message(5, 700, 500 + i);
        wait_done(200000);
        finish_test();

        test_name = "reject_and_replay";
        reset_all();
        reclaim_after = 3;
        send_message(6, 16384, 600);
        send_message(6, 300, 601);
        wait_done(300000);
        if (replays_seen != 1) fail($sformatf("%0d replays, expected one", replays_seen));
        finish_test();

        test_name = "timeout_to_failure";
        reset_all();
        p_dead = 1;
        retry_limit = 3;
        send_message(7, 2000, 700, 1, 1);
        send_message(7, 10, 701, 1, 1);
        wait_done(200000);
        finish_test();

        test_name = "timeout_link_down";
        reset_all();
        p_dead = 1;
        retry_limit = 2;
        port_link_up = 0;
        send_message(8, 600, 800, 1, 2);
        wait_done(200000);
        finish_test();

        test_name = "many_targets_with_loss";
        reset_all();
        loss_percent = 10;
        retx_timeout_cycles = 4000;
        retry_limit = 15;
        m = 900;
        for (int r = 0; r < 3; r++)
            for (int t = 0; t < 8; t++) begin
                send_message(t, 1 + int'($urandom_range(0, 1199)), m);
                m++;
            end
        wait_done(600000);
        finish_test();

        test_name = "forty_targets";
        reset_all();
        loss_percent = 3;
        retry_limit = 15;
        for (int t = 0; t < 40; t++)
            send_message((t * 7) % 40, 1 + int'($urandom_range(0, 700)), 1200 + t);
        wait_done(600000);
        finish_test();

        test_name = "window_one_small_messages";
        reset_all();
        first_window = 1;
        p_window = 1;
        for (int i = 0; i < 12; i++)
            send_message(13, 1 + 20 * i, 1300 + i);
        wait_done(200000);
        if (max_blocks_in_window > 1) fail("frame beyond a one-block window");
        finish_test();

        test_name = "stale_ack_after_replay";
        reset_all();
        reclaim_after = 2;
        replay_old_ack = 1;
        send_message(14, 6000, 1400);
        wait_done(300000);
        if (replays_seen != 1) fail($sformatf("%0d replays, expected one", replays_seen));
        finish_test();

        test_name = "ecc_error_on_ack";
        reset_all();
        first_window = 1;
        p_window = 1;
        send_message(15, 256, 1500, 1, 3);
        send_message(15, 256, 1501, 1, 3);
        send_message(15, 256, 1502, 1, 3);
        fork
            begin
                wait (frames_sent >= 1);
                c_ecc[15] = 1;
            end
        join_none
        wait_done(100000);
        finish_test();

        // Rate at 256-byte messages: a port at line rate sends one data
        // frame every 290 engine cycles.
        test_name = "rate_256";
        reset_all();
        begin
            longint start_cycle;
            start_cycle = cycle;
            for (int i = 0; i < 96; i++) begin
                while (free_q.size() < 1)
                    @(posedge clk);
                @(negedge clk);
                send_message(20 + i % 8, 256, 1700 + i);
            end
            wait_done(200000);
            $display("  rate_256: %0d cycles per message", (cycle - start_cycle - 200) / 96);
            if (cycle - start_cycle - 200 > 96 * 290)
                fail("256-byte messages slower than one per 290 cycles");
        end
        finish_test();

        test_name = "engine_reset_mid_traffic";
        reset_all();
        send_message(16, 16384, 1600);
        send_message(17, 3000, 1601);
        wait (frames_sent >= 4);
        engine_reset();
        send_message(16, 700, 1602);
        send_message(17, 256, 1603);
        wait_done(100000);
        finish_test();

        test_name = "bad_descriptor_and_context_errors";
        reset_all();
        c_enabled[9] = 0;
        send_message(10, 500, 1000, 1, 5, 1);
        send_message(9, 300, 1001, 1, 6);
        send_message(11, 2560, 1002);
        foreach (first_msg[b])
            if (first_msg[b] == 1002)
                send_empty_descriptor(11, 40, 1003, b);
        send_message(11, 256, 1004);
        wait_done(50000);
        finish_test();

        test_name = "ecc_error_fails_held_messages";
        reset_all();
        p_dead = 1;
        retx_timeout_cycles = 2000;
        send_message(12, 900, 1100, 1, 3);
        send_message(12, 1300, 1101, 1, 3);
        fork
            begin
                wait (frames_sent >= 2);
                c_ecc[12] = 1;
            end
        join_none
        wait_done(100000);
        finish_test();

        // A flipped head parity bit must stop the free walk. The blocks are
        // then lost, and the message gets no completion.
        test_name = "head_parity_error";
        reset_all();
        p_dead = 1;
        retry_limit = 1;
        send_message(18, 600, 1800, 1, 1);
        wait (frames_sent >= 1);
        for (int e = 0; e < 128; e++)
            if (dut.status_rows.mem[e[6:3]][e[2:0]])
                dut.entries.unchecked.mem[{e[6:0], 2'd0}][1] = ~dut.entries.unchecked.mem[{e[6:0], 2'd0}][1];
        repeat (20000) @(posedge clk);
        if (cnt_parity != 1)
            fail($sformatf("parity count %0d, expected 1", cnt_parity));
        if (completed.size() != 0)
            fail("message completed although its head copy is corrupt");
        if (free_q.size() != 125)
            fail($sformatf("%0d blocks free, expected 125 with three lost", free_q.size()));
        finish_test();

        // With a timeout of one cycle every timer check is an expiry, so
        // expiries often wait while the ack that empties their entry is
        // handled. A removed entry must not come back on such an expiry.
        test_name = "timer_expiry_at_removal";
        reset_all();
        retx_timeout_cycles = 24'd1;
        retry_limit = 4'd15;
        for (int i = 0; i < 48; i++)
            send_message(30 + i % 6, 1 + int'($urandom_range(0, 600)), 2300 + i);
        wait_done(300000);
        finish_test();

        // SENDING RULE
        // A 16 KB message into a 16-block window while the peer holds its
        // acks. The window edge must not cut a one-block frame.
        test_name = "w16_three_full_frames";
        hold_setup(16);
        send_message(24, 16384, 2400);
        wait_frames(3, 20000);
        expect_frame(0, 0, 5, 0, 0);
        expect_frame(1, 5, 5, 5, 0);
        expect_frame(2, 10, 5, 10, 0);

        next_check("w16_waits_with_one_block_open");
        repeat (3000) @(posedge clk);
        expect_no_frame_after(3, "15 of 16 blocks are in flight");

        // room 6 of 16 opens five blocks but not half the window
        next_check("w16_five_open_after_first_ack");
        begin
            int n;
            n = frame_log.size();
            release_acks(1);
            wait_frames(n + 1, 3000);
            repeat (3000) @(posedge clk);
            expect_frame(n, 10, 5, 15, 0);
            expect_no_frame_after(n + 1, "15 of 16 blocks are in flight again");
        end

        next_check("w16_message_without_short_frames");
        hold_acks = 0;
        release_acks(held_q.size());
        wait_done(100000);
        begin
            int short_frames;
            short_frames = 0;
            foreach (frame_log[i])
                if (frame_log[i].blocks < 5 && !frame_log[i].last)
                    short_frames++;
            if (short_frames != 0)
                fail($sformatf("%0d frames shorter than five blocks inside the message", short_frames));
            if (frame_log.size() != 13)
                fail($sformatf("%0d frames for 64 blocks, expected 13", frame_log.size()));
            else
                expect_frame(12, frame_log[12].in_flight, 4, 60, 1);
        end
        finish_test();

        // With nothing in flight a window under five blocks still lets a
        // frame out, and the message's short last frame follows.
        test_name = "w3_short_frames_with_nothing_in_flight";
        hold_setup(3);
        send_message(25, 2048, 2500);
        wait_frames(1, 20000);
        repeat (3000) @(posedge clk);
        expect_frame(0, 0, 3, 0, 0);
        expect_no_frame_after(1, "the 3-block window is full");
        release_acks(1);
        wait_frames(2, 3000);
        expect_frame(1, 0, 3, 3, 0);
        release_acks(1);
        wait_frames(3, 3000);
        expect_frame(2, 0, 2, 6, 1);
        hold_acks = 0;
        release_acks(held_q.size());
        wait_done(50000);
        if (frame_log.size() != 3)
            fail($sformatf("%0d frames for 8 blocks in a 3-block window, expected 3", frame_log.size()));
        finish_test();

        // 5 of 8 in flight leaves 3 open, under five and under half the window
        test_name = "w8_waits_with_three_open";
        hold_setup(8);
        send_message(26, 1280, 2600);
        send_message(26, 2048, 2601);
        wait_frames(1, 20000);
        repeat (3000) @(posedge clk);
        expect_frame(0, 0, 5, 0, 1);
        expect_no_frame_after(1, "5 of 8 blocks are in flight");
        release_acks(1);
        wait_frames(2, 3000);
        repeat (3000) @(posedge clk);
        expect_frame(1, 0, 5, 0, 0);
        expect_no_frame_after(2, "5 of 8 blocks are in flight again");
        release_acks(1);
        wait_frames(3, 3000);
        expect_frame(2, 0, 3, 5, 1);
        hold_acks = 0;
        release_acks(held_q.size());
        wait_done(50000);
        finish_test();

        // 4 of 8 in flight leaves half the window open, though under five blocks
        test_name = "w8_half_open_with_four_in_flight";
        hold_setup(8);
        send_message(27, 1024, 2700);
        send_message(27, 2048, 2701);
        wait_frames(2, 20000);
        repeat (3000) @(posedge clk);
        expect_frame(0, 0, 4, 0, 1);
        expect_frame(1, 4, 4, 0, 0);
        expect_no_frame_after(2, "the 8-block window is full");
        release_acks(1);
        wait_frames(3, 3000);
        expect_frame(2, 4, 4, 4, 1);
        hold_acks = 0;
        release_acks(held_q.size());
        wait_done(50000);
        finish_test();

        // 11 of 16 open, so the two-block end of the message leaves at once
        test_name = "w16_short_last_frame_in_flight";
        hold_setup(16);
        send_message(28, 1792, 2800);
        wait_frames(2, 20000);
        expect_frame(0, 0, 5, 0, 0);
        expect_frame(1, 5, 2, 5, 1);
        hold_acks = 0;
        release_acks(held_q.size());
        wait_done(50000);
        finish_test();

        // EXPIRY AGAINST AN ACK STREAM
        // Window updates for target 43 are held on rxa without a gap while the
        // timer of target 42 runs out. A due expiry may wait for one ack job,
        // so the TIMEOUT of 42 must issue within RETX_TIMEOUT, one scan of the
        // 128 entries, one ack job and EXPIRY_MARGIN cycles of its SEND result.
        // EXPIRY_MARGIN covers the restart after that result (4 cycles), the
        // timer's read and compare (3), the entry load and TIMEOUT issue (9)
        // and op_ready stalls of the context model (8).
        // ACK_JOB_CYCLES is the longest window-update job of this stream, 32
        // cycles in 312 jobs on the RTL that starves the expiry, with 16 more
        // for the random context delay, and the case fails if a job takes longer. Target 43 starts 1000 cycles
        // after 42, so its own expiry does not fall inside the bound of 42.
        test_name = "expiry_during_back_to_back_acks";
        reset_all();
        begin
            localparam int RETX = 2000;
            localparam int SCAN_CYCLES = 128;
            localparam int EXPIRY_MARGIN = 24;
            localparam int ACK_JOB_CYCLES = 48;
            localparam int EXPIRY_BOUND = RETX + SCAN_CYCLES + EXPIRY_MARGIN + ACK_JOB_CYCLES;
            longint stream_start;
            retx_timeout_cycles = 24'(RETX);
            retry_limit = 4'd15;
            p_silent[42] = 1;
            p_silent[43] = 1;
            watch_target = 42;
            send_message(42, 256, 3101);
            for (int i = 0; i < 20000 && frames_sent < 1; i++)
                @(posedge clk);
            repeat (1000) @(posedge clk);
            @(negedge clk);
            send_message(43, 256, 3100);
            for (int i = 0; i < 20000 && frames_sent < 2; i++)
                @(posedge clk);
            if (frames_sent < 2)
                fail("first frames of targets 42 and 43 were not sent");
            @(negedge clk);
            ack_stream = 1;
            stream_start = cycle;
            fork
                while (ack_stream) begin
                    while (ack_q.size() < 2)
                        ack_q.push_back('{cycle, window_update(43)});
                    @(negedge clk);
                end
            join_none
            while (watch_expiry < 0 && cycle < watch_result + 4 * EXPIRY_BOUND)
                @(posedge clk);
            ack_stream = 0;
            $display("  expiry of 42 after %0d cycles (bound %0d), %0d acks of 43 taken, longest ack job %0d cycles",
                     watch_expiry < 0 ? -1 : watch_expiry - watch_result, EXPIRY_BOUND, stream_jobs,
                     stream_job_max);
            if (watch_expiry < 0)
                fail($sformatf("no TIMEOUT for 42 within %0d cycles of its SEND result while %0d acks of 43 were taken",
                               4 * EXPIRY_BOUND, stream_jobs));
            else if (watch_expiry - watch_result > EXPIRY_BOUND)
                fail($sformatf("TIMEOUT for 42 issued %0d cycles after its SEND result, bound %0d",
                               watch_expiry - watch_result, EXPIRY_BOUND));
            if (watch_result < 0 || watch_result >= stream_start)
                fail("no SEND result of 42 before the ack stream began");
            if (stream_jobs < 20)
                fail($sformatf("only %0d acks of 43 taken in the stream", stream_jobs));
            if (stream_job_max > ACK_JOB_CYCLES)
                fail($sformatf("an ack job took %0d cycles, longer than the %0d in the bound", stream_job_max,
                               ACK_JOB_CYCLES));
            p_silent[42] = 0;
            p_silent[43] = 0;
            wait_done(200000);
        end
        finish_test();

        // FULL IN-FLIGHT TABLE
        // Every entry is in use, and only target 77 answers. A stray ack and a
        // stray reject for targets outside the table must each be counted and
        // ignored within STRAY_JOB_BOUND cycles of being taken, measured to the
        // next rxa handshake, because the lookup stops after its 16 rows.
        // STRAY_JOB_BOUND is the 19 cycles of a lookup, one dispatch cycle with
        // the registered rxa_ready and 4 cycles of margin. The reject job calls
        // no context operation. The stray ack may run a window-only ACK, which
        // the closed send state of its context ignores, so the cycles with an
        // operation outstanding are left out of its job, and OPERATION_STEPS
        // more are allowed to issue it and take its result.
        test_name = "stray_acks_with_full_table";
        reset_all();
        begin
            localparam int KEPT = 77;
            localparam int STRAY_ACK = 140;
            localparam int STRAY_REJECT = 150;
            localparam int STRAY_JOB_BOUND = 24;
            localparam int OPERATION_STEPS = 8;
            logic [191:0] stray [3];
            longint taken [3];
            int operation_cycles [3];
            int ignored_at [3];
            int ignored_base;
            fill_table(KEPT);

            stray[0] = ack_header(STRAY_ACK, 0, c_conn[STRAY_ACK], 24'd0, 12'd0);
            stray[1] = ack_header(STRAY_REJECT, 1, c_conn[STRAY_REJECT], c_nxt[STRAY_REJECT],
                                  c_tgen[STRAY_REJECT]);
            stray[2] = '0;
            if (held_q.size() != 0)
                stray[2] = held_q.pop_front();
            ignored_base = cnt_ignored;
            @(negedge clk);
            foreach (stray[i])
                ack_q.push_back('{cycle, stray[i]});
            foreach (taken[i]) begin
                taken[i] = -1;
                operation_cycles[i] = 0;
                for (int k = 0; k < 1000 && taken[i] < 0; k++) begin
                    @(posedge clk);
                    if (rxa_valid && rxa_ready)
                        taken[i] = cycle;
                    else if (op_valid || ctx_busy)
                        operation_cycles[i]++;
                end
                ignored_at[i] = cnt_ignored;
            end
            $display("  stray ack job %0d cycles and %0d at the context (bound %0d), stray reject job %0d cycles (bound %0d), ignored %0d",
                     taken[0] < 0 || taken[1] < 0 ? -1 : taken[1] - taken[0] - operation_cycles[1],
                     operation_cycles[1], STRAY_JOB_BOUND + OPERATION_STEPS,
                     taken[1] < 0 || taken[2] < 0 ? -1 : taken[2] - taken[1], STRAY_JOB_BOUND,
                     int'(cnt_ignored) - ignored_base);
            if (taken[0] < 0)
                fail("stray ack was not taken");
            if (taken[1] < 0)
                fail("stray reject was not taken within 1000 cycles of the stray ack");
            else if (taken[0] >= 0 && taken[1] - taken[0] - operation_cycles[1] > STRAY_JOB_BOUND + OPERATION_STEPS)
                fail($sformatf("stray ack job took %0d cycles besides %0d at the context, bound %0d",
                               taken[1] - taken[0] - operation_cycles[1], operation_cycles[1],
                               STRAY_JOB_BOUND + OPERATION_STEPS));
            if (taken[2] < 0)
                fail("ack of target 77 was not taken within 1000 cycles of the stray reject");
            else if (taken[1] >= 0 && taken[2] - taken[1] > STRAY_JOB_BOUND)
                fail($sformatf("stray reject job took %0d cycles, bound %0d", taken[2] - taken[1],
                               STRAY_JOB_BOUND));
            if (ignored_at[1] != ignored_base + 1 || ignored_at[2] != ignored_base + 2)
                fail($sformatf("ignored count rose by %0d after the stray ack and %0d after the stray reject, expected 1 and 2",
                               ignored_at[1] - ignored_base, ignored_at[2] - ignored_base));

            // the held ack completes its message
            for (int i = 0; i < 2000 && !completed.exists(3200 + KEPT); i++)
                @(posedge clk);
            if (!completed.exists(3200 + KEPT))
                fail($sformatf("message %0d of target %0d did not complete after its ack", 3200 + KEPT, KEPT));
            if (completed.size() != 1)
                fail($sformatf("%0d messages completed, expected one", completed.size()));
            if (int'(cnt_ignored) != ignored_base + 2)
                fail($sformatf("ignored count rose by %0d, expected 2", int'(cnt_ignored) - ignored_base));

            // Drain the rest through replays. One round of 127 TIMEOUT jobs and
            // replays takes longer than the usual timeout, so the timeout is set
            // above one round to keep the retry counts low.
            hold_acks = 0;
            for (int t = 0; t < 128; t++)
                p_silent[t] = 0;
            retry_limit = 4'd15;
            retx_timeout_cycles = 24'd50000;
            wait_done(1000000);
        end
        finish_test();

        // Acks and rejects for targets in the full table that echo another
        // connection number than their entry's. The entry holds the number, so
        // each must be counted and ignored without a context operation, and the
        // context, the blocks and the completions must stay as they were. Taken
        // at face value, the first two would complete their messages, and the
        // reject and the ack under a new generation would start replays. The
        // held ack of 77 follows them and completes its message.
        test_name = "stale_connection_with_full_table";
        reset_all();
        begin
            localparam int KEPT = 77;
            int           targets [4] = '{0, 127, 64, 100};
            logic [3:0]   conns [4];
            logic [191:0] stale [5];
            longint       taken [5];
            logic [23:0]  una_before [4], nxt_before [4];
            logic [7:0]   head_before [4];
            logic [3:0]   conn_before [4];
            logic [11:0]  gen_before [4];
            int           ignored_base, replays_base, ignored_at_kept;

            fill_table(KEPT);
            foreach (targets[i]) begin
                int t;
                t = targets[i];
                una_before[i]  = c_una[t];
                nxt_before[i]  = c_nxt[t];
                head_before[i] = c_head[t];
                conn_before[i] = c_conn[t];
                gen_before[i]  = c_tgen[t];
                op_watched[t]  = 1;
            end
            conns = '{c_conn[0] - 4'd1, c_conn[127] + 4'd1, c_conn[64] + 4'd8, c_conn[100] - 4'd1};

            // ack of the whole message under the previous connection
            stale[0] = ack_header(0, 0, conns[0], 24'd0, 12'd0);
            {stale[0][95:88], stale[0][103:96], stale[0][111:104]} = c_nxt[0];
            // the same under a later connection, entry in the last row
            stale[1] = ack_header(127, 0, conns[1], 24'd0, 12'd0);
            {stale[1][95:88], stale[1][103:96], stale[1][111:104]} = c_nxt[127];
            // reject of a frame that was sent
            stale[2] = ack_header(64, 1, conns[2], c_una[64], c_tgen[64]);
            // ack under a new generation
            stale[3] = ack_header(100, 0, conns[3], 24'd0, 12'd0);
            {stale[3][95:88], stale[3][103:96], stale[3][111:104]} = c_una[100];
            {stale[3][55:48], stale[3][63:56]} = {4'd0, c_tgen[100] + 12'd1};
            stale[4] = '0;
            if (held_q.size() != 0)
                stale[4] = held_q.pop_front();

            ignored_base = cnt_ignored;
            replays_base = cnt_replays;
            @(negedge clk);
            foreach (stale[i])
                ack_q.push_back('{cycle, stale[i]});
            foreach (taken[i]) begin
                taken[i] = -1;
                for (int k = 0; k < 1000 && taken[i] < 0; k++) begin
                    @(posedge clk);
                    if (rxa_valid && rxa_ready)
                        taken[i] = cycle;
                end
                if (taken[i] < 0)
                    fail($sformatf("ack or reject %0d of 5 was not taken within 1000 cycles", i));
            end
            ignored_at_kept = cnt_ignored;
            for (int i = 0; i < 2000 && !completed.exists(3200 + KEPT); i++)
                @(posedge clk);
            repeat (100) @(posedge clk);
            $display("  stale acks: ignored %0d, ACK or REJECT operations %0d, completions %0d, replays %0d",
                     ignored_at_kept - ignored_base, watched_ops, completed.size(), int'(cnt_replays) - replays_base);

            if (ignored_at_kept - ignored_base != 4)
                fail($sformatf("ignored count rose by %0d over the four stale acks and rejects, expected 4",
                               ignored_at_kept - ignored_base));
            if (int'(cnt_ignored) - ignored_base != 4)
                fail($sformatf("ignored count rose by %0d in all, expected 4", int'(cnt_ignored) - ignored_base));
            foreach (targets[i]) begin
                int t;
                t = targets[i];
                if (c_una[t] != una_before[i] || c_nxt[t] != nxt_before[i] || c_head[t] != head_before[i] ||
                    c_conn[t] != conn_before[i] || c_tgen[t] != gen_before[i])
                    fail($sformatf("context %0d changed after an ack or reject with connection %0d (current %0d)",
                                   t, conns[i], conn_before[i]));
                if (completed.exists(3200 + t))
                    fail($sformatf("message %0d of target %0d completed on a stale ack", 3200 + t, t));
            end
            if (!completed.exists(3200 + KEPT))
                fail($sformatf("message %0d of target %0d did not complete after its ack", 3200 + KEPT, KEPT));
            if (completed.size() != 1)
                fail($sformatf("%0d messages completed, expected one", completed.size()));
            if (int'(cnt_replays) != replays_base || replays_seen != 0)
                fail($sformatf("%0d replays counted, %0d seen by the context, expected none",
                               int'(cnt_replays) - replays_base, replays_seen));
            if (frames_sent != 128)
                fail($sformatf("%0d frames sent, expected the 128 of the fill and no replay", frames_sent));
            if (free_q.size() != 1)
                fail($sformatf("%0d blocks free, expected only the block of target %0d", free_q.size(), KEPT));

            foreach (targets[i])
                op_watched[targets[i]] = 0;
            hold_acks = 0;
            for (int t = 0; t < 128; t++)
                p_silent[t] = 0;
            retry_limit = 4'd15;
            retx_timeout_cycles = 24'd50000;
            wait_done(1000000);
        end
        finish_test();

        // FRAMES AGAINST AN ACK STREAM
        // Window updates for target 45 are held on rxa without a gap while
        // target 44 resends its 15 blocks in three frames after its timer ran
        // out. After an ACK or REJECT job a ready frame goes before the next
        // one, so the first resend frame must be taken within FRAME_TURN_BOUND
        // cycles of the TIMEOUT issue, and each later one within as many cycles
        // of the previous frame's last payload word. FRAME_TURN_BOUND is the
        // longest ACK job (932 cycles), the rest of the TIMEOUT job (13 cycles
        // for the entry and the operation and 24 for the context model's delay
        // and stalls), the frame job (22) and 32 cycles for MAC stalls. The
        // acks must go on meanwhile, with no gap between two taken longer than
        // the same bound. Target 45 starts 3000 cycles after 44, so its own
        // expiry stays clear of the measurement.
        test_name = "frame_turn_under_ack_stream";
        reset_all();
        begin
            localparam int RETX = 6000;
            localparam int ACK_JOB_CYCLES = 932;
            localparam int TIMEOUT_REST = 37;
            localparam int FRAME_JOB_CYCLES = 22;
            localparam int FRAME_TURN_BOUND = ACK_JOB_CYCLES + TIMEOUT_REST + FRAME_JOB_CYCLES + 32;
            localparam int RESEND_FRAMES = 3;
            longint resend_headers [$], resend_ends [$];
            longint watch_end, wait_cycles, longest_wait, longest_gap;
            int     acks_after;

            retx_timeout_cycles = 24'(RETX);
            retry_limit = 4'd15;
            first_window = 16;
            p_window = 16;
            p_silent[44] = 1;
            p_silent[45] = 1;
            send_message(44, 4096, 3500);
            for (int i = 0; i < 20000 && frames_sent < RESEND_FRAMES; i++)
                @(posedge clk);
            repeat (3000) @(posedge clk);
            @(negedge clk);
            send_message(45, 256, 3501);
            for (int i = 0; i < 20000 && frames_sent < RESEND_FRAMES + 1; i++)
                @(posedge clk);
            if (frames_sent != RESEND_FRAMES + 1)
                fail($sformatf("%0d first frames of targets 44 and 45, expected %0d", frames_sent,
                               RESEND_FRAMES + 1));

            @(negedge clk);
            watch_target = 44;
            turn_target = 44;
            ack_stream = 1;
            fork
                while (ack_stream) begin
                    while (ack_q.size() < 2)
                        ack_q.push_back('{cycle, window_update(45)});
                    @(negedge clk);
                end
            join_none
            for (int i = 0; i < RETX + 4000 && watch_expiry < 0; i++)
                @(posedge clk);
            if (watch_expiry < 0) begin
                fail("no TIMEOUT for 44 while the acks of 45 streamed");
                watch_end = cycle;
            end else begin
                watch_end = watch_expiry + RESEND_FRAMES * (FRAME_TURN_BOUND + 400);
                while (cycle < watch_end) begin
                    int frames;
                    frames = 0;
                    foreach (turn_ends[i])
                        if (turn_ends[i] > watch_expiry)
                            frames++;
                    if (frames >= RESEND_FRAMES)
                        break;
                    @(posedge clk);
                end
                repeat (200) @(posedge clk);
            end
            ack_stream = 0;

            foreach (turn_headers[i])
                if (watch_expiry >= 0 && turn_headers[i] > watch_expiry)
                    resend_headers.push_back(turn_headers[i]);
            foreach (turn_ends[i])
                if (watch_expiry >= 0 && turn_ends[i] > watch_expiry)
                    resend_ends.push_back(turn_ends[i]);
            longest_wait = 0;
            for (int i = 0; i < resend_headers.size() && i < RESEND_FRAMES; i++) begin
                if (i > 0 && i - 1 >= resend_ends.size())
                    break;
                wait_cycles = resend_headers[i] - (i == 0 ? watch_expiry : resend_ends[i - 1]);
                if (wait_cycles > longest_wait)
                    longest_wait = wait_cycles;
                if (wait_cycles > FRAME_TURN_BOUND)
                    fail($sformatf("resend frame %0d of 44 waited %0d cycles, bound %0d", i, wait_cycles,
                                   FRAME_TURN_BOUND));
            end
            longest_gap = 0;
            acks_after = 0;
            for (int i = 1; i < ack_takes.size(); i++)
                if (ack_takes[i] - ack_takes[i - 1] > longest_gap)
                    longest_gap = ack_takes[i] - ack_takes[i - 1];
            foreach (ack_takes[i])
                if (resend_headers.size() != 0 && ack_takes[i] > resend_headers[resend_headers.size() - 1])
                    acks_after++;
            $display("  %0d of %0d resend frames of 44 while %0d acks of 45 were taken, longest frame wait %0d cycles (bound %0d), longest ack gap %0d",
                     resend_headers.size(), RESEND_FRAMES, stream_jobs, longest_wait, FRAME_TURN_BOUND, longest_gap);
            if (resend_headers.size() < RESEND_FRAMES)
                fail($sformatf("%0d of %0d resend frames of 44 left within %0d cycles of its TIMEOUT while %0d acks of 45 were taken",
                               resend_headers.size(), RESEND_FRAMES, watch_end - watch_expiry, stream_jobs));
            if (longest_gap > FRAME_TURN_BOUND)
                fail($sformatf("%0d cycles between two acks taken, bound %0d", longest_gap, FRAME_TURN_BOUND));
            if (stream_jobs < 20)
                fail($sformatf("only %0d acks of 45 taken in the stream", stream_jobs));
            if (resend_headers.size() != 0 && acks_after < 3)
                fail($sformatf("%0d acks taken after the last resend frame of 44", acks_after));

            p_silent[44] = 0;
            p_silent[45] = 0;
            turn_target = -1;
            wait_done(200000);
        end
        finish_test();

        // ACK HELD FOR ONE FRAME
        // Targets 70 to 73 are silent and fall due while op_ready is held low
        // under the ACK job of a window update for target 74, which opens the
        // window of 74's held bytes. A second window update then waits at rxa
        // with a frame ready in its turn, four expiries due and the descriptor
        // of target 75 offered. Until that ack is taken, at most one TIMEOUT,
        // exactly one frame and no descriptor may go ahead of it. Target 74
        // starts RETX / 2 after the others, so its own expiry falls after the
        // measurement.
        test_name = "ack_waits_for_one_frame_only";
        reset_all();
        begin
            localparam int RETX = 3000;
            localparam int FIRST_EXPIRING = 70;
            localparam int EXPIRING = 4;
            localparam int FRAME_TARGET = 74;
            localparam int DESC_TARGET = 75;
            localparam int DUE_MARGIN = 400;
            localparam int SERVE_BOUND = 3000;
            longint created, released, first_take, second_take;
            int timeouts_ahead, frames_ahead, descs_ahead, unoffered_ahead, descs_after;
            bit early_expiry;
            bit expiry_served [int];

            retx_timeout_cycles = 24'(RETX);
            retry_limit = 4'd15;
            first_window = 1;
            p_window = 8;
            for (int t = FIRST_EXPIRING; t < FIRST_EXPIRING + EXPIRING; t++) begin
                p_silent[t] = 1;
                send_message(t, 256, 3600 + t);
            end
            for (int i = 0; i < 20000 && frames_sent < EXPIRING; i++)
                @(posedge clk);
            created = cycle;
            repeat (RETX / 2) @(posedge clk);
            @(negedge clk);
            p_silent[FRAME_TARGET] = 1;
            send_message(FRAME_TARGET, 2048, 3600 + FRAME_TARGET);
            for (int i = 0; i < 20000 && frames_sent < EXPIRING + 1; i++)
                @(posedge clk);
            if (frames_sent != EXPIRING + 1)
                fail($sformatf("%0d first frames, expected %0d", frames_sent, EXPIRING + 1));
            repeat (200) @(posedge clk);

            // first ack held in its job until every expiry is due
            @(negedge clk);
            gap_watch = 1;
            ctx_hold = 1;
            ack_q.push_back('{cycle, window_update(FRAME_TARGET)});
            ack_q.push_back('{cycle, window_update(FRAME_TARGET)});
            while (cycle < created + RETX + DUE_MARGIN)
                @(posedge clk);
            @(negedge clk);
            send_message(DESC_TARGET, 256, 3600 + DESC_TARGET);
            @(negedge clk);
            ctx_hold = 0;
            released = cycle;
            for (int i = 0; i < 5000 && gap_takes.size() < 2; i++)
                @(posedge clk);
            repeat (SERVE_BOUND) @(posedge clk);
            gap_watch = 0;

            if (gap_takes.size() < 2) begin
                fail($sformatf("%0d of the two window updates taken", gap_takes.size()));
            end else begin
                first_take = gap_takes[0];
                second_take = gap_takes[1];
                if (first_take >= created + RETX)
                    fail("first window update taken after the expiries fell due");
                foreach (gap_timeouts[i]) begin
                    if (gap_timeouts[i] <= first_take)
                        early_expiry = 1;
                    else if (gap_timeouts[i] < second_take)
                        timeouts_ahead++;
                    if (gap_timeouts[i] > first_take && gap_timeouts[i] <= second_take + SERVE_BOUND &&
                        gap_timeout_targets[i] >= FIRST_EXPIRING &&
                        gap_timeout_targets[i] < FIRST_EXPIRING + EXPIRING)
                        expiry_served[gap_timeout_targets[i]] = 1;
                end
                foreach (gap_frames[i])
                    if (gap_frames[i] > first_take && gap_frames[i] < second_take)
                        frames_ahead++;
                foreach (gap_descs[i])
                    if (gap_descs[i] > first_take && gap_descs[i] < second_take)
                        descs_ahead++;
                    else if (gap_descs[i] >= second_take)
                        descs_after++;
                foreach (gap_unoffered[i])
                    if (gap_unoffered[i] >= released && gap_unoffered[i] < second_take)
                        unoffered_ahead++;
                $display("  ahead of the held ack: %0d TIMEOUT, %0d frames, %0d descriptors in %0d cycles; afterwards %0d of %0d expiries and %0d descriptors served",
                         timeouts_ahead, frames_ahead, descs_ahead, second_take - first_take,
                         expiry_served.size(), EXPIRING, descs_after);
                if (early_expiry)
                    fail("a TIMEOUT was issued before the first window update was taken");
                if (unoffered_ahead != 0)
                    fail($sformatf("descriptor not offered for %0d cycles while the ack waited", unoffered_ahead));
                if (descs_ahead != 0)
                    fail($sformatf("%0d descriptors taken ahead of the held ack", descs_ahead));
                if (timeouts_ahead > 1)
                    fail($sformatf("%0d TIMEOUT jobs ahead of the held ack, at most one allowed", timeouts_ahead));
                if (frames_ahead != 1)
                    fail($sformatf("%0d frames ahead of the held ack, expected exactly one", frames_ahead));
                if (expiry_served.size() != EXPIRING)
                    fail($sformatf("%0d of %0d expiries served within %0d cycles of the held ack",
                                   expiry_served.size(), EXPIRING, SERVE_BOUND));
                if (descs_after != 1)
                    fail($sformatf("%0d descriptors taken within %0d cycles after the held ack, expected one",
                                   descs_after, SERVE_BOUND));
            end

            for (int t = FIRST_EXPIRING; t <= DESC_TARGET; t++)
                p_silent[t] = 0;
            wait_done(200000);
        end
        finish_test();

        // A SEND asks for fill priority only after reset or 512 cycles with
        // the transmit side idle and no SEND offered. The second message goes
        // as soon as the first has left, and the later ones are spread across
        // the limit.
        test_name = "idle_priority_spacing";
        reset_all();
        send_message(40, 256, 4000);
        wait_sends(1);
        for (int i = 0; i < 20000 && frames_sent < 1; i++)
            @(posedge clk);
        @(negedge clk);
        send_message(41, 256, 4001);
        wait_sends(2);
        begin
            int spacing [] = '{300, 480, 490, 500, 510, 520, 530, 540, 560, 800};
            int below, above;
            foreach (spacing[i]) begin
                while (cycle - port_active_cycle < spacing[i])
                    @(posedge clk);
                @(negedge clk);
                send_message(42 + i, 256, 4002 + i);
                wait_sends(3 + i);
            end
            wait_done(50000);
            if (send_prio.size() > 0 && send_prio[0] != 1)
                fail("first SEND after reset did not ask for fill priority");
            if (send_gap.size() > 1 && send_gap[1] >= IDLE_CYCLES)
                fail($sformatf("second SEND came %0d cycles after the first, so it does not test the limit",
                               send_gap[1]));
            check_send_priority(1);
            foreach (send_gap[i]) begin
                below += i > 0 && send_gap[i] >= IDLE_CYCLES - 3 * IDLE_SLACK && send_gap[i] < IDLE_CYCLES - IDLE_SLACK;
                above += send_gap[i] >= IDLE_CYCLES + IDLE_SLACK && send_gap[i] < IDLE_CYCLES + 3 * IDLE_SLACK;
            end
            if (below == 0 || above == 0)
                fail($sformatf("limit not probed closely (%0d SENDs just below, %0d just above)", below, above));
        end
        finish_test();

        // The second SEND comes long after the first, while the first message
        // still has frames to send.
        test_name = "idle_priority_while_sending";
        reset_all();
        first_window = 64;
        p_window = 64;
        send_message(50, 16384, 5000);
        wait_sends(1);
        for (int i = 0; i < 20000 && frames_sent < 1; i++)
            @(posedge clk);
        repeat (IDLE_CYCLES + 100) @(posedge clk);
        @(negedge clk);
        send_message(51, 256, 5001);
        wait_sends(2);
        if (completed.exists(5000) || frames_sent >= 13)
            fail("the 16 KB message left no frames to send during the second SEND");
        wait_done(200000);
        check_send_priority(0);
        if (send_prio.size() != 2 || send_prio[0] != 1 || send_prio[1] != 0)
            fail("SEND during a frame stream asked for fill priority, or the first SEND did not");
        finish_test();

        // A SEND that ends in an error sends no frame, and still holds the
        // next SEND off priority.
        test_name = "idle_priority_send_without_frame";
        reset_all();
        c_enabled[70] = 0;
        send_message(70, 256, 7000, 1, 6);
        wait_sends(1);
        repeat (200) @(posedge clk);
        @(negedge clk);
        send_message(71, 256, 7001);
        wait_sends(2);
        wait_done(20000);
        if (frames_sent != 1)
            fail($sformatf("%0d frames sent, expected one for the second message only", frames_sent));
        check_send_priority(0);
        if (send_prio.size() != 2 || send_prio[0] != 1 || send_prio[1] != 0)
            fail("SEND 200 cycles after a SEND without a frame asked for fill priority");
        finish_test();

        // An engine reset gives the next SEND priority at once.
        test_name = "idle_priority_after_engine_reset";
        reset_all();
        send_message(60, 256, 6000);
        wait_sends(1);
        for (int i = 0; i < 20000 && frames_sent < 1; i++)
            @(posedge clk);
        engine_reset();
        send_message(61, 256, 6001);
        wait_sends(2);
        wait_done(20000);
        if (send_prio.size() != 2 || send_prio[0] != 1 || send_prio[1] != 1)
            fail("SEND right after an engine reset did not ask for fill priority");
        check_send_priority(0);
        finish_test();

        // ZERO WINDOW AFTER FRAMES WERE SENT
        // The peer's staging is full from the start. The CONNECT_DATA opens the
        // connection and draws an ack at una with window 0 while its four
        // blocks are out. Every expiry after that must send the zero-length
        // DATA probe at una, never payload.
        test_name = "probe_after_zero_window_with_frames_out";
        reset_all();
        begin
            localparam int T = 82;
            localparam int RETX = 3000;
            int first, index, probes;
            first_window = 4;
            p_window = 4;
            p_closed = 1;
            retx_timeout_cycles = 24'(RETX);
            retry_limit = 4'd15;
            send_message(T, 2048, 8200);
            for (int i = 0; i < 20000 && frames_sent < 1; i++)
                @(posedge clk);
            for (int i = 0; i < 20000 && c_window[T] != 0; i++)
                @(posedge clk);
            first = header_log.size();
            if (first != 1 || c_window[T] != 0)
                fail($sformatf("%0d frames and window %0d after the first ack, expected one frame and a zero window",
                               first, c_window[T]));
            wait_header(T, first, 2 * RETX, index);
            if (index < 0)
                fail($sformatf("no frame within %0d cycles of the zero-window ack", 2 * RETX));
            else begin
                $display("  after the zero-window ack: op %0d, %0d bytes at %h, una %h", header_log[index].op,
                         header_log[index].len, header_log[index].seq, c_una[T]);
                if (header_log[index].op != 2 || header_log[index].len != 0 || header_log[index].seq != c_una[T])
                    fail($sformatf("expiry sent op %0d of %0d bytes at %h, expected the zero-length DATA probe at %h",
                                   header_log[index].op, header_log[index].len, header_log[index].seq, c_una[T]));
            end
            repeat (2 * RETX) @(posedge clk);
            expect_probes_only(T, first, "the window is 0", probes);
            if (probes < 2)
                fail($sformatf("%0d probes within two timeouts of the first expiry, expected at least two", probes));
            p_closed = 0;
            wait_done(200000);
            if (window_violations != 0)
                fail($sformatf("%0d frames beyond the window", window_violations));
        end
        finish_test();

        // REPLAY AFTER A ZERO WINDOW
        test_name = "replay_by_reject_after_zero_window";
        reset_all();
        replay_after_zero_window(83, 1, 8300);
        finish_test();

        test_name = "replay_by_generation_after_zero_window";
        reset_all();
        replay_after_zero_window(83, 0, 8310);
        finish_test();

        // WINDOW UPDATE WITHOUT AN IN-FLIGHT ENTRY
        // A 1-byte message is acked in full, which removes its entry. Acks of
        // the target then go to its context as window-only ACK operations. One
        // under the old connection, one under a new generation and one below
        // una are ignored and counted, without a replay, and a reject is
        // counted without an operation. A duplicate ack at una with window 0
        // then replaces the context's window without being counted, so the next
        // message sends no payload until a probe is answered with an open window.
        // An ack at una that finds a chain in the context gets STALE and is
        // counted.
        test_name = "ack_without_entry_ignored";
        reset_all();
        begin
            localparam int T = 84;
            localparam int RETX = 3000;
            logic [191:0] h [4];
            logic [23:0]  una_before;
            logic [3:0]   conn_before;
            logic [11:0]  gen_before;
            int ignored_base, ops_base, first, probes;
            int ops [4];

            first_window = 4;
            p_window = 4;
            retx_timeout_cycles = 24'(RETX);
            retry_limit = 4'd15;
            send_message(T, 1, 8400);
            for (int i = 0; i < 20000 && !completed.exists(8400); i++)
                @(posedge clk);
            repeat (500) @(posedge clk);
            if (!completed.exists(8400) || c_head[T][7] || c_window[T] != 4 || entries_valid() != 0)
                fail($sformatf("after the first message: completed %0d, chain %0d, window %0d, %0d entries; expected 1, 0, 4, 0",
                               completed.exists(8400), c_head[T][7], c_window[T], entries_valid()));
            una_before  = c_una[T];
            conn_before = c_conn[T];
            gen_before  = c_tgen[T];

            h[0] = ack_header(T, 0, c_conn[T] - 4'd1, 24'd0, 12'd0);
            h[1] = ack_header(T, 0, c_conn[T], 24'd0, 12'd0);
            {h[1][55:48], h[1][63:56]} = {4'd0, c_tgen[T] + 12'd1};
            h[2] = ack_header(T, 0, c_conn[T], 24'd0, 12'd0);
            {h[2][95:88], h[2][103:96], h[2][111:104]} = c_una[T] - 24'd256;
            h[3] = ack_header(T, 1, c_conn[T], c_una[T], c_tgen[T]);
            for (int i = 0; i < 3; i++)
                h[i][119:112] = 8'd0;
            ignored_base = cnt_ignored;
            ops_base = ack_ops.size();
            window_only_ops.delete();
            @(negedge clk);
            foreach (h[i])
                ack_q.push_back('{cycle, h[i]});
            wait_acks_taken(500);

            ops = '{0, 0, 0, 0};
            for (int i = ops_base; i < ack_ops.size(); i++)
                if (ack_ops[i].target == T)
                    ops[ack_ops[i].code == 3 ? 3 : ack_ops[i].head_valid ? 2 : 0]++;
            foreach (window_only_ops[i])
                if (window_only_ops[i].target == T && window_only_ops[i].status == 1)
                    ops[1]++;
            $display("  ignored %0d, window-only ACK operations %0d (%0d IGNORED), other ACK %0d, REJECT %0d",
                     int'(cnt_ignored) - ignored_base, ops[0], ops[1], ops[2], ops[3]);
            if (int'(cnt_ignored) - ignored_base != 4)
                fail($sformatf("ignored count rose by %0d, expected 4", int'(cnt_ignored) - ignored_base));
            if (ops[0] != 3 || ops[1] != 3)
                fail($sformatf("%0d window-only ACK operations for target %0d with %0d IGNORED, expected 3 and 3",
                               ops[0], T, ops[1]));
            if (ops[2] != 0 || ops[3] != 0)
                fail($sformatf("%0d ACK operations with the old-head flag set and %0d REJECT operations, expected none",
                               ops[2], ops[3]));
            if (replays_seen != 0 || c_conn[T] != conn_before || c_tgen[T] != gen_before || c_una[T] != una_before ||
                c_window[T] != 4)
                fail($sformatf("context changed: %0d replays, conn %0d, gen %0d, window %0d",
                               replays_seen, c_conn[T], c_tgen[T], c_window[T]));

            // The context is made to hold a chain that has no entry here, so
            // an ack at una gets STALE, which is counted.
            c_head[T] = 8'h85;
            h[0] = ack_header(T, 0, c_conn[T], 24'd0, 12'd0);
            h[0][119:112] = 8'd0;
            ignored_base = cnt_ignored;
            window_only_ops.delete();
            @(negedge clk);
            ack_q.push_back('{cycle, h[0]});
            wait_acks_taken(500);
            c_head[T] = 8'h00;
            if (window_only_ops.size() != 1 || window_only_ops[0].status != 12 || c_window[T] != 4 ||
                int'(cnt_ignored) != ignored_base + 1)
                fail($sformatf("ack at una with a chain in the context: %0d window-only results (first %0d), window %0d, ignored count rose by %0d; expected one STALE, window 4 and 1",
                               window_only_ops.size(), window_only_ops.size() != 0 ? window_only_ops[0].status : -1,
                               c_window[T], int'(cnt_ignored) - ignored_base));

            next_check("ack_without_entry_updates_window");
            p_closed = 1;
            h[0] = ack_header(T, 0, c_conn[T], 24'd0, 12'd0);
            ignored_base = cnt_ignored;
            window_only_ops.delete();
            @(negedge clk);
            ack_q.push_back('{cycle, h[0]});
            wait_acks_taken(500);
            $display("  duplicate ack at una with window 0: ignored %0d, window-only results %0d, window %0d",
                     int'(cnt_ignored) - ignored_base, window_only_ops.size(), c_window[T]);
            if (window_only_ops.size() != 1 || window_only_ops[0].target != T || window_only_ops[0].status != 3)
                fail($sformatf("%0d window-only ACK operations, expected one for target %0d with result WINDOW",
                               window_only_ops.size(), T));
            if (int'(cnt_ignored) != ignored_base)
                fail($sformatf("ignored count rose by %0d, expected 0", int'(cnt_ignored) - ignored_base));
            if (c_window[T] != 0)
                fail($sformatf("context window %0d, expected 0", c_window[T]));

            next_check("no_payload_into_zero_window_without_entry");
            first = header_log.size();
            send_message(T, 1024, 8401);
            repeat (2 * RETX + 1000) @(posedge clk);
            expect_probes_only(T, first, "the target's last window was 0", probes);
            $display("  %0d headers of the second message while the window is 0, %0d of them probes",
                     header_log.size() - first, probes);
            if (probes == 0)
                fail("no probe while the window is 0");
            p_closed = 0;
            wait_done(200000);
            if (window_violations != 0)
                fail($sformatf("%0d frames beyond the window", window_violations));
        end
        finish_test();

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "unit test failed");
        $finish;
    end

endmodule
