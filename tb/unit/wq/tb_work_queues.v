`timescale 1ns/1ps
module tb_work_queues;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6 clk = ~clk;

    // HOST LINK SIDE
    reg          hl_rx_valid = 0;
    wire         hl_rx_ready;
    reg  [63:0]  hl_rx_data = 0;
    reg          hl_rx_last = 0;
    reg          hl_rx_ok = 0;
    wire         hl_tx_valid;
    reg          hl_tx_ready = 0;
    wire [63:0]  hl_tx_data;
    wire         hl_tx_last;
    wire [119:0] nic_grant;
    reg  [35:0]  host_grant = 0;
    reg          host_grant_valid = 0;
    reg          link_fresh_evt = 0;

    // REPLAY BUFFER WIRING
    wire [3:0]   rb_alloc_valid;
    wire [27:0]  rb_alloc_block;
    wire [3:0]   rb_alloc_take;
    wire [31:0]  rb_free_count;
    wire [7:0]   rb_released;
    wire [3:0]   rb_wr_en;
    wire [11:0]  rb_wr_addr;
    wire [63:0]  rb_wr_data;
    wire [3:0]   rb_abort_valid;
    wire [6:0]   rb_abort_block;
    wire [3:0]   rb_commit_valid;
    wire [6:0]   rb_commit_block;
    wire [8:0]   rb_commit_len;
    wire [15:0]  rb_commit_sum;
    wire [3:0]   rb_link_valid;
    wire [6:0]   rb_link_block;
    wire [6:0]   rb_link_next;
    wire [3:0]   rb_last_valid;
    wire [6:0]   rb_last_block;

    // initiator-side ports of the replay buffers, driven here
    reg  [3:0]   free_valid = 0;
    reg  [6:0]   free_block = 0;
    reg  [3:0]   rd_en = 0;
    reg  [11:0]  rd_addr = 0;
    wire [255:0] rd_data;
    reg  [3:0]   bt_rd_en = 0;
    reg  [6:0]   bt_rd_block = 0;
    wire [167:0] bt_rd_entry;

    // DESCRIPTORS, REGISTERS, EGRESS SOURCES
    wire [3:0]   desc_valid;
    reg  [3:0]   desc_ready = 0;
    wire [63:0]  desc_target;
    wire [59:0]  desc_len;
    wire [127:0] desc_msgid;
    wire [27:0]  desc_first;
    wire [27:0]  desc_last;
    wire [3:0]   desc_bad;
    wire [3:0]   desc_empty;
    wire         reg_valid;
    reg          reg_ready = 0;
    wire         reg_write;
    wire [15:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire [7:0]   reg_tag;
    reg          rsp_valid = 0;
    wire         rsp_ready;
    reg  [7:0]   rsp_tag = 0;
    reg  [31:0]  rsp_data = 0;
    reg          rsp_status = 0;
    reg  [3:0]   seg_valid = 0;
    wire [3:0]   seg_ready;
    reg  [255:0] seg_data = 0;
    reg  [3:0]   seg_last = 0;
    reg          rec_valid = 0;
    wire         rec_ready;
    reg  [63:0]  rec_data = 0;
    reg          rec_last = 0;
    wire         bad_desc_valid;
    wire [1:0]   bad_desc_port;
    wire [15:0]  bad_desc_target;
    wire [31:0]  bad_desc_msgid;
    wire         drop_evt;

    work_queues dut (
        .clk_engine(clk), .rst_engine(rst),
        .hl_rx_valid(hl_rx_valid), .hl_rx_ready(hl_rx_ready), .hl_rx_data(hl_rx_data),
        .hl_rx_last(hl_rx_last), .hl_rx_ok(hl_rx_ok),
        .hl_tx_valid(hl_tx_valid), .hl_tx_ready(hl_tx_ready), .hl_tx_data(hl_tx_data),
        .hl_tx_last(hl_tx_last),
        .nic_grant(nic_grant), .host_grant(host_grant), .host_grant_valid(host_grant_valid),
        .link_fresh_evt(link_fresh_evt),
        .rb_alloc_valid(rb_alloc_valid), .rb_alloc_block(rb_alloc_block),
        .rb_alloc_take(rb_alloc_take), .rb_free_count(rb_free_count), .rb_released(rb_released),
        .rb_wr_en(rb_wr_en), .rb_wr_addr(rb_wr_addr), .rb_wr_data(rb_wr_data),
        .rb_abort_valid(rb_abort_valid), .rb_abort_block(rb_abort_block),
        .rb_commit_valid(rb_commit_valid), .rb_commit_block(rb_commit_block),
        .rb_commit_len(rb_commit_len), .rb_commit_sum(rb_commit_sum),
        .rb_link_valid(rb_link_valid), .rb_link_block(rb_link_block), .rb_link_next(rb_link_next),
        .rb_last_valid(rb_last_valid), .rb_last_block(rb_last_block),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_target(desc_target),
        .desc_len(desc_len), .desc_msgid(desc_msgid), .desc_first(desc_first),
        .desc_last(desc_last), .desc_bad(desc_bad), .desc_empty(desc_empty),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write),
        .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_tag(reg_tag),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_tag(rsp_tag),
        .rsp_data(rsp_data), .rsp_status(rsp_status),
        .seg_valid(seg_valid), .seg_ready(seg_ready), .seg_data(seg_data), .seg_last(seg_last),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_last(rec_last),
        .bad_desc_valid(bad_desc_valid), .bad_desc_port(bad_desc_port),
        .bad_desc_target(bad_desc_target), .bad_desc_msgid(bad_desc_msgid),
        .drop_evt(drop_evt)
    );

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_rb
            wire unused_error;
            replay_buffer #(.PORT(n)) rb (
                .clk_engine(clk), .rst_engine(rst),
                .alloc_valid(rb_alloc_valid[n]), .alloc_block(rb_alloc_block[7*n +: 7]),
                .alloc_take(rb_alloc_take[n]),
                .free_valid(free_valid[n]), .free_block(free_block),
                .abort_valid(rb_abort_valid[n]), .abort_block(rb_abort_block),
                .free_count(rb_free_count[8*n +: 8]), .released(rb_released[2*n +: 2]),
                .free_error(unused_error),
                .wr_en(rb_wr_en[n]), .wr_addr(rb_wr_addr), .wr_data(rb_wr_data),
                .rd_en(rd_en[n]), .rd_addr(rd_addr), .rd_data(rd_data[64*n +: 64]),
                .bt_commit_valid(rb_commit_valid[n]), .bt_commit_block(rb_commit_block),
                .bt_commit_len(rb_commit_len), .bt_commit_sum(rb_commit_sum),
                .bt_link_valid(rb_link_valid[n]), .bt_link_block(rb_link_block),
                .bt_link_next(rb_link_next),
                .bt_last_valid(rb_last_valid[n]), .bt_last_block(rb_last_block),
                .bt_slot_valid(1'b0), .bt_slot_block(7'd0), .bt_slot_value(7'd0),
                .bt_ilink_valid(1'b0), .bt_ilink_block(7'd0), .bt_ilink_next(7'd0),
                .bt_rd_en(bt_rd_en[n]), .bt_rd_block(bt_rd_block),
                .bt_rd_entry(bt_rd_entry[42*n +: 42])
            );
        end
    endgenerate

    // CHECKING
    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    function [11:0] grant;
        input integer index;
        grant = nic_grant[12*index +: 12];
    endfunction

    // HOST PACKETS
    integer accepted_cycle;

    task send_word;
        input [63:0] data;
        input        last;
        input        ok;
        begin
            hl_rx_valid = 1; hl_rx_data = data; hl_rx_last = last; hl_rx_ok = ok;
            @(negedge clk);
            while (!hl_rx_ready) @(negedge clk);
            @(posedge clk);
            accepted_cycle = $time / 12;
            #1;
            hl_rx_valid = 0; hl_rx_last = 0; hl_rx_ok = 0;
        end
    endtask

    function [7:0] payload_byte;
        input [1:0]  port;
        input [15:0] seed;
        input [8:0]  index;
        payload_byte = (seed[7:0] * 8'd37) ^ (index[7:0] * 8'd11) ^ {6'd0, port} ^ {7'd0, index[8]};
    endfunction

    function [15:0] block_sum;
        input [1:0]  port;
        input [15:0] seed;
        input [8:0]  length;
        reg [31:0] total;
        integer k;
        begin
            total = 0;
            for (k = 0; k < length; k = k + 2)
                total = total + {payload_byte(port, seed, k),
                                 (k + 1 < length) ? payload_byte(port, seed, k + 1) : 8'd0};
            while (total[31:16] != 0)
                total = total[15:0] + total[31:16];
            block_sum = total[15:0];
        end
    endfunction

    task send_payload;
        input [1:0]  port;
        input [8:0]  length;
        input [15:0] seed;
        input        ok;
        integer word, k, words;
        reg [63:0] data;
        begin
            words = (length + 7) / 8;
            send_word({39'd0, length, 6'd0, port, 8'h41}, 1'b0, 1'b0);
            for (word = 0; word < words; word = word + 1) begin
                data = 64'd0;
                for (k = 0; k < 8; k = k + 1)
                    data[8*k +: 8] = payload_byte(port, seed, word * 8 + k);
                // bytes past the length carry junk that the work queues must clear
                send_word(data, word == words - 1, ok);
            end
        end
    endtask

    task send_desc;
        input [1:0]  port;
        input [15:0] target;
        input [15:0] length;
        input [31:0] msgid;
        input        ok;
        begin
            send_word({39'd0, 9'd16, 6'd0, port, 8'h42}, 1'b0, 1'b0);
            send_word({msgid, length, target}, 1'b0, 1'b0);
            send_word(64'd0, 1'b1, ok);
        end
    endtask

    task send_reg;
        input        write;
        input [15:0] address;
        input [31:0] data;
        input [7:0]  tag;
        begin
            if (write) begin
                send_word({39'd0, 9'd8, 6'd0, 2'd0, 8'h43}, 1'b0, 1'b0);
                send_word({data, 16'd0, address}, 1'b1, 1'b1);
            end else begin
                send_word({39'd0, 9'd4, 6'd0, 2'd0, 8'h44}, 1'b0, 1'b0);
                send_word({32'hDEADBEEF, 8'd0, tag, address}, 1'b1, 1'b1);
            end
        end
    endtask

    // REGISTER SLAVE MODEL
    reg  [31:0] reg_store [0:255];
    integer     reg_writes_seen = 0;

    always @(posedge clk) begin
        reg_ready <= !rst && !rsp_valid && ($random % 4 != 0);
        if (reg_valid && reg_ready) begin
            if (reg_write) begin
                reg_store[reg_addr[7:0]] <= reg_wdata;
                reg_writes_seen <= reg_writes_seen + 1;
            end
            rsp_valid  <= 1'b1;
            rsp_tag    <= reg_tag;
            rsp_data   <= reg_write ? 32'd0 : reg_store[reg_addr[7:0]];
            rsp_status <= reg_addr[15];
        end else if (rsp_valid && rsp_ready) begin
            rsp_valid <= 1'b0;
        end
    end

    // EGRESS SOURCES
    // Source s sends packets of 3 + s words, each word tagged with the source,
    // the packet number and the word number.
    reg  [15:0] src_packets_left [0:4];
    reg  [15:0] src_packet [0:4];
    reg  [3:0]  src_word [0:4];
    integer s;

    function [63:0] source_word;
        input integer source;
        input [15:0]  packet;
        input [3:0]   word;
        source_word = {8'hA0 + source[7:0], 8'd0, packet, 12'd0, word,
                       (word == 0) ? {8'd0, (source == 4) ? 8'h62 : 8'h61} : 16'h0000};
    endfunction

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            seg_valid[s]          = src_packets_left[s] != 0;
            seg_data[64*s +: 64]  = source_word(s, src_packet[s], src_word[s]);
            seg_last[s]           = src_word[s] == 2 + s;
        end
        rec_valid = src_packets_left[4] != 0;
        rec_data  = source_word(4, src_packet[4], src_word[4]);
        rec_last  = src_word[4] == 6;
    end

    wire [4:0] source_ready = {rec_ready, seg_ready};

    always @(posedge clk) begin
        for (s = 0; s < 5; s = s + 1)
            if (source_ready[s] && ((s < 4) ? seg_valid[s] : rec_valid)) begin
                if (src_word[s] == 2 + s) begin
                    src_word[s]         <= 0;
                    src_packet[s]       <= src_packet[s] + 1;
                    src_packets_left[s] <= src_packets_left[s] - 1;
                end else begin
                    src_word[s] <= src_word[s] + 1;
                end
            end
    end

    // EGRESS MONITOR
    integer    tx_started [0:5];
    integer    start_order [0:63];
    integer    starts = 0;
    integer    tx_errors = 0;
    integer    current_source = -1;
    integer    expected_word = 0;
    reg [15:0] expected_packet [0:4];
    reg [63:0] read_data_word;
    reg        read_data_seen = 0;
    reg        read_header_ok = 0;

    always @(posedge clk) begin
        hl_tx_ready <= ($random % 3) != 0;
        if (hl_tx_valid && hl_tx_ready) begin
            if (current_source == -1) begin
                if (hl_tx_data[7:0] == 8'h64) begin
                    current_source = 5;
                    read_header_ok = hl_tx_data == {39'd0, 9'd8, 8'd0, 8'h64};
                end else begin
                    current_source = hl_tx_data[63:56] - 8'hA0;
                    if (hl_tx_data[47:32] != expected_packet[current_source] ||
                        hl_tx_data[19:16] != 0) begin
                        tx_errors = tx_errors + 1;
                        $display("tx error header %h", hl_tx_data);
                    end
                end
                tx_started[current_source] = tx_started[current_source] + 1;
                if (starts < 64) start_order[starts] = current_source;
                starts = starts + 1;
                expected_word = 1;
            end else if (current_source == 5) begin
                read_data_word = hl_tx_data;
                read_data_seen = 1;
                if (!hl_tx_last) tx_errors = tx_errors + 1;
            end else begin
                if (hl_tx_data[63:56] != 8'hA0 + current_source ||
                    hl_tx_data[19:16] != expected_word) begin
                    tx_errors = tx_errors + 1;
                    $display("tx error word %h source %0d", hl_tx_data, current_source);
                end
                expected_word = expected_word + 1;
            end
            if (hl_tx_last) begin
                if (current_source < 5)
                    expected_packet[current_source] = expected_packet[current_source] + 1;
                current_source = -1;
            end
        end
    end

    // DESCRIPTOR AND BAD-DESCRIPTOR MONITORS
    integer bad_events = 0;
    reg [1:0]  last_bad_port;
    reg [31:0] last_bad_msgid;
    integer first_desc_cycle [0:3];
    integer p;

    integer drops = 0;
    integer alloc_stalls = 0;
    integer queue_stalls = 0;
    reg     consumer_hold = 0;

    always @(posedge clk) begin
        if (drop_evt) drops = drops + 1;
        if (hl_rx_valid && !hl_rx_ready && dut.ingress.state == 3'd0) alloc_stalls = alloc_stalls + 1;
        if (hl_rx_valid && !hl_rx_ready && dut.ingress.state == 3'd2) queue_stalls = queue_stalls + 1;
        if (consumer_hold && alloc_stalls + queue_stalls > 200) consumer_hold = 0;
        if (bad_desc_valid) begin
            bad_events = bad_events + 1;
            last_bad_port  = bad_desc_port;
            last_bad_msgid = bad_desc_msgid;
        end
        for (p = 0; p < 4; p = p + 1)
            if (desc_valid[p] === 1'b1 && first_desc_cycle[p] < 0) begin
                first_desc_cycle[p] = $time / 12;
            end
    end

    // CHAIN WALK TASKS
    wire [41:0] entry1 = bt_rd_entry[42 +: 42];

    task read_table;
        input [1:0] port;
        input [6:0] block;
        begin
            bt_rd_en = 4'd1 << port; bt_rd_block = block;
            tick;
            bt_rd_en = 0;
        end
    endtask

    task read_data;
        input [1:0]  port;
        input [11:0] address;
        begin
            rd_en = 4'd1 << port; rd_addr = address;
            tick;
            rd_en = 0;
        end
    endtask

    task pop_desc;
        input [1:0] port;
        begin
            desc_ready = 4'd1 << port;
            tick;
            desc_ready = 0;
        end
    endtask

    function [15:0] desc_len_of;
        input integer port;
        desc_len_of = {1'b0, desc_len[15*port +: 15]};
    endfunction


    // RANDOM TRAFFIC CONSUMER
    localparam RANDOM_MESSAGES = 300;

    reg         random_phase = 0;
    integer     m, rport, rblocks, b2, rlen, total, slot, cport, cslot, cb, cw, cbyte;
    reg [15:0]  rseed;
    integer     expected_sent [0:3];
    integer     expected_taken [0:3];
    integer     exp_len [0:8191];
    reg [15:0]  exp_seed [0:8191];
    integer     exp_blocks [0:1023];
    reg [31:0]  exp_msgid [0:1023];
    integer     verified = 0;
    integer     random_errors = 0;
    integer     blocks_freed = 0;
    integer     port_freed [0:3];
    reg [6:0]   walk [0:7];
    reg [6:0]   cblock;
    reg [41:0]  centry;
    reg [63:0]  cexpected;
    reg         cbad;

    initial begin
        for (cport = 0; cport < 4; cport = cport + 1) begin
            expected_sent[cport]  = 0;
            expected_taken[cport] = 0;
            port_freed[cport]     = 0;
        end
        wait (random_phase);
        cport = 0;
        forever begin
            if (desc_valid[cport] && !consumer_hold) begin
                cslot = cport * 256 + expected_taken[cport];
                cbad  = desc_bad[cport] || desc_msgid[32*cport +: 32] != exp_msgid[cslot];
                cblock = desc_first[7*cport +: 7];
                desc_ready = 4'd1 << cport;
                tick;
                desc_ready = 0;
                for (cb = 0; cb < exp_blocks[cslot]; cb = cb + 1) begin
                    walk[cb] = cblock;
                    bt_rd_en = 4'd1 << cport; bt_rd_block = cblock;
                    tick;
                    bt_rd_en = 0;
                    centry = bt_rd_entry[42*cport +: 42];
                    if (!centry[41] || centry[16:8] != exp_len[cslot * 8 + cb] ||
                        centry[40] != (cb == exp_blocks[cslot] - 1) ||
                        centry[7] != (cb != exp_blocks[cslot] - 1) ||
                        centry[32:17] != block_sum(cport, exp_seed[cslot * 8 + cb], exp_len[cslot * 8 + cb]))
                        cbad = 1;
                    for (cw = 0; cw < (exp_len[cslot * 8 + cb] + 7) / 8; cw = cw + 1) begin
                        rd_en = 4'd1 << cport; rd_addr = {cblock, cw[4:0]};
                        tick;
                        rd_en = 0;
                        for (cbyte = 0; cbyte < 8; cbyte = cbyte + 1)
                            cexpected[8*cbyte +: 8] = (cw * 8 + cbyte < exp_len[cslot * 8 + cb]) ?
                                payload_byte(cport, exp_seed[cslot * 8 + cb], cw * 8 + cbyte) : 8'd0;
                        if (rd_data[64*cport +: 64] !== cexpected) cbad = 1;
                    end
                    cblock = centry[6:0];
                end
                for (cb = 0; cb < exp_blocks[cslot]; cb = cb + 1) begin
                    free_valid = 4'd1 << cport; free_block = walk[cb];
                    tick;
                    free_valid = 0;
                end
                blocks_freed = blocks_freed + exp_blocks[cslot];
                port_freed[cport] = port_freed[cport] + exp_blocks[cslot];
                expected_taken[cport] = expected_taken[cport] + 1;
                if (cbad) begin
                    random_errors = random_errors + 1;
                    $display("random message %h on port %0d wrong", exp_msgid[cslot], cport);
                end else begin
                    verified = verified + 1;
                end
            end else begin
                tick;
            end
            cport = (cport + 1) % 4;
        end
    end

    // TEST SEQUENCE
    integer    k, w, latency, words_bad;
    reg [6:0]  block;
    reg [6:0]  chain [0:3];
    reg [8:0]  lengths [0:3];
    reg [15:0] seeds [0:3];
    reg [63:0] expected;
    reg [41:0] entry;

    initial begin
        for (s = 0; s < 5; s = s + 1) begin
            src_packets_left[s] = 0;
            src_packet[s] = 0;
            src_word[s] = 0;
            expected_packet[s] = 0;
            tx_started[s] = 0;
        end
        tx_started[5] = 0;
        for (p = 0; p < 4; p = p + 1) first_desc_cycle[p] = -1;
        for (k = 0; k < 256; k = k + 1) reg_store[k] = 32'h1000_0000 + k;

        repeat (4) tick;
        rst = 0;
        tick;

        // NO UNKNOWN CONTROL OUTPUT AFTER RESET
        check((^{hl_rx_ready, hl_tx_valid, nic_grant, rb_alloc_take, rb_wr_en, rb_abort_valid,
                 rb_commit_valid, rb_link_valid, rb_last_valid, desc_valid, reg_valid, rsp_ready,
                 seg_ready, rec_ready, bad_desc_valid, drop_evt}) !== 1'bx, "controls known after reset");

        // RESET GRANTS
        check(grant(0) == 128 && grant(3) == 128 && grant(4) == 32 && grant(7) == 32 &&
              grant(8) == 16 && grant(9) == 1, "initial grants");

        // PAYLOAD STEERING WITH A CRC-FAILED PACKET
        // The packet that fails its CRC is replayed by the link with ok = 1.
        lengths[0] = 256; seeds[0] = 16'h0011;
        lengths[1] = 256; seeds[1] = 16'h0022;
        lengths[2] = 100; seeds[2] = 16'h0033;
        send_payload(2'd1, lengths[0], seeds[0], 1'b1);
        send_payload(2'd1, lengths[1], seeds[1], 1'b0);
        send_payload(2'd1, lengths[1], seeds[1], 1'b1);
        send_payload(2'd1, lengths[2], seeds[2], 1'b1);
        send_desc(2'd1, 16'h1234, 16'd612, 32'hCAFE0001, 1'b1);
        latency = accepted_cycle;
        for (k = 0; k < 20 && !desc_valid[1]; k = k + 1) tick;
        tick;
        latency = first_desc_cycle[1] - latency;
        $display("descriptor latency %0d cycles", latency);
        check(desc_valid[1] && latency <= 5, "descriptor out within 5 cycles");
        check(!desc_bad[1] && !desc_empty[1], "good descriptor");
        check(desc_target[31:16] == 16'h1234 && desc_len_of(1) == 612 &&
              desc_msgid[63:32] == 32'hCAFE0001, "descriptor fields");
        check(rb_free_count[15:8] == 125, "three blocks held");
        check(grant(1) == 128, "abort gives no payload credit");

        // CHAIN WALK
        block = desc_first[13:7];
        words_bad = 0;
        for (k = 0; k < 3; k = k + 1) begin
            chain[k] = block;
            read_table(2'd1, block);
            entry = entry1;
            check(entry[41], "block committed");
            check(entry[16:8] == lengths[k], "block length");
            check(entry[32:17] == block_sum(2'd1, seeds[k], lengths[k]), "block sum");
            check(entry[40] == (k == 2), "last of message flag");
            check(entry[7] == (k != 2), "next valid");
            for (w = 0; w < (lengths[k] + 7) / 8; w = w + 1) begin
                read_data(2'd1, {block, w[4:0]});
                for (p = 0; p < 8; p = p + 1)
                    expected[8*p +: 8] = (w * 8 + p < lengths[k]) ?
                                         payload_byte(2'd1, seeds[k], w * 8 + p) : 8'd0;
                if (rd_data[64 +: 64] !== expected) words_bad = words_bad + 1;
            end
            block = entry[6:0];
        end
        check(chain[2] == desc_last[13:7], "chain ends at desc_last");
        check(words_bad == 0, "payload data and zero padding");

        // DESCRIPTOR CREDIT
        pop_desc(2'd1);
        tick;
        check(grant(5) == 33, "descriptor grant after pop");
        check(!desc_valid[1], "queue empty after pop");

        // PAYLOAD CREDIT FROM INITIATOR FREES
        free_valid = 4'b0010; free_block = chain[0];
        tick;
        free_block = chain[1];
        tick;
        free_valid = 0;
        repeat (3) tick;
        check(grant(1) == 130 && rb_free_count[15:8] == 127, "payload grant after frees");

        // LENGTH MISMATCH
        send_payload(2'd2, 9'd256, 16'h0101, 1'b1);
        send_payload(2'd2, 9'd200, 16'h0102, 1'b1);
        send_desc(2'd2, 16'h0002, 16'd500, 32'hBAD00002, 1'b1);
        repeat (5) tick;
        check(desc_valid[2] && desc_bad[2] && !desc_empty[2], "mismatch is bad with blocks");
        check(bad_events == 1 && last_bad_port == 2 && last_bad_msgid == 32'hBAD00002,
              "bad descriptor event");
        pop_desc(2'd2);

        // SHORT BLOCK BEFORE THE LAST
        send_payload(2'd3, 9'd100, 16'h0201, 1'b1);
        send_payload(2'd3, 9'd256, 16'h0202, 1'b1);
        send_desc(2'd3, 16'h0003, 16'd356, 32'hBAD00003, 1'b1);
        repeat (5) tick;
        check(desc_valid[3] && desc_bad[3], "short block before last is bad");
        pop_desc(2'd3);

        // NO BLOCKS PENDING
        send_desc(2'd0, 16'h0000, 16'd10, 32'hBAD00000, 1'b1);
        repeat (5) tick;
        check(desc_valid[0] && desc_bad[0] && desc_empty[0], "no blocks is bad and empty");
        pop_desc(2'd0);

        // DESCRIPTOR WITH CRC ERROR IS DROPPED
        send_payload(2'd0, 9'd8, 16'h0301, 1'b1);
        send_desc(2'd0, 16'h0010, 16'd8, 32'h00000010, 1'b0);
        repeat (5) tick;
        check(!desc_valid[0], "crc-failed descriptor dropped");
        send_desc(2'd0, 16'h0010, 16'd8, 32'h00000010, 1'b1);
        repeat (5) tick;
        check(desc_valid[0] && !desc_bad[0] && desc_len_of(0) == 8, "replayed descriptor");
        pop_desc(2'd0);

        // QUEUE DEPTH
        for (k = 0; k < 32; k = k + 1)
            send_desc(2'd0, k, 16'd1, k, 1'b1);
        repeat (5) tick;
        check(dut.g_port[0].queue.level == 32, "32 descriptors queued");
        for (k = 0; k < 32; k = k + 1) begin
            if (desc_target[15:0] != k) words_bad = words_bad + 1;
            pop_desc(2'd0);
        end
        check(words_bad == 0 && !desc_valid[0], "descriptors in order");

        // MALFORMED PACKETS
        // Unknown types, an oversized payload and a register read of the wrong
        // length are dropped whole. A payload
        // whose last word comes early is aborted and its block returned.
        drops = 0;
        send_word({39'd0, 9'd16, 6'd0, 2'd1, 8'h55}, 1'b0, 1'b0);
        send_word(64'h1111, 1'b0, 1'b0);
        send_word(64'h2222, 1'b1, 1'b1);
        send_word({39'd0, 9'd300, 6'd0, 2'd1, 8'h41}, 1'b0, 1'b0);
        send_word(64'h3333, 1'b1, 1'b1);
        send_word({39'd0, 9'd8, 6'd0, 2'd0, 8'h44}, 1'b0, 1'b0);
        send_word(64'h6666, 1'b1, 1'b1);
        send_word({39'd0, 9'd4, 6'd0, 2'd0, 8'h55}, 1'b0, 1'b0);
        send_word(64'h7777, 1'b1, 1'b1);
        k = rb_free_count[15:8];
        send_word({39'd0, 9'd64, 6'd0, 2'd1, 8'h41}, 1'b0, 1'b0);
        send_word(64'h4444, 1'b0, 1'b0);
        send_word(64'h5555, 1'b1, 1'b1);
        repeat (8) tick;
        check(drops == 4, "malformed packets dropped");
        check(rb_free_count[15:8] == k, "short payload aborted");
        send_desc(2'd1, 16'h0006, 16'd64, 32'h00000006, 1'b1);
        repeat (5) tick;
        check(desc_valid[1] && desc_bad[1] && desc_empty[1], "aborted payload leaves no block");
        pop_desc(2'd1);

        // REGISTER ACCESS
        send_reg(1'b1, 16'h0020, 32'h0000_0011, 8'd0);
        send_reg(1'b1, 16'h0021, 32'h0000_0022, 8'd0);
        send_reg(1'b1, 16'h0022, 32'h0000_0033, 8'd0);
        repeat (40) tick;
        check(reg_writes_seen == 3 && reg_store[8'h21] == 32'h22, "register writes");
        check(grant(8) == 19, "write grant after writes");
        host_grant_valid = 1;
        host_grant = {12'd1, 12'd0, 12'd0};
        send_reg(1'b0, 16'h0021, 32'd0, 8'h5C);
        repeat (40) tick;
        check(read_data_seen && read_header_ok, "read data packet");
        check(read_data_word == {32'h22, 8'd0, 8'h5C, 16'h0021}, "read data fields");
        check(grant(9) == 2, "read grant after data sent");

        // EGRESS ARBITRATION AND CREDITS
        // Segment class gets three credits, records get plenty.
        for (s = 0; s < 5; s = s + 1) src_packets_left[s] = 6;
        host_grant = {12'd1, 12'd100, 12'd3};
        repeat (200) tick;
        check(tx_started[0] + tx_started[1] + tx_started[2] + tx_started[3] == 3,
              "segment packets stop at the grant");
        check(tx_started[4] == 6, "record packets flow");
        host_grant = {12'd1, 12'd100, 12'd2100};
        repeat (20) tick;
        check(tx_started[0] + tx_started[1] + tx_started[2] + tx_started[3] == 3,
              "grant beyond 2047 ahead gives no credit");
        host_grant = {12'd1, 12'd100, 12'd30};
        repeat (400) tick;
        check(tx_started[0] == 6 && tx_started[1] == 6 && tx_started[2] == 6 &&
              tx_started[3] == 6, "all segment packets sent");
        check(tx_errors == 0, "packets whole and in order");
        $display("start order %0d %0d %0d %0d %0d %0d %0d %0d", start_order[0], start_order[1],
                 start_order[2], start_order[3], start_order[4], start_order[5], start_order[6], start_order[7]);
        check(start_order[1] == 0 && start_order[2] == 1 && start_order[3] == 2 &&
              start_order[4] == 4 && start_order[5] == 4, "round-robin order");

        // PEER FRESH START
        send_payload(2'd2, 9'd256, 16'h0401, 1'b1);
        send_reg(1'b1, 16'h0030, 32'd1, 8'd0);
        send_payload(2'd3, 9'd16, 16'h0501, 1'b1);
        send_desc(2'd3, 16'h0005, 16'd16, 32'h00000005, 1'b1);
        repeat (5) tick;
        // a free and a descriptor pop in the same cycle as the fresh start
        link_fresh_evt = 1;
        free_valid = 4'b0010; free_block = chain[2];
        desc_ready = 4'b1000;
        tick;
        link_fresh_evt = 0;
        free_valid = 0;
        desc_ready = 0;
        repeat (3) tick;
        check(grant(1) == 128 && rb_free_count[15:8] == 128, "free racing the fresh start");
        check(grant(7) == 32, "pop racing the fresh start");
        check(grant(2) == rb_free_count[23:16], "payload grant rebased");
        check(grant(4) == 32 && grant(6) == 32, "descriptor grant rebased");
        check(grant(9) == 1, "read grant rebased");
        repeat (30) tick;
        check(grant(8) == 16, "write grant after fresh start");
        send_desc(2'd2, 16'h0004, 16'd256, 32'h00000004, 1'b1);
        repeat (5) tick;
        check(desc_valid[2] && desc_bad[2], "blocks from before a fresh start fail");

        // RANDOM TRAFFIC
        // After a reset, messages of one to eight blocks go to random ports with
        // idle gaps and CRC failures. A consumer pops each descriptor, walks
        // and checks the chain and frees the blocks, so blocks are reused.
        rst = 1;
        repeat (3) tick;
        rst = 0;
        repeat (140) tick;
        random_phase = 1;
        alloc_stalls = 0;
        queue_stalls = 0;
        consumer_hold = 1;
        for (m = 0; m < RANDOM_MESSAGES; m = m + 1) begin
            rport = $random & 3;
            rblocks = 1 + (($random & 32'h7fffffff) % 8);
            total = 0;
            for (b2 = 0; b2 < rblocks; b2 = b2 + 1) begin
                rlen = (b2 == rblocks - 1) ? 1 + (($random & 32'h7fffffff) % 256) : 256;
                rseed = m * 8 + b2 + 16'h1000;
                if (($random & 7) == 0)
                    send_payload(rport, rlen, rseed, 1'b0);
                send_payload(rport, rlen, rseed, 1'b1);
                slot = rport * 256 + expected_sent[rport];
                exp_len[slot * 8 + b2]  = rlen;
                exp_seed[slot * 8 + b2] = rseed;
                total = total + rlen;
                if (($random & 3) == 0) repeat ($random & 3) tick;
            end
            exp_blocks[slot] = rblocks;
            exp_msgid[slot]  = 32'h52000000 + m;
            send_desc(rport, m[15:0], total[15:0], 32'h52000000 + m, 1'b1);
            expected_sent[rport] = expected_sent[rport] + 1;
        end
        k = 0;
        while (verified + random_errors < RANDOM_MESSAGES && k < 200000) begin
            tick;
            k = k + 1;
        end
        repeat (10) tick;
        $display("random traffic: %0d messages checked, %0d errors, %0d blocks freed, %0d header stalls, %0d descriptor stalls",
                 verified, random_errors, blocks_freed, alloc_stalls, queue_stalls);
        check(verified == RANDOM_MESSAGES && random_errors == 0, "random messages intact");
        check(alloc_stalls + queue_stalls > 200, "ingress held back while the consumer waits");
        check(rb_free_count == {4{8'd128}}, "every block back after random traffic");
        check(grant(0) == 128 + port_freed[0] && grant(1) == 128 + port_freed[1] &&
              grant(2) == 128 + port_freed[2] && grant(3) == 128 + port_freed[3],
              "payload grants match blocks freed");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
