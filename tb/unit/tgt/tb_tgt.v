`timescale 1ns / 1ps

// Target engine testbench with a stub context responder.
module tb_tgt;

    localparam PORT = 2;
    localparam [1:0] PORT_ID = PORT;
    localparam [47:0] PEER_MAC = 48'h02_00_5E_AA_BB_CC;
    localparam [31:0] PEER_IP  = 32'hC0A8_0A09;
    localparam [15:0] PEER_UDP = 16'h4D53;
    localparam [15:0] PEER_INDEX = 16'h0321;
    localparam [11:0] LOCAL_GEN  = 12'h5A7;

    localparam [3:0] ST_ACCEPT = 4'd5, ST_DUPLICATE = 4'd6, ST_ZERO_WINDOW = 4'd7, ST_REJECT = 4'd8,
                     ST_DROP = 4'd9, ST_DISABLED = 4'd10, ST_ECC_ERROR = 4'd11;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6 clk = ~clk;

    // DUT
    reg          rxd_valid = 1'b0;
    wire         rxd_ready;
    reg  [47:0]  rxd_src_mac;
    reg  [31:0]  rxd_src_ip;
    reg  [15:0]  rxd_src_port;
    reg  [191:0] rxd_thdr;
    reg  [10:0]  rxd_len;
    reg          rxd_pay_valid = 1'b0;
    wire         rxd_pay_ready;
    reg  [63:0]  rxd_pay_data;
    reg          rxd_pay_last;

    wire         op_valid;
    reg          op_ready = 1'b0;
    wire [2:0]   op_code;
    wire [15:0]  op_target;
    wire [255:0] op_args;
    reg          res_valid = 1'b0;
    reg  [3:0]   res_status;
    reg  [31:0]  res_aux;
    reg  [255:0] res_ctx;

    wire         txa_valid;
    reg          txa_ready = 1'b0;
    wire [47:0]  txa_dst_mac;
    wire [31:0]  txa_dst_ip;
    wire [15:0]  txa_dst_port;
    wire [191:0] txa_thdr;
    wire [10:0]  txa_len;
    wire [15:0]  txa_sum;
    wire         txa_pay_valid, txa_pay_last;
    wire [63:0]  txa_pay_data;

    wire         seg_valid, seg_last;
    reg          seg_ready = 1'b0;
    wire [63:0]  seg_data;
    wire         drop_evt;
    wire [15:0]  drop_evt_index;
    wire [31:0]  cnt_drops, cnt_acks, cnt_rejects, cnt_acks_dropped;
    reg  [9:0]   seg_delivered = 10'd0;

    target_engine #(.PORT(PORT)) dut (
        .clk_engine(clk), .rst_engine(rst),
        .rxd_valid(rxd_valid), .rxd_ready(rxd_ready), .rxd_src_mac(rxd_src_mac), .rxd_src_ip(rxd_src_ip),
        .rxd_src_port(rxd_src_port), .rxd_thdr(rxd_thdr), .rxd_len(rxd_len),
        .rxd_pay_valid(rxd_pay_valid), .rxd_pay_ready(rxd_pay_ready), .rxd_pay_data(rxd_pay_data),
        .rxd_pay_last(rxd_pay_last),
        .op_valid(op_valid), .op_ready(op_ready), .op_code(op_code), .op_target(op_target), .op_args(op_args),
        .res_valid(res_valid), .res_status(res_status), .res_flags(4'd0), .res_aux(res_aux), .res_ctx(res_ctx),
        .coarse_time(8'd0), .seg_delivered(seg_delivered),
        .txa_valid(txa_valid), .txa_ready(txa_ready), .txa_dst_mac(txa_dst_mac), .txa_dst_ip(txa_dst_ip),
        .txa_dst_port(txa_dst_port), .txa_thdr(txa_thdr), .txa_len(txa_len), .txa_sum(txa_sum),
        .txa_pay_valid(txa_pay_valid), .txa_pay_ready(1'b1), .txa_pay_data(txa_pay_data), .txa_pay_last(txa_pay_last),
        .seg_valid(seg_valid), .seg_ready(seg_ready), .seg_data(seg_data), .seg_last(seg_last),
        .drop_evt(drop_evt), .drop_evt_index(drop_evt_index),
        .cnt_drops(cnt_drops), .cnt_acks(cnt_acks), .cnt_rejects(cnt_rejects),
        .cnt_acks_dropped(cnt_acks_dropped)
    );

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task check;
        input        condition;
        input [8*64-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    function [7:0] tbyte;
        input [191:0] h;
        input integer i;
        tbyte = h[8*i +: 8];
    endfunction

    // FRAME UNDER TEST
    reg  [3:0]   f_opcode;
    reg          f_last;
    reg  [3:0]   f_conn;
    reg  [15:0]  f_index;
    reg  [15:0]  f_sender;
    reg  [15:0]  f_gen;
    reg  [23:0]  f_seq;
    reg  [7:0]   f_block;
    reg  [31:0]  f_msgid;
    reg  [10:0]  f_len;
    reg  [47:0]  f_src_mac;
    reg  [7:0]   f_pay [0:1279];
    reg  [3:0]   f_status;
    reg  [23:0]  f_expected;
    integer      f_window;
    reg          f_room;

    function [191:0] build_thdr;
        input [3:0]  opcode;
        input        last;
        input [3:0]  conn;
        input [15:0] index, sender, gen;
        input [23:0] seq;
        input [7:0]  block;
        input [31:0] msgid;
        input [10:0] len;
        begin
            build_thdr = 192'd0;
            build_thdr[7:0]     = {4'd1, opcode};
            build_thdr[15:8]    = {last, 3'd0, conn};
            build_thdr[23:16]   = index[15:8];  build_thdr[31:24] = index[7:0];
            build_thdr[39:32]   = sender[15:8]; build_thdr[47:40] = sender[7:0];
            build_thdr[55:48]   = gen[15:8];    build_thdr[63:56] = gen[7:0];
            build_thdr[71:64]   = seq[23:16];   build_thdr[79:72] = seq[15:8]; build_thdr[87:80] = seq[7:0];
            build_thdr[127:120] = block;
            build_thdr[135:128] = msgid[31:24]; build_thdr[143:136] = msgid[23:16];
            build_thdr[151:144] = msgid[15:8];  build_thdr[159:152] = msgid[7:0];
            build_thdr[167:160] = {5'd0, len[10:8]}; build_thdr[175:168] = len[7:0];
        end
    endfunction

    // STREAM STATE
    reg  [15:0]  target_index   [0:2];
    reg  [15:0]  target_sender  [0:2];
    reg  [15:0]  target_gen     [0:2];
    reg  [23:0]  target_seq     [0:2];
    reg  [3:0]   target_conn    [0:2];
    reg  [31:0]  target_message [0:2];
    reg  [7:0]   target_block   [0:2];
    reg          target_open    [0:2];

    integer      next_target;
    reg  [3:0]   next_opcode, next_conn, next_status;
    reg          next_last;
    reg  [15:0]  next_index, next_sender, next_gen;
    reg  [23:0]  next_seq;
    reg  [7:0]   next_block;
    reg  [31:0]  next_msgid;
    reg  [10:0]  next_len;
    reg  [7:0]   next_pay [0:1279];
    integer      current_target = 0;
    integer      frames_taken = 0;
    integer      stream_frames = 0;
    integer      stream_accepts = 0;
    integer      stream_drops = 0;

    reg          stream_mode = 1'b0;
    integer      result_delay = 0;    // cycles from RECEIVE to result in streams
    reg          result_seen = 1'b0;
    reg          reply_fast = 1'b0;
    reg          seg_ready_hold = 1'b0;
    integer      seg_pattern = 0;
    integer      seg_cycle = 0;

    // EXPECTED SEGMENTS
    localparam MAX_SEG = 256;
    reg  [63:0] seg_rec0 [0:MAX_SEG-1];
    reg  [63:0] seg_rec1 [0:MAX_SEG-1];
    reg  [8:0]  seg_len  [0:MAX_SEG-1];
    reg  [7:0]  seg_byte [0:MAX_SEG*256-1];
    integer     seg_queued = 0;
    integer     seg_checked = 0;

    task expect_segments;
        integer blocks, k, b, slot;
        reg [8:0]  length;
        reg [7:0]  flags;
        reg [15:0] offset;
        reg [23:0] seq;
        begin
            blocks = (f_len + 255) / 256;
            for (k = 0; k < blocks; k = k + 1) begin
                length = (k == blocks - 1) ? f_len - 256*k : 256;
                flags  = {6'd0, f_last && (k == blocks - 1), (f_block + k == 0)};
                offset = (f_block + k) * 256;
                seq    = f_seq + 256*k;
                slot   = seg_queued % MAX_SEG;
                seg_rec0[slot] = {f_msgid, flags, {6'd0, PORT_ID}, f_index};
                seg_rec1[slot] = {4'd0, f_conn, seq, 7'd0, length, offset};
                seg_len[slot]  = length;
                for (b = 0; b < length; b = b + 1)
                    seg_byte[slot*256 + b] = f_pay[256*k + b];
                seg_queued = seg_queued + 1;
            end
        end
    endtask

    // SEGMENT CHECK
    integer seg_word = 0;
    integer seg_errors = 0;

    always @(posedge clk) begin
        if (seg_valid && seg_ready) begin : seg_word_check
            integer k, base, slot;
            slot = seg_checked % MAX_SEG;
            if (seg_checked >= seg_queued) begin
                check(1'b0, "unexpected segment word");
            end else begin
                if (seg_word == 0) begin
                    seg_errors = 0;
                    if (seg_data !== {39'd0, seg_len[slot] + 9'd16, 6'd0, PORT_ID, 8'h61})
                        seg_errors = seg_errors + 1;
                end else if (seg_word == 1) begin
                    if (seg_data !== seg_rec0[slot]) seg_errors = seg_errors + 1;
                end else if (seg_word == 2) begin
                    if (seg_data !== seg_rec1[slot]) seg_errors = seg_errors + 1;
                end else begin
                    base = 8*(seg_word - 3);
                    for (k = 0; k < 8; k = k + 1)
                        if (base + k < seg_len[slot] &&
                            seg_data[8*k +: 8] !== seg_byte[slot*256 + base + k])
                            seg_errors = seg_errors + 1;
                end
                seg_word = seg_word + 1;
                if (seg_last) begin
                    check(seg_errors == 0 && seg_word == 3 + (seg_len[slot] + 7) / 8,
                          "segment header, record and data");
                    seg_word = 0;
                    seg_checked = seg_checked + 1;
                end
            end
        end
    end

    // STAGING MODEL
    // A block counts as staged from its ACCEPT until the last word of its
    // segment is taken. The engine frees a block when it reads the block's last
    // word, which can be one segment ahead of the controller, so its free count
    // may exceed the model by one.
    integer staged_blocks = 0;
    integer free_latched = 32;

    integer free_history [0:2];

    always @(posedge clk) begin
        if (rxd_valid && rxd_ready)
            free_latched = 32 - staged_blocks;
        if (res_valid && res_status == ST_ACCEPT)
            staged_blocks = staged_blocks + (f_len + 255) / 256;
        if (seg_valid && seg_ready && seg_last)
            staged_blocks = staged_blocks - 1;
        if (rst)
            staged_blocks = 0;
        free_history[2] = free_history[1];
        free_history[1] = free_history[0];
        free_history[0] = 32 - staged_blocks;
    end

    // RECORD STORE WATCH
    // Every accepted block must have its segment record written exactly once.
    // An extra write lands in a slot that no port shows until it is read, so
    // the record store's write port is watched directly.
    integer record_writes = 0;
    integer record_blocks = 0;
    integer record_mismatches = 0;
    integer record_frames = 0;

    always @(posedge clk) begin
        if (rst) begin
            record_writes = 0;
            record_blocks = 0;
        end else begin
            if (rxd_valid && rxd_ready) begin
                record_frames = record_frames + 1;
                if (record_writes != record_blocks) begin
                    record_mismatches = record_mismatches + 1;
                    if (record_mismatches <= 4)
                        $display("%t record store: %0d writes for %0d accepted blocks", $time, record_writes,
                                 record_blocks);
                    record_writes = record_blocks;
                end
            end
            if (res_valid && res_status == ST_ACCEPT && f_len != 11'd0)
                record_blocks = record_blocks + (f_len + 255) / 256;
            if (dut.records.wr_en)
                record_writes = record_writes + 1;
        end
    end

    // DELIVERY MODEL
    // The controller's link layer acknowledges each segment deliver_delay
    // cycles after its last word leaves the engine. deliver_hold stops it.
    integer      deliver_delay = 20;
    reg          deliver_hold = 1'b0;
    integer      cycle_count = 0;
    integer      popped = 0;
    integer      delivered = 0;
    integer      pop_cycle [0:1023];
    reg  [9:0]   delivered_seen [0:1];   // [1] is what the engine saw two edges back

    always @(posedge clk) begin
        cycle_count = cycle_count + 1;
        delivered_seen[1] <= delivered_seen[0];
        delivered_seen[0] <= seg_delivered;
        if (rst) begin
            popped    = 0;
            delivered = 0;
        end else begin
            if (seg_valid && seg_ready && seg_last) begin
                pop_cycle[popped % 1024] = cycle_count;
                popped = popped + 1;
            end
            while (!deliver_hold && delivered < popped &&
                   pop_cycle[delivered % 1024] + deliver_delay <= cycle_count)
                delivered = delivered + 1;
        end
        seg_delivered <= delivered[9:0];
    end

    // CONTEXT STUB
    // Answers each RECEIVE after a few cycles with the status the test chose,
    // and checks the request arguments against the frame. In streams the
    // answer follows a fixed delay, and an ACCEPT without room becomes
    // ZERO_WINDOW as the cache would decide.
    integer op_count = 0;

    always @(posedge clk) begin
        op_ready <= stream_mode ? 1'b1 : ($random % 3 == 0);
        if (op_valid && op_ready) begin : receive_answer
            integer blocks, engine_free;
            op_count = op_count + 1;
            check(op_code == 3'd5 && op_target == f_index, "RECEIVE code and target");
            check(op_args[1:0] == ((f_opcode == 4'd1) ? 2'd0 : 2'd1) && op_args[5:2] == f_conn &&
                  op_args[17:6] == f_gen[11:0] && op_args[41:18] == f_seq && op_args[52:42] == f_len,
                  "RECEIVE frame arguments");
            if (stream_mode) begin
                blocks      = (op_args[52:42] + 255) / 256;
                engine_free = op_args[61] ? op_args[60:53] + blocks : op_args[60:53];
                check(engine_free >= free_latched && engine_free <= free_latched + 1 &&
                      op_args[61] == (engine_free >= blocks), "RECEIVE window and room against staging");
                f_window = op_args[60:53];
                if (f_status == ST_ACCEPT && !op_args[61])
                    f_status = ST_ZERO_WINDOW;
                f_expected = (f_status == ST_ACCEPT) ? f_seq + f_len : target_seq[current_target];
                if (f_status == ST_ACCEPT)
                    expect_segments;
            end else begin
                check(op_args[60:53] == f_window && op_args[61] == f_room, "RECEIVE window and room");
            end
            check(op_args[111:64] == f_src_mac && op_args[143:112] == PEER_IP && op_args[159:144] == PEER_UDP &&
                  op_args[255:162] == 0, "RECEIVE source arguments");
            expect_answer;
            repeat (stream_mode ? result_delay : 3 + ($random & 7)) @(posedge clk);
            res_status <= f_status;
            res_aux    <= {8'd0, f_expected};
            res_ctx    <= {8'd0, 8'd0, LOCAL_GEN, 12'd0, 24'd0,
                           64'd0,
                           2'd0, 4'd0, 4'd0, 2'd1, 2'd0, PORT_ID, PEER_INDEX, PEER_IP,
                           PEER_UDP, PEER_MAC};
            res_valid  <= 1'b1;
            result_seen = 1'b1;
            @(posedge clk);
            res_valid  <= 1'b0;
        end
    end

    // REPLY CHECK
    // Acks and rejects are each expected in the order of their results, and a
    // reject may overtake held acks. An ack must not leave before the delivery
    // model has reached its segment count. With 16 acks held and one at the
    // head, a further ack is dropped.
    localparam MAX_REPLY = 64;
    localparam HELD_LIMIT = 17;

    reg  [3:0]  exp_conn     [0:2*MAX_REPLY-1];
    reg  [15:0] exp_index    [0:2*MAX_REPLY-1];
    reg  [15:0] exp_sender   [0:2*MAX_REPLY-1];
    reg  [15:0] exp_gen      [0:2*MAX_REPLY-1];
    reg  [23:0] exp_seq      [0:2*MAX_REPLY-1];
    reg  [23:0] exp_expected [0:2*MAX_REPLY-1];
    reg  [47:0] exp_mac      [0:2*MAX_REPLY-1];
    reg  [9:0]  exp_needs    [0:2*MAX_REPLY-1];
    integer     ack_head = 0, ack_tail = 0, reject_head = 0, reject_tail = 0;
    integer     claimed_model = 0;
    integer     acks_out = 0;
    integer     expected_drops = 0;
    integer     replies = 0;
    reg         reply_was_valid = 1'b0;

    task expect_answer;
        integer slot;
        begin
            if (f_status == ST_ACCEPT)
                claimed_model = claimed_model + (f_len + 255) / 256;
            if (f_status == ST_REJECT) begin
                slot = MAX_REPLY + reject_tail % MAX_REPLY;
                reject_tail = reject_tail + 1;
            end else if (f_status == ST_ACCEPT || f_status == ST_DUPLICATE || f_status == ST_ZERO_WINDOW) begin
                slot = ack_tail % MAX_REPLY;
                if (ack_tail - acks_out >= HELD_LIMIT) begin
                    expected_drops = expected_drops + 1;
                    slot = -1;
                end else begin
                    ack_tail = ack_tail + 1;
                end
            end else begin
                slot = -1;
            end
            if (slot >= 0) begin
                exp_conn[slot]  = f_conn;     exp_index[slot] = f_index;  exp_sender[slot]   = f_sender;
                exp_gen[slot]   = f_gen;      exp_seq[slot]   = f_seq;    exp_expected[slot] = f_expected;
                exp_mac[slot]   = f_src_mac;  exp_needs[slot] = claimed_model;
            end
        end
    endtask

    task forget_replies;
        begin
            ack_head = 0; ack_tail = 0; reject_head = 0; reject_tail = 0;
            claimed_model = 0; acks_out = 0; expected_drops = 0;
        end
    endtask

    always @(posedge clk) begin : reply_check
        integer slot;
        reg [9:0] margin;
        txa_ready <= reply_fast ? 1'b1 : ($random % 2 == 0);

        if (txa_valid && !reply_was_valid && tbyte(txa_thdr, 0) == 8'h13) begin
            slot = ack_head % MAX_REPLY;
            margin = delivered_seen[1] - exp_needs[slot];
            check(ack_head < ack_tail, "ack only when one is due");
            check(!margin[9], "ack released only after its segments are delivered");
            check((tbyte(txa_thdr, 14) >= free_history[1] || tbyte(txa_thdr, 14) >= free_history[2]) &&
                  (tbyte(txa_thdr, 14) <= free_history[1] + 1 || tbyte(txa_thdr, 14) <= free_history[2] + 1),
                  "ack window is the free staging at release");
            acks_out = acks_out + 1;
        end
        reply_was_valid = txa_valid && !txa_ready;

        if (txa_valid && txa_ready) begin
            replies = replies + 1;
            check(txa_len == 0 && txa_sum == 0 && txa_dst_ip == PEER_IP && txa_dst_port == PEER_UDP,
                  "reply addresses and length");
            if (tbyte(txa_thdr, 0) == 8'h14) begin
                slot = MAX_REPLY + reject_head % MAX_REPLY;
                check(reject_head < reject_tail, "reject only when one is due");
                reject_head = reject_head + 1;
                check(txa_dst_mac == exp_mac[slot] && tbyte(txa_thdr, 1) == {4'd0, exp_conn[slot]},
                      "reject address and connection");
                check({tbyte(txa_thdr, 2), tbyte(txa_thdr, 3)} == exp_sender[slot] &&
                      {tbyte(txa_thdr, 4), tbyte(txa_thdr, 5)} == exp_index[slot], "reject indices");
                check({tbyte(txa_thdr, 6), tbyte(txa_thdr, 7)} == {4'd0, LOCAL_GEN} &&
                      {tbyte(txa_thdr, 8), tbyte(txa_thdr, 9), tbyte(txa_thdr, 10)} == exp_seq[slot] &&
                      {tbyte(txa_thdr, 16), tbyte(txa_thdr, 17)} == exp_gen[slot], "reject generations and sequence");
                check(txa_thdr[127:88] == 0 && txa_thdr[191:144] == 0, "reject zero bytes");
            end else begin
                slot = ack_head % MAX_REPLY;
                ack_head = ack_head + 1;
                check(tbyte(txa_thdr, 0) == 8'h13 && txa_dst_mac == exp_mac[slot] &&
                      tbyte(txa_thdr, 1) == {4'd0, exp_conn[slot]}, "ack opcode, address and connection");
                check({tbyte(txa_thdr, 2), tbyte(txa_thdr, 3)} == PEER_INDEX &&
                      {tbyte(txa_thdr, 4), tbyte(txa_thdr, 5)} == exp_index[slot], "ack indices");
                check({tbyte(txa_thdr, 6), tbyte(txa_thdr, 7)} == {4'd0, LOCAL_GEN} &&
                      {tbyte(txa_thdr, 11), tbyte(txa_thdr, 12), tbyte(txa_thdr, 13)} == exp_expected[slot],
                      "ack generation and cumulative ack");
                check(txa_thdr[87:64] == 0 && txa_thdr[191:120] == 0, "ack zero bytes");
            end
        end
    end

    // Waits until every expected reply has left.
    task settle;
        integer k;
        begin
            for (k = 0; k < 20000 && (ack_head < ack_tail || reject_head < reject_tail || txa_valid); k = k + 1)
                @(posedge clk);
            check(ack_head == ack_tail && reject_head == reject_tail, "every held ack and reject sent");
        end
    endtask

    integer drop_events = 0;
    always @(posedge clk)
        if (drop_evt) begin
            drop_events = drop_events + 1;
            check(drop_evt_index == f_index, "drop event index");
        end

    // FRAME DRIVER
    task send_frame;
        input [3:0]  opcode;
        input [10:0] len;
        input [7:0]  block;
        input        last;
        input [3:0]  status;
        integer k, w;
        begin
            f_opcode = opcode;  f_len = len;    f_block = block;  f_last = last;  f_status = status;
            f_conn   = $random; f_index = $random; f_sender = $random; f_gen = $random;
            f_seq    = $random; f_msgid = $random; f_expected = f_seq + len;
            for (k = 0; k < len; k = k + 1)
                f_pay[k] = $random;
            if (status == ST_ACCEPT)
                expect_segments;

            @(posedge clk);
            rxd_src_mac  <= f_src_mac;
            rxd_src_ip   <= PEER_IP;
            rxd_src_port <= PEER_UDP;
            rxd_thdr     <= build_thdr(f_opcode, f_last, f_conn, f_index, f_sender, f_gen, f_seq, f_block, f_msgid, len);
            rxd_len      <= len;
            rxd_valid    <= 1'b1;
            @(posedge clk);
            while (!rxd_ready) @(posedge clk);
            rxd_valid <= 1'b0;
            for (w = 0; w < (len + 7) / 8; w = w + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    rxd_pay_data[8*k +: 8] <= (8*w + k < len) ? f_pay[8*w + k] : 8'h00;
                rxd_pay_last  <= (w == (len + 7) / 8 - 1);
                rxd_pay_valid <= ($random % 4 != 0);
                @(posedge clk);
                while (!(rxd_pay_valid && rxd_pay_ready)) begin
                    rxd_pay_valid <= 1'b1;
                    @(posedge clk);
                end
            end
            rxd_pay_valid <= 1'b0;
            repeat (80) @(posedge clk);
        end
    endtask

    task drain;
        integer k;
        begin
            for (k = 0; k < 5000 && seg_checked < seg_queued; k = k + 1)
                @(posedge clk);
            repeat (20) @(posedge clk);
        end
    endtask

    // STREAMS
    // Frames follow each other with a chosen gap after the last payload word
    // of the previous frame. A gap of 0 offers the next header with that last
    // word. Up to three targets keep their own sequence, message and offset.
    task pick_frame;
        input integer targets;
        input integer length;    // below 0 for a random length
        input integer status;    // below 0 for a random status
        integer t, k, choice, blocks;
        begin
            t = (targets == 1) ? 0 : $unsigned($random) % targets;
            next_target = t;
            if (length >= 0) begin
                next_len = length;
            end else begin
                choice = $unsigned($random) % 12;
                case (choice)
                    0:  next_len = 1;
                    1:  next_len = 8;
                    2:  next_len = 9;
                    3:  next_len = 256;
                    4:  next_len = 264;
                    5:  next_len = 300;
                    6:  next_len = 512;
                    7:  next_len = 700;
                    8:  next_len = 768;
                    9:  next_len = 1024;
                    10: next_len = 1280;
                    default: next_len = 0;
                endcase
            end
            blocks = (next_len + 255) / 256;

            if (status >= 0) begin
                next_status = status;
            end else begin
                choice = $unsigned($random) % 16;
                next_status = (choice == 12) ? ST_DUPLICATE :
                              (choice == 13) ? ST_REJECT :
                              (choice == 14) ? ST_DROP :
                              (choice == 15) ? ST_DISABLED : ST_ACCEPT;
            end
            if (next_len == 0 && next_status != ST_DUPLICATE)
                next_status = ST_ACCEPT;

            // whole blocks, except at the end of a message
            if (next_len == 0)
                next_last = 1'b0;
            else if (next_len % 256 != 0 || target_block[t] + blocks >= 64)
                next_last = 1'b1;
            else
                next_last = ($unsigned($random) % 3 == 0);

            next_opcode = (next_len != 0 && !target_open[t]) ? 4'd1 : 4'd2;
            next_conn   = target_conn[t];
            next_index  = target_index[t];
            next_sender = target_sender[t];
            next_gen    = target_gen[t];
            next_seq    = (next_status == ST_DUPLICATE) ? target_seq[t] - 24'd256 : target_seq[t];
            next_block  = target_block[t];
            next_msgid  = target_message[t];
            for (k = 0; k < next_len; k = k + 1)
                next_pay[k] = $random;
        end
    endtask

    task offer_header;
        begin
            rxd_src_mac  <= PEER_MAC;
            rxd_src_ip   <= PEER_IP;
            rxd_src_port <= PEER_UDP;
            rxd_thdr     <= build_thdr(next_opcode, next_last, next_conn, next_index, next_sender, next_gen,
                                       next_seq, next_block, next_msgid, next_len);
            rxd_len      <= next_len;
            rxd_valid    <= 1'b1;
        end
    endtask

    // The frame under test changes only when the engine takes its header,
    // because the previous frame's reply can still be pending until then.
    always @(posedge clk) begin
        if (stream_mode && rxd_valid && rxd_ready) begin : header_taken
            integer k;
            rxd_valid <= 1'b0;
            f_opcode = next_opcode; f_len = next_len; f_block = next_block; f_last = next_last;
            f_conn = next_conn; f_index = next_index; f_sender = next_sender; f_gen = next_gen;
            f_seq = next_seq; f_msgid = next_msgid; f_status = next_status;
            for (k = 0; k < next_len; k = k + 1)
                f_pay[k] = next_pay[k];
            current_target = next_target;
            result_seen = 1'b0;
            frames_taken = frames_taken + 1;
        end
    end

    task stream;
        input integer frames;
        input integer targets;
        input integer gap;
        input integer fill;      // hold the segment output until the staging is full
        integer n, t, w, k, words, taken, blocks;
        begin
            stream_mode = 1'b1;
            for (t = 0; t < 3; t = t + 1) begin
                target_index[t]   = $random;
                target_sender[t]  = $random;
                target_gen[t]     = $random & 16'h0FFF;
                target_seq[t]     = $random;
                target_conn[t]    = $random;
                target_message[t] = $random;
                target_block[t]   = 8'd0;
                target_open[t]    = 1'b0;
            end
            if (fill)
                seg_ready_hold = 1'b1;

            pick_frame(targets, fill ? 1280 : -1, fill ? ST_ACCEPT : -1);
            taken = frames_taken;
            @(posedge clk);
            offer_header;
            for (n = 0; n < frames; n = n + 1) begin
                while (frames_taken < taken + n + 1) @(posedge clk);
                while (!result_seen) @(posedge clk);
                stream_frames = stream_frames + 1;

                // follow the engine's answer for the next frame of this target
                t = current_target;
                blocks = (f_len + 255) / 256;
                if (f_status == ST_ACCEPT && f_len != 0) begin
                    stream_accepts = stream_accepts + 1;
                    target_open[t] = 1'b1;
                    target_seq[t]  = target_seq[t] + f_len;
                    if (f_last) begin
                        target_message[t] = target_message[t] + 1;
                        target_block[t]   = 8'd0;
                    end else begin
                        target_block[t]   = target_block[t] + blocks;
                    end
                end else if (f_status == ST_REJECT) begin
                    target_open[t] = 1'b0;
                    target_conn[t] = target_conn[t] + 4'd1;
                end else if (f_status == ST_DROP || f_status == ST_DISABLED) begin
                    stream_drops = stream_drops + 1;
                end

                // full staging: six 1,280-byte frames, one that takes the last
                // two blocks, two that find no room, then the output restarts
                if (n + 1 < frames) begin
                    if (fill && n + 1 < 6)
                        pick_frame(targets, 1280, ST_ACCEPT);
                    else if (fill && n + 1 == 6)
                        pick_frame(targets, 300, ST_ACCEPT);
                    else if (fill && n + 1 < 9)
                        pick_frame(targets, (n + 1 == 7) ? 1 : 256, ST_ACCEPT);
                    else
                        pick_frame(targets, -1, -1);
                end
                if (fill && n == 8)
                    seg_ready_hold = 1'b0;

                words = (f_len + 7) / 8;
                for (w = 0; w < words; w = w + 1) begin
                    for (k = 0; k < 8; k = k + 1)
                        rxd_pay_data[8*k +: 8] <= (8*w + k < f_len) ? f_pay[8*w + k] : 8'h00;
                    rxd_pay_last  <= (w == words - 1);
                    rxd_pay_valid <= 1'b1;
                    if (w == words - 1 && gap == 0 && n + 1 < frames)
                        offer_header;
                    @(posedge clk);
                    while (!(rxd_pay_valid && rxd_pay_ready)) @(posedge clk);
                end
                rxd_pay_valid <= 1'b0;
                if (n + 1 < frames && (words == 0 || gap > 0)) begin
                    repeat ((gap > 0) ? gap - 1 : 0) @(posedge clk);
                    offer_header;
                end
            end
            for (k = 0; k < 200 && (txa_valid || !rxd_ready); k = k + 1)
                @(posedge clk);
            drain;
            settle;
            check(seg_checked == seg_queued, "stream: every accepted block delivered once");
            stream_mode = 1'b0;
        end
    endtask

    // SEQUENCE
    integer n, acks_before, rejects_before, drops_before, expected_free;
    integer gap, pattern, timing;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_tgt.vcd");
            $dumpvars(0, tb_tgt);
        end
        f_src_mac = PEER_MAC;
        repeat (5) @(posedge clk);
        rst = 1'b0;
        repeat (5) @(posedge clk);

        // segment output patterns: random, always ready, one cycle in three,
        // long stalls, alternate cycles
        fork
            forever begin
                @(posedge clk);
                seg_cycle = seg_cycle + 1;
                if (seg_ready_hold)
                    seg_ready <= 1'b0;
                else case (seg_pattern)
                    1:       seg_ready <= 1'b1;
                    2:       seg_ready <= (seg_cycle % 3 == 0);
                    3:       seg_ready <= (seg_cycle % 48 >= 40);
                    4:       seg_ready <= seg_cycle[0];
                    default: seg_ready <= ($random % 4 != 0);
                endcase
            end
        join_none

        // accepted frames of one to five blocks, segments cut at block boundaries
        f_window = 31; f_room = 1;
        send_frame(4'd2, 11'd256, 8'd0, 1'b0, ST_ACCEPT);  drain;
        f_window = 27;
        send_frame(4'd1, 11'd1280, 8'd0, 1'b1, ST_ACCEPT); drain;
        f_window = 30;
        send_frame(4'd2, 11'd300, 8'd3, 1'b1, ST_ACCEPT);  drain;
        f_window = 31;
        send_frame(4'd2, 11'd1, 8'd0, 1'b1, ST_ACCEPT);    drain;
        f_window = 29;
        send_frame(4'd2, 11'd700, 8'd9, 1'b0, ST_ACCEPT);  drain;

        // duplicate, zero window and reject answer without staging
        acks_before = cnt_acks;
        rejects_before = cnt_rejects;
        f_window = 30;
        send_frame(4'd2, 11'd512, 8'd0, 1'b0, ST_DUPLICATE);
        send_frame(4'd2, 11'd512, 8'd0, 1'b0, ST_ZERO_WINDOW);
        send_frame(4'd2, 11'd512, 8'd0, 1'b0, ST_REJECT);
        f_window = 31;
        send_frame(4'd1, 11'd8, 8'd0, 1'b0, ST_REJECT);
        settle;
        check(cnt_acks - acks_before == 2, "acks counted");
        check(cnt_rejects - rejects_before == 2, "rejects counted");

        // drops send nothing; a bad source also raises the drop event
        drops_before = cnt_drops;
        f_src_mac = PEER_MAC ^ 48'h1;
        send_frame(4'd2, 11'd256, 8'd0, 1'b0, ST_DROP);
        f_src_mac = PEER_MAC;
        send_frame(4'd2, 11'd256, 8'd0, 1'b0, ST_DROP);
        send_frame(4'd2, 11'd256, 8'd0, 1'b0, ST_DISABLED);
        send_frame(4'd2, 11'd256, 8'd0, 1'b0, ST_ECC_ERROR);
        check(cnt_drops - drops_before == 4, "drops counted");
        check(drop_events == 1, "drop event only for a bad source");
        check(seg_checked == seg_queued, "no segments from unaccepted frames");

        // a stalled controller fills the staging, the window closes and room drops
        seg_ready_hold = 1'b1;
        expected_free = 32;
        for (n = 0; n < 6; n = n + 1) begin
            f_window = expected_free - 5; f_room = 1;
            send_frame(4'd2, 11'd1280, 8'd5 * n, 1'b0, ST_ACCEPT);
            expected_free = expected_free - 5;
        end
        f_window = expected_free; f_room = 0;
        send_frame(4'd2, 11'd1280, 8'd30, 1'b0, ST_ZERO_WINDOW);
        f_window = expected_free - 1; f_room = 1;
        send_frame(4'd2, 11'd200, 8'd30, 1'b1, ST_ACCEPT);
        check(cnt_acks == acks_before + 2 && ack_tail - ack_head == 8, "acks held while the staging is withheld");
        seg_ready_hold = 1'b0;
        drain;
        settle;
        f_window = 31; f_room = 1;
        send_frame(4'd2, 11'd64, 8'd0, 1'b1, ST_ACCEPT);
        drain;
        settle;

        check(seg_checked == seg_queued, "every accepted block delivered");
        check(replies == cnt_acks + cnt_rejects, "reply count matches counters");

        // reset in the middle of a payload copy, then a frame offered in the
        // first cycle after it
        f_window = 27; f_room = 1;
        fork
            begin : copy_sender
                send_frame(4'd2, 11'd1280, 8'd0, 1'b1, ST_ACCEPT);
            end
            begin
                n = 0;
                while (n < 60) begin
                    @(posedge clk);
                    if (rxd_pay_valid && rxd_pay_ready)
                        n = n + 1;
                end
                rst <= 1'b1;
                @(posedge clk);
                disable copy_sender;
                rxd_valid     <= 1'b0;
                rxd_pay_valid <= 1'b0;
                rst           <= 1'b0;
            end
        join
        seg_checked = seg_queued;
        seg_word = 0;
        replies = 0;
        forget_replies;
        f_window = 31; f_room = 1;
        send_frame(4'd2, 11'd256, 8'd0, 1'b1, ST_ACCEPT);
        drain;
        settle;
        check(seg_checked == seg_queued, "segments after reset come from the new frame only");
        check(cnt_acks == 1 && replies == 1 && cnt_drops == 0, "counters restart after reset");

        // probes behind an undelivered segment fill the held-ack queue, and
        // the acks beyond it are dropped and counted
        deliver_hold = 1'b1;
        acks_before = cnt_acks;
        send_frame(4'd2, 11'd256, 8'd0, 1'b1, ST_ACCEPT);
        drain;
        f_window = 32;
        for (n = 0; n < 20; n = n + 1)
            send_frame(4'd2, 11'd0, 8'd0, 1'b0, ST_ACCEPT);
        check(cnt_acks == acks_before && cnt_acks_dropped == 4 && expected_drops == 4,
              "held-ack queue full: no ack sent, four dropped");
        deliver_hold = 1'b0;
        settle;
        check(cnt_acks == acks_before + 17, "held acks sent once delivered");

        // back-to-back frames for one and three targets, every gap from 0 to 8
        // cycles against each segment pattern, fast and slow context and reply
        staged_blocks = 0;
        for (gap = 0; gap <= 8; gap = gap + 1) begin
            for (pattern = 0; pattern <= 4; pattern = pattern + 1) begin
                for (timing = 0; timing < 2; timing = timing + 1) begin
                    seg_pattern  = pattern;
                    result_delay = (timing == 0) ? 0 : 1 + gap % 3;
                    reply_fast   = timing == 0;
                    deliver_delay = (timing == 0) ? 0 : 40 * (1 + gap % 4);
                    stream(12, 1, gap, 0);
                    stream(12, 3, gap, 0);
                end
            end
            seg_pattern  = 0;
            result_delay = gap % 2;
            reply_fast   = 1'b1;
            stream(16, 1 + 2 * (gap % 2), gap, 1);
        end
        seg_pattern = 0;
        reply_fast  = 1'b0;
        check(replies == cnt_acks + cnt_rejects && cnt_drops == stream_drops && drop_events == 1 &&
              cnt_acks_dropped == expected_drops, "stream replies and drops counted");
        $display("record store: %0d frames, %0d with more or fewer record writes than accepted blocks",
                 record_frames, record_mismatches);
        check(record_mismatches == 0 && record_writes == record_blocks && record_frames > 2000,
              "segment record written once per accepted block");
        $display("streams: %0d frames, %0d accepted with payload, %0d segments", stream_frames, stream_accepts,
                 seg_checked);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
