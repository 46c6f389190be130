`timescale 1ns / 1ps

// MAC loopback and receive-check testbench.
module tb_mac;

    localparam [47:0] PORT_MAC = 48'h02_00_5E_10_20_30;
    localparam [31:0] PORT_IP  = 32'hC0A8_0A05;
    localparam [15:0] PORT_UDP = 16'h4D52;
    localparam [47:0] PEER_MAC = 48'h02_00_5E_AA_BB_CC;
    localparam [31:0] PEER_IP  = 32'hC0A8_0A09;
    localparam [15:0] PEER_UDP = 16'h4D53;

    // CLOCKS AND RESETS
    reg clk_core = 1'b0;
    reg clk_engine = 1'b0;
    reg rst_core = 1'b1;
    reg rst_engine = 1'b1;
    reg rst_rx = 1'b1;

    always #4 clk_core = ~clk_core;
    always #6 clk_engine = ~clk_engine;

    // The PHY adds 2 ns to RXC (RGMII-ID), so data launched on a clk_core edge is
    // sampled 2 ns later.
    wire rxc;
    assign #2 rxc = clk_core;

    // DUT
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    reg         loopback = 1'b1;
    reg  [3:0]  inject_d = 4'd0;
    reg         inject_ctl = 1'b0;
    wire [3:0]  rgmii_rxd    = loopback ? rgmii_txd : inject_d;
    wire        rgmii_rx_ctl = loopback ? rgmii_tx_ctl : inject_ctl;
    wire        clk_rx_out;

    reg         txi_valid = 1'b0;
    wire        txi_ready;
    reg [47:0]  txi_dst_mac;
    reg [31:0]  txi_dst_ip;
    reg [15:0]  txi_dst_port;
    reg [191:0] txi_thdr;
    reg [10:0]  txi_len;
    reg [15:0]  txi_sum;
    reg         txi_pay_valid = 1'b0;
    wire        txi_pay_ready;
    reg [63:0]  txi_pay_data;
    reg         txi_pay_last;

    reg         txa_valid = 1'b0;
    wire        txa_ready;
    reg [47:0]  txa_dst_mac;
    reg [31:0]  txa_dst_ip;
    reg [15:0]  txa_dst_port;
    reg [191:0] txa_thdr;

    wire         rxa_valid, rxd_valid, rxd_pay_valid, rxd_pay_last;
    reg          rxa_ready = 1'b0, rxd_ready = 1'b0, rxd_pay_ready = 1'b0;
    wire [47:0]  rxa_src_mac, rxd_src_mac;
    wire [31:0]  rxa_src_ip, rxd_src_ip;
    wire [15:0]  rxa_src_port, rxd_src_port;
    wire [191:0] rxa_thdr, rxd_thdr;
    wire [10:0]  rxd_len;
    wire [63:0]  rxd_pay_data;
    wire [31:0]  cnt_tx_frames, cnt_rx_frames, cnt_rx_dropped, cnt_rx_fcs_err;
    wire         txa_pay_ready;

    mac #(.PORT(0)) dut (
        .clk_core(clk_core), .rst_core(rst_core), .rst_rx(rst_rx), .clk_rx_out(clk_rx_out),
        .clk_engine(clk_engine), .rst_engine(rst_engine),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .port_mac(PORT_MAC), .port_ip(PORT_IP), .port_udp(PORT_UDP),
        .txi_valid(txi_valid), .txi_ready(txi_ready), .txi_dst_mac(txi_dst_mac), .txi_dst_ip(txi_dst_ip),
        .txi_dst_port(txi_dst_port), .txi_thdr(txi_thdr), .txi_len(txi_len), .txi_sum(txi_sum),
        .txi_pay_valid(txi_pay_valid), .txi_pay_ready(txi_pay_ready), .txi_pay_data(txi_pay_data),
        .txi_pay_last(txi_pay_last),
        .txa_valid(txa_valid), .txa_ready(txa_ready), .txa_dst_mac(txa_dst_mac), .txa_dst_ip(txa_dst_ip),
        .txa_dst_port(txa_dst_port), .txa_thdr(txa_thdr), .txa_len(11'd0), .txa_sum(16'd0),
        .txa_pay_valid(1'b0), .txa_pay_ready(txa_pay_ready), .txa_pay_data(64'd0), .txa_pay_last(1'b0),
        .rxa_valid(rxa_valid), .rxa_ready(rxa_ready), .rxa_src_mac(rxa_src_mac), .rxa_src_ip(rxa_src_ip),
        .rxa_src_port(rxa_src_port), .rxa_thdr(rxa_thdr),
        .rxd_valid(rxd_valid), .rxd_ready(rxd_ready), .rxd_src_mac(rxd_src_mac), .rxd_src_ip(rxd_src_ip),
        .rxd_src_port(rxd_src_port), .rxd_thdr(rxd_thdr), .rxd_len(rxd_len),
        .rxd_pay_valid(rxd_pay_valid), .rxd_pay_ready(rxd_pay_ready), .rxd_pay_data(rxd_pay_data),
        .rxd_pay_last(rxd_pay_last),
        .cnt_tx_frames(cnt_tx_frames), .cnt_rx_frames(cnt_rx_frames), .cnt_rx_dropped(cnt_rx_dropped),
        .cnt_rx_fcs_err(cnt_rx_fcs_err)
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

    // REFERENCE FRAME
    // Requests are kept by number. Frame bytes, checksums and FCS are formed here
    // from the request alone, byte by byte, as the specification states them.
    localparam MAX_REQ = 320;
    reg [47:0]  req_dst_mac  [0:MAX_REQ-1];
    reg [47:0]  req_src_mac  [0:MAX_REQ-1];
    reg [31:0]  req_dst_ip   [0:MAX_REQ-1];
    reg [31:0]  req_src_ip   [0:MAX_REQ-1];
    reg [15:0]  req_dst_port [0:MAX_REQ-1];
    reg [15:0]  req_src_port [0:MAX_REQ-1];
    reg [191:0] req_thdr     [0:MAX_REQ-1];
    reg [10:0]  req_len      [0:MAX_REQ-1];
    reg [7:0]   req_pay      [0:MAX_REQ*1280-1];
    reg [15:0]  req_ident    [0:MAX_REQ-1];
    integer     req_count = 0;

    // The builder numbers frames in the order it takes them, which is the
    // order of the txi and txa handshakes. Control frames can overtake data
    // on the wire, so the identification is kept per request.
    integer     build_count = 0;

    reg [7:0]   frame [0:1599];
    integer     frame_len;

    function [15:0] ones_add;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] s;
        begin
            s = a + b;
            ones_add = s[15:0] + s[16];
        end
    endfunction

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer k;
        begin
            crc_byte = crc;
            for (k = 0; k < 8; k = k + 1)
                if (crc_byte[0] ^ value[k])
                    crc_byte = (crc_byte >> 1) ^ 32'hEDB88320;
                else
                    crc_byte = crc_byte >> 1;
        end
    endfunction

    // corrupt: 0 none, 1 FCS, 2 IP checksum, 3 UDP checksum, 4 UDP checksum sent as zero,
    // 5 more fragments, 6 wrong type, 7 protocol TCP
    task build_frame;
        input integer r;
        input [15:0]  ident;
        input integer corrupt;
        integer k;
        reg [15:0] sum;
        reg [15:0] total, ulen;
        reg [31:0] crc;
        begin
            total = 52 + req_len[r];
            ulen  = 32 + req_len[r];
            for (k = 0; k < 6; k = k + 1) begin
                frame[k]     = req_dst_mac[r] >> (40 - 8*k);
                frame[6 + k] = req_src_mac[r] >> (40 - 8*k);
            end
            frame[12] = 8'h08; frame[13] = 8'h00;
            frame[14] = 8'h45; frame[15] = 8'h00;
            frame[16] = total[15:8]; frame[17] = total[7:0];
            frame[18] = ident[15:8]; frame[19] = ident[7:0];
            frame[20] = 8'h40; frame[21] = 8'h00; frame[22] = 8'h40; frame[23] = 8'h11;
            frame[24] = 8'h00; frame[25] = 8'h00;
            if (corrupt == 5) frame[20] = 8'h60;
            if (corrupt == 6) frame[13] = 8'hDD;
            if (corrupt == 7) frame[23] = 8'h06;
            for (k = 0; k < 4; k = k + 1) begin
                frame[26 + k] = req_src_ip[r] >> (24 - 8*k);
                frame[30 + k] = req_dst_ip[r] >> (24 - 8*k);
            end
            frame[34] = req_src_port[r][15:8]; frame[35] = req_src_port[r][7:0];
            frame[36] = req_dst_port[r][15:8]; frame[37] = req_dst_port[r][7:0];
            frame[38] = ulen[15:8]; frame[39] = ulen[7:0];
            frame[40] = 8'h00; frame[41] = 8'h00;
            for (k = 0; k < 24; k = k + 1)
                frame[42 + k] = req_thdr[r] >> (8*k);
            for (k = 0; k < req_len[r]; k = k + 1)
                frame[66 + k] = req_pay[r*1280 + k];
            frame_len = 66 + req_len[r];

            sum = 16'd0;
            for (k = 14; k < 34; k = k + 2)
                sum = ones_add(sum, {frame[k], frame[k + 1]});
            sum = ~sum;
            if (corrupt == 2) sum = sum ^ 16'h0100;
            frame[24] = sum[15:8]; frame[25] = sum[7:0];

            sum = ones_add(16'h0011, ulen);
            for (k = 26; k < 34; k = k + 2)
                sum = ones_add(sum, {frame[k], frame[k + 1]});
            for (k = 34; k < frame_len; k = k + 2)
                sum = ones_add(sum, {frame[k], (k + 1 < frame_len) ? frame[k + 1] : 8'h00});
            sum = ~sum;
            if (sum == 16'h0000) sum = 16'hFFFF;
            if (corrupt == 3) sum = sum ^ 16'h0001;
            if (corrupt == 4) sum = 16'h0000;
            frame[40] = sum[15:8]; frame[41] = sum[7:0];

            crc = 32'hFFFFFFFF;
            for (k = 0; k < frame_len; k = k + 1)
                crc = crc_byte(crc, frame[k]);
            crc = ~crc;
            if (corrupt == 1) crc = crc ^ 32'h0000_8000;
            for (k = 0; k < 4; k = k + 1)
                frame[frame_len + k] = crc >> (8*k);
            frame_len = frame_len + 4;
        end
    endtask

    function [15:0] payload_sum;
        input integer r;
        integer k;
        begin
            payload_sum = 16'd0;
            for (k = 0; k < req_len[r]; k = k + 2)
                payload_sum = ones_add(payload_sum, {req_pay[r*1280 + k],
                                       (k + 1 < req_len[r]) ? req_pay[r*1280 + k + 1] : 8'h00});
        end
    endfunction

    function [191:0] make_thdr;
        input [3:0]  opcode;
        input [10:0] len;
        input [31:0] seed;
        integer k;
        begin
            make_thdr = 192'd0;
            for (k = 0; k < 24; k = k + 1)
                make_thdr[8*k +: 8] = seed * (k + 3) + k;
            make_thdr[7:0]     = {4'd1, opcode};
            make_thdr[175:160] = {len[7:0], 5'd0, len[10:8]};
            make_thdr[191:176] = 16'd0;
        end
    endfunction

    task new_request;
        input [3:0]  opcode;
        input [10:0] len;
        input        loop;
        integer k;
        begin
            req_dst_mac[req_count]  = loop ? PORT_MAC : PEER_MAC;
            req_dst_ip[req_count]   = loop ? PORT_IP  : PEER_IP;
            req_dst_port[req_count] = loop ? PORT_UDP : PEER_UDP;
            req_src_mac[req_count]  = PORT_MAC;
            req_src_ip[req_count]   = PORT_IP;
            req_src_port[req_count] = PORT_UDP;
            req_thdr[req_count]     = make_thdr(opcode, len, $random);
            req_len[req_count]      = len;
            for (k = 0; k < len; k = k + 1)
                req_pay[req_count*1280 + k] = $random;
            req_count = req_count + 1;
        end
    endtask

    // TRANSMIT CAPTURE
    // Frames seen at the pins are checked in order against the requests queued in tx_queue.
    integer tx_queue [0:MAX_REQ-1];
    integer tx_queued = 0;
    integer tx_checked = 0;
    reg [7:0] seen [0:1699];
    integer seen_len = 0;
    reg     low_en;
    reg [3:0] low_nibble;
    reg     last_en = 1'b0;
    integer gap = 100;
    reg     tx_cut = 1'b0;     // next frame on the wire is cut by a reset
    integer min_gap = 1000;
    time    frame_start;
    time    tx_start [0:MAX_REQ-1];
    time    tx_end   [0:MAX_REQ-1];

    // Control frames whose place on the wire is not known in advance. Each is
    // checked against the next of float_queue when it appears, and data frames
    // keep their own order in tx_queue.
    integer float_queue [0:MAX_REQ-1];
    integer float_queued = 0;
    integer float_checked = 0;
    integer float_received = 0;
    time    float_start [0:MAX_REQ-1];
    time    ack_ready [0:MAX_REQ-1];
    time    ack_asked [0:MAX_REQ-1];
    time    req_start [0:MAX_REQ-1];     // wire times by request
    time    req_end   [0:MAX_REQ-1];
    time    req_taken [0:MAX_REQ-1];     // txi handshake

    function is_control;
        input integer r;
        is_control = req_len[r] == 0 && (req_thdr[r][3:0] == 4'd3 || req_thdr[r][3:0] == 4'd4);
    endfunction

    task check_tx_frame;
        input integer r;
        integer k;
        integer errors;
        begin
            record_wire_times;
            build_frame(r, req_ident[r], 0);
            errors = 0;
            for (k = 0; k < 7; k = k + 1)
                if (seen[k] !== 8'h55) errors = errors + 1;
            if (seen[7] !== 8'hD5) errors = errors + 1;
            if (seen_len != frame_len + 8) errors = errors + 1;
            for (k = 0; k < frame_len && k + 8 < seen_len; k = k + 1)
                if (seen[8 + k] !== frame[k]) begin
                    if (errors < 4 || $test$plusargs("verbose"))
                        $display("  byte %0d seen %h expected %h", k, seen[8 + k], frame[k]);
                    errors = errors + 1;
                end
            check(errors == 0, "transmit frame bytes, checksums and FCS");
        end
    endtask

    // Wire times are kept for the request whose transport header was seen,
    // whichever one was expected.
    task record_wire_times;
        integer k, r;
        reg [191:0] thdr;
        begin
            for (k = 0; k < 24; k = k + 1)
                thdr[8*k +: 8] = seen[8 + 42 + k];
            for (r = req_count - 1; r >= 0; r = r - 1)
                if (req_thdr[r] === thdr) begin
                    req_start[r] = frame_start;
                    req_end[r] = $time;
                    r = -1;
                end
        end
    endtask

    // A control frame seen while tx_queue expects a data frame is a floating one.
    function takes_float;
        input integer dummy;
        takes_float = float_checked < float_queued && seen[8 + 42][3:0] >= 4'd3 &&
                      (tx_checked >= tx_queued || !is_control(tx_queue[tx_checked]));
    endfunction

    always @(posedge rxc) begin
        low_nibble <= rgmii_txd;
        low_en     <= rgmii_tx_ctl;
    end

    always @(negedge rxc) begin
        if (low_en) begin
            if (!last_en) begin
                seen_len = 0;
                frame_start = $time;
                if (tx_checked > 0 && gap < min_gap)
                    min_gap = gap;
            end
            seen[seen_len] = {rgmii_txd, low_nibble};
            seen_len = seen_len + 1;
            if (low_en != rgmii_tx_ctl && !tx_cut)
                check(1'b0, "TX_ER seen");
        end else begin
            if (last_en) begin
                if (tx_cut) begin
                    tx_cut = 1'b0;
                    tx_start[tx_checked] = frame_start;
                    tx_end[tx_checked] = $time;
                    tx_checked = tx_checked + 1;
                end else if (takes_float(0)) begin
                    float_start[float_checked] = frame_start;
                    check_tx_frame(float_queue[float_checked]);
                    float_checked = float_checked + 1;
                end else if (tx_checked < tx_queued) begin
                    tx_start[tx_checked] = frame_start;
                    tx_end[tx_checked] = $time;
                    check_tx_frame(tx_queue[tx_checked]);
                    tx_checked = tx_checked + 1;
                end else
                    check(1'b0, "unexpected transmit frame");
                gap = 0;
            end
            gap = gap + 1;
        end
        last_en = low_en;
    end

    // RECEIVE SCOREBOARD
    integer rx_queue [0:MAX_REQ-1];
    integer rx_queued = 0;
    integer rx_checked = 0;
    reg     stall_rx = 1'b0;

    task check_rx_header;
        input [47:0]  mac_seen;
        input [31:0]  ip_seen;
        input [15:0]  port_seen;
        input [191:0] thdr_seen;
        integer r;
        begin
            r = rx_queue[rx_checked];
            check(mac_seen == req_src_mac[r] && ip_seen == req_src_ip[r] && port_seen == req_src_port[r],
                  "received source fields");
            check(thdr_seen == req_thdr[r], "received transport header");
        end
    endtask

    task check_float_rx;
        integer r;
        begin
            r = float_queue[float_received];
            check(rxa_src_mac == req_src_mac[r] && rxa_src_ip == req_src_ip[r] && rxa_src_port == req_src_port[r],
                  "received source fields");
            check(rxa_thdr == req_thdr[r], "received transport header");
            float_received = float_received + 1;
        end
    endtask

    always @(posedge clk_engine) begin
        rxa_ready <= !stall_rx && ($random % 4 != 0);
        rxd_ready <= !stall_rx && ($random % 4 != 0);
    end

    integer pay_index;
    integer pay_errors;

    always @(posedge clk_engine) begin
        if (rxa_valid && rxa_ready && float_received < float_queued &&
            (rx_checked >= rx_queued || !is_control(rx_queue[rx_checked]))) begin
            check_float_rx;
        end else if (rxa_valid && rxa_ready) begin
            if (rx_checked >= rx_queued) begin
                check(1'b0, "unexpected ack or reject received");
            end else begin
                check(req_len[rx_queue[rx_checked]] == 0, "control frame on rxa");
                check_rx_header(rxa_src_mac, rxa_src_ip, rxa_src_port, rxa_thdr);
                rx_checked = rx_checked + 1;
            end
        end
        if (rxd_valid && rxd_ready) begin
            if (rx_checked >= rx_queued) begin
                check(1'b0, "unexpected data frame received");
            end else begin
                check(rxd_len == req_len[rx_queue[rx_checked]], "received payload length");
                check_rx_header(rxd_src_mac, rxd_src_ip, rxd_src_port, rxd_thdr);
                pay_index = 0;
                pay_errors = 0;

                // A frame without payload has no last word to close it.
                if (rxd_len == 11'd0)
                    rx_checked = rx_checked + 1;
            end
        end
        if (rxd_pay_valid && rxd_pay_ready) begin : payload_word
            integer k, r;
            r = rx_queue[rx_checked];
            for (k = 0; k < 8; k = k + 1)
                if (pay_index + k < req_len[r]) begin
                    if (rxd_pay_data[8*k +: 8] !== req_pay[r*1280 + pay_index + k])
                        pay_errors = pay_errors + 1;
                end else if (rxd_pay_data[8*k +: 8] !== 8'h00) begin
                    pay_errors = pay_errors + 1;
                end
            pay_index = pay_index + 8;
            if (rxd_pay_last) begin
                check(pay_errors == 0 && pay_index >= req_len[r] && pay_index < req_len[r] + 8,
                      "received payload bytes");
                rx_checked = rx_checked + 1;
            end
        end
        rxd_pay_ready <= !stall_rx && ($random % 3 != 0);
    end

    // ENGINE-SIDE REQUESTS
    integer pay_pause_word = -1;     // payload word held back for pay_pause_cycles
    integer pay_pause_cycles = 0;

    task send_data;
        input integer r;
        integer k, w;
        begin
            @(posedge clk_engine);
            txi_dst_mac  <= req_dst_mac[r];
            txi_dst_ip   <= req_dst_ip[r];
            txi_dst_port <= req_dst_port[r];
            txi_thdr     <= req_thdr[r];
            txi_len      <= req_len[r];
            txi_sum      <= payload_sum(r);
            txi_valid    <= 1'b1;
            @(posedge clk_engine);
            while (!txi_ready) @(posedge clk_engine);
            req_taken[r] = $time;
            req_ident[r] = build_count;
            build_count = build_count + 1;
            txi_valid <= 1'b0;
            for (w = 0; w < (req_len[r] + 7) / 8; w = w + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    txi_pay_data[8*k +: 8] <= (8*w + k < req_len[r]) ? req_pay[r*1280 + 8*w + k] : 8'h00;
                txi_pay_last  <= (w == (req_len[r] + 7) / 8 - 1);
                txi_pay_valid <= ($random % 4 != 0);
                if (w == pay_pause_word) begin
                    txi_pay_valid <= 1'b0;
                    repeat (pay_pause_cycles) @(posedge clk_engine);
                    txi_pay_valid <= 1'b1;
                end
                @(posedge clk_engine);
                while (!(txi_pay_valid && txi_pay_ready)) begin
                    txi_pay_valid <= 1'b1;
                    @(posedge clk_engine);
                end
            end
            txi_pay_valid <= 1'b0;
        end
    endtask

    task send_ack;
        input integer r;
        begin
            @(posedge clk_engine);
            txa_dst_mac  <= req_dst_mac[r];
            txa_dst_ip   <= req_dst_ip[r];
            txa_dst_port <= req_dst_port[r];
            txa_thdr     <= req_thdr[r];
            txa_valid    <= 1'b1;
            ack_asked[r] = $time;
            @(posedge clk_engine);
            while (!txa_ready) @(posedge clk_engine);
            req_ident[r] = build_count;
            build_count = build_count + 1;
            ack_ready[r] = $time;
            txa_valid <= 1'b0;
        end
    endtask

    // PAYLOAD HELD BACK
    // hold[w] is the number of engine cycles payload word w is held back
    // after the word before it was taken. The word that completes the 12th
    // entry (payload word 2), or the last word of a shorter frame, releases the
    // frame, and its time is kept by queue position.
    integer hold [0:159];
    time    taken [0:159];
    time    tx_release [0:MAX_REQ-1];

    task clear_holds;
        integer w;
        begin
            for (w = 0; w < 160; w = w + 1)
                hold[w] = 0;
        end
    endtask

    task send_held;
        input integer r;
        integer k, w, words, q;
        begin
            expect_loop(r);
            q = tx_queued - 1;
            words = (req_len[r] + 7) / 8;
            @(posedge clk_engine);
            txi_dst_mac  <= req_dst_mac[r];
            txi_dst_ip   <= req_dst_ip[r];
            txi_dst_port <= req_dst_port[r];
            txi_thdr     <= req_thdr[r];
            txi_len      <= req_len[r];
            txi_sum      <= payload_sum(r);
            txi_valid    <= 1'b1;
            @(posedge clk_engine);
            while (!txi_ready) @(posedge clk_engine);
            req_taken[r] = $time;
            req_ident[r] = build_count;
            build_count = build_count + 1;
            txi_valid <= 1'b0;
            for (w = 0; w < words; w = w + 1) begin
                if (hold[w] > 0) begin
                    txi_pay_valid <= 1'b0;
                    repeat (hold[w]) @(posedge clk_engine);
                end
                for (k = 0; k < 8; k = k + 1)
                    txi_pay_data[8*k +: 8] <= (8*w + k < req_len[r]) ? req_pay[r*1280 + 8*w + k] : 8'h00;
                txi_pay_last  <= (w == words - 1);
                txi_pay_valid <= 1'b1;
                @(posedge clk_engine);
                while (!txi_pay_ready) @(posedge clk_engine);
                taken[w] = $time;
                if (w == 2 || (w == words - 1 && words < 3))
                    tx_release[q] = $time;
            end
            txi_pay_valid <= 1'b0;
        end
    endtask

    // START TIMING
    // The start limit is measured, because no figure is specified for the
    // pointer crossing. A released frame reaches the pins 96 or 100 ns after
    // its release word, with the clock phase, and waiting for one more entry
    // would add an engine cycle, so the limit sits between the two.
    localparam START_LIMIT  = 104;
    localparam FOLLOW_LIMIT = 8 * 12;    // minimum inter-frame gap

    // A data frame that starts on the wire later than this after an ack was
    // ready must not go ahead of it. The ack is published one engine cycle
    // after its handshake and crosses in two clk_core cycles, and a frame
    // reaches the pins four clk_core cycles after it is chosen.
    localparam CONTROL_LIMIT = 104;

    // An ack that finds the builder idle is ready after the checksum pass and
    // its nine entries, 17 engine cycles, and a few cycles of handshake.
    localparam ACK_BUILD_LIMIT = 24 * 12;

    task check_start;
        input integer q;
        begin
            check(tx_start[q] > tx_release[q], "frame held until 12 entries or its last");
            check(tx_start[q] - tx_release[q] <= START_LIMIT, "released frame starts at once");
            if ($test$plusargs("verbose"))
                $display("  frame %0d starts %0d ns after release", q, tx_start[q] - tx_release[q]);
        end
    endtask

    // Queue a loopback request for both the transmit check and the receive scoreboard.
    task expect_loop;
        input integer r;
        begin
            tx_queue[tx_queued] = r;
            tx_queued = tx_queued + 1;
            rx_queue[rx_queued] = r;
            rx_queued = rx_queued + 1;
        end
    endtask

    // RECEIVE INJECTION
    task inject_frame;
        integer k;
        begin
            @(posedge clk_core);
            for (k = 0; k < 8 + frame_len; k = k + 1) begin
                inject_ctl = 1'b1;
                inject_d   = (k < 7) ? 4'h5 : (k == 7) ? 4'h5 : frame[k - 8][3:0];
                @(negedge clk_core);
                inject_d   = (k < 7) ? 4'h5 : (k == 7) ? 4'hD : frame[k - 8][7:4];
                @(posedge clk_core);
            end
            inject_ctl = 1'b0;
            inject_d   = 4'd0;
            repeat (12) @(posedge clk_core);
        end
    endtask

    task wait_quiet;
        integer k;
        begin
            for (k = 0; k < 4000 && (tx_checked < tx_queued || rx_checked < rx_queued ||
                                     float_checked < float_queued || float_received < float_queued); k = k + 1)
                @(posedge clk_engine);
            repeat (100) @(posedge clk_engine);
        end
    endtask

    // SEQUENCE
    integer r, n, q, errors;
    integer sweep_first, float_first;
    time    lag;
    integer drops_before, fcs_before, good_before;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_mac.vcd");
            $dumpvars(0, tb_mac);
        end

        repeat (5) @(posedge clk_engine);
        rst_core = 1'b0;
        rst_engine = 1'b0;
        @(posedge rxc);
        rst_rx = 1'b0;
        repeat (50) @(posedge clk_engine);

        // loopback data frames of several lengths
        new_request(4'd2, 11'd256, 1'b1);  expect_loop(req_count - 1); send_data(req_count - 1);
        new_request(4'd1, 11'd301, 1'b1);  expect_loop(req_count - 1); send_data(req_count - 1);
        new_request(4'd2, 11'd1, 1'b1);    expect_loop(req_count - 1); send_data(req_count - 1);
        new_request(4'd2, 11'd1280, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        new_request(4'd2, 11'd7, 1'b1);    expect_loop(req_count - 1); send_data(req_count - 1);
        wait_quiet;

        // ack and reject loopback
        new_request(4'd3, 11'd0, 1'b1); expect_loop(req_count - 1); send_ack(req_count - 1);
        new_request(4'd4, 11'd0, 1'b1); expect_loop(req_count - 1); send_ack(req_count - 1);
        wait_quiet;

        // a DATA frame without payload is the window probe and passes both ways
        new_request(4'd2, 11'd0, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        new_request(4'd2, 11'd24, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        wait_quiet;
        check(tx_checked == tx_queued && rx_checked == rx_queued, "window probe and the frame after it");

        // acks go ahead of a data frame offered in the same cycle
        new_request(4'd2, 11'd64, 1'b1);
        new_request(4'd3, 11'd0, 1'b1);
        expect_loop(req_count - 1);
        expect_loop(req_count - 2);
        fork
            send_data(req_count - 2);
            send_ack(req_count - 1);
        join
        wait_quiet;

        // back-to-back frames keep the gap
        for (n = 0; n < 6; n = n + 1) begin
            new_request(4'd2, (n < 3) ? 11'd300 + n : 11'd40 + n, 1'b1);
            expect_loop(req_count - 1);
            send_data(req_count - 1);
        end
        wait_quiet;

        // long frames back to back fill the transmit FIFO, so each request is
        // taken while the previous frame is still queued. From the fourth on,
        // a frame is taken while three are queued, before the second of them
        // starts on the wire. Eight frames pass a pointer wrap.
        for (n = 0; n < 8; n = n + 1) begin
            new_request(4'd2, 11'd1280 - n, 1'b1);
            expect_loop(req_count - 1);
            send_data(req_count - 1);
        end
        wait_quiet;
        errors = 0;
        lag = 1000000;
        for (r = req_count - 5; r < req_count; r = r + 1) begin
            if (req_taken[r] < req_start[r - 2] && req_start[r - 2] - req_taken[r] < lag)
                lag = req_start[r - 2] - req_taken[r];
            if (req_taken[r] >= req_start[r - 2])
                errors = errors + 1;
        end
        if ($test$plusargs("verbose"))
            $display("  long frame taken at least %0d ns before the frame two ahead starts", lag);
        check(errors == 0, "long frame taken as soon as the FIFO has room for it");

        // acks queued faster than the wire fill the start-token FIFO, and every
        // one of them still leaves in order
        for (n = 0; n < 40; n = n + 1) begin
            new_request(4'd3, 11'd0, 1'b1);
            expect_loop(req_count - 1);
            send_ack(req_count - 1);
        end
        wait_quiet;
        check(tx_checked == tx_queued && rx_checked == rx_queued, "ack burst past the start-token FIFO");

        // word 1 held for short and long gaps, and not at all
        for (n = 0; n < 11; n = n + 1) begin
            clear_holds;
            case (n)
                0: hold[1] = 1;
                1: hold[1] = 2;
                2: hold[1] = 3;
                3: hold[1] = 5;
                4: hold[1] = 9;
                5: hold[1] = 17;
                6: hold[1] = 40;
                7: hold[1] = 120;
                8: hold[1] = 700;
                9: hold[1] = 3000;
                default: hold[1] = 0;
            endcase
            new_request(4'd2, 11'd256 + n, 1'b1);
            send_held(req_count - 1);
            wait_quiet;
            check_start(tx_queued - 1);
        end

        // words 1 and 2 held, or word 2 alone
        for (n = 0; n < 3; n = n + 1) begin
            clear_holds;
            hold[1] = (n == 0) ? 300 : (n == 1) ? 1 : 0;
            hold[2] = (n == 0) ? 1000 : (n == 1) ? 2000 : 500;
            new_request(4'd1, (n == 1) ? 11'd1280 : 11'd200 + n, 1'b1);
            send_held(req_count - 1);
            wait_quiet;
            check_start(tx_queued - 1);
        end

        // word 3 held inside the lead that 12 entries give, so the frame must
        // already be on the wire when word 3 is taken
        clear_holds;
        hold[1] = 100;
        hold[3] = 40;
        new_request(4'd2, 11'd640, 1'b1);
        send_held(req_count - 1);
        wait_quiet;
        check_start(tx_queued - 1);
        check(tx_start[tx_queued - 1] < taken[3], "frame on the wire before payload word 3");

        // short frames released by their last entry
        for (n = 0; n < 6; n = n + 1) begin
            clear_holds;
            hold[1] = 600;
            hold[2] = 600;
            case (n)
                0: new_request(4'd2, 11'd9, 1'b1);
                1: new_request(4'd2, 11'd16, 1'b1);
                2: new_request(4'd2, 11'd17, 1'b1);
                3: new_request(4'd2, 11'd24, 1'b1);
                4: new_request(4'd2, 11'd25, 1'b1);
                default: new_request(4'd1, 11'd33, 1'b1);
            endcase
            send_held(req_count - 1);
            wait_quiet;
            check_start(tx_queued - 1);
        end

        // word 1 of the next frame held while a long frame is on the wire:
        // briefly, so it follows with the minimum gap, then past the end of
        // the long frame
        clear_holds;
        new_request(4'd2, 11'd1280, 1'b1);
        send_held(req_count - 1);
        hold[1] = 20;
        new_request(4'd2, 11'd512, 1'b1);
        send_held(req_count - 1);
        wait_quiet;
        check(tx_release[tx_queued - 1] < tx_end[tx_queued - 2], "next frame released behind the long one");
        check(tx_start[tx_queued - 1] - tx_end[tx_queued - 2] <= FOLLOW_LIMIT, "next frame follows at the minimum gap");
        if ($test$plusargs("verbose"))
            $display("  frame %0d follows after %0d ns", tx_queued - 1, tx_start[tx_queued - 1] - tx_end[tx_queued - 2]);

        clear_holds;
        new_request(4'd2, 11'd1280, 1'b1);
        send_held(req_count - 1);
        hold[1] = 1500;
        new_request(4'd2, 11'd512, 1'b1);
        send_held(req_count - 1);
        wait_quiet;
        check(tx_release[tx_queued - 1] > tx_end[tx_queued - 2], "long frame ends during the hold");
        check_start(tx_queued - 1);

        // an ack offered during the hold leaves after the data frame
        clear_holds;
        hold[1] = 1000;
        new_request(4'd2, 11'd128, 1'b1);
        new_request(4'd3, 11'd0, 1'b1);
        fork
            send_held(req_count - 2);
            begin
                repeat (200) @(posedge clk_engine);
                expect_loop(req_count - 1);
                send_ack(req_count - 1);
            end
        join
        wait_quiet;
        check_start(tx_queued - 2);
        check(tx_checked == tx_queued && rx_checked == rx_queued, "frames with payload held back");

        // an ack asked for while long data frames are queued leaves at the end
        // of the frame on the wire, ahead of them. The fourth frame waits for
        // room, so the builder is free for the ack.
        clear_holds;
        new_request(4'd2, 11'd1280, 1'b1); expect_loop(req_count - 1);
        new_request(4'd3, 11'd0, 1'b1);    expect_loop(req_count - 1);
        new_request(4'd2, 11'd1280, 1'b1); expect_loop(req_count - 1);
        new_request(4'd2, 11'd1280, 1'b1); expect_loop(req_count - 1);
        new_request(4'd2, 11'd1280, 1'b1); expect_loop(req_count - 1);
        fork
            begin
                send_data(req_count - 5);
                send_data(req_count - 3);
                send_data(req_count - 2);
                send_data(req_count - 1);
            end
            begin
                @(posedge rgmii_tx_ctl);
                repeat (780) @(posedge clk_engine);
                send_ack(req_count - 4);
            end
        join
        wait_quiet;
        r = req_count - 4;
        if ($test$plusargs("verbose"))
            $display("  ack ready %0t ns after it was asked for and %0t ns before the end of the frame on the wire",
                     ack_ready[r] - ack_asked[r], req_end[r - 1] - ack_ready[r]);
        check(ack_ready[r] < req_end[r - 1], "ack ready while the first data frame is on the wire");
        check(ack_ready[r] - ack_asked[r] <= ACK_BUILD_LIMIT, "ack taken at once while data waits for room");
        check(req_start[r] > req_end[r - 1] && req_start[r] - req_end[r - 1] <= FOLLOW_LIMIT,
              "ack follows the frame on the wire at the minimum gap");
        check(req_start[r + 1] > req_end[r] && req_start[r + 1] - req_end[r] <= FOLLOW_LIMIT,
              "queued data follows the ack");
        check(req_start[r] < req_start[r + 1] && req_start[r] < req_start[r + 2], "ack ahead of queued data frames");

        // acks asked for at many points of a stream of data frames. Each is
        // checked wherever it appears, and no data frame may start ahead of an
        // ack unless it was chosen before the ack could be seen.
        sweep_first = tx_queued;
        float_first = float_queued;
        for (n = 0; n < 24; n = n + 1) begin
            new_request(4'd2, 11'd100 + 11'd51 * n, 1'b1);
            expect_loop(req_count - 1);
            new_request(4'd2, 11'd1280 - 11'd41 * n, 1'b1);
            expect_loop(req_count - 1);
            new_request(4'd3 + n % 2, 11'd0, 1'b1);
            float_queue[float_queued] = req_count - 1;
            float_queued = float_queued + 1;
            fork
                begin
                    send_data(req_count - 3);
                    send_data(req_count - 2);
                end
                begin
                    repeat (1 + 37 * n) @(posedge clk_engine);
                    send_ack(req_count - 1);
                end
            join
        end
        wait_quiet;
        errors = 0;
        lag = 0;
        for (n = float_first; n < float_queued; n = n + 1)
            for (q = sweep_first; q < tx_queued; q = q + 1) begin
                if (tx_start[q] < float_start[n] && tx_start[q] > ack_ready[float_queue[n]] &&
                    tx_start[q] - ack_ready[float_queue[n]] > lag)
                    lag = tx_start[q] - ack_ready[float_queue[n]];
                if (tx_start[q] < float_start[n] && tx_start[q] > ack_ready[float_queue[n]] + CONTROL_LIMIT) begin
                    if (errors < 4)
                        $display("  data frame %0d starts %0d ns after ack %0d was ready and ahead of it",
                                 q, tx_start[q] - ack_ready[float_queue[n]], n);
                    errors = errors + 1;
                end
            end
        if ($test$plusargs("verbose"))
            $display("  latest data frame start ahead of a ready ack: %0d ns", lag);
        check(errors == 0, "acks leave at the next frame boundary");
        check(float_checked == float_queued && float_received == float_queued, "every ack of the sweep sent and received");
        check(tx_checked == tx_queued && rx_checked == rx_queued, "every data frame of the sweep sent and received");

        // an ack made while a long frame is on the wire goes next, and a data
        // frame behind it keeps the start rule, whether it is released during
        // the long frame or only after both
        for (n = 0; n < 2; n = n + 1) begin
            clear_holds;
            new_request(4'd2, 11'd1280, 1'b1);
            send_held(req_count - 1);
            new_request(4'd3, 11'd0, 1'b1);
            expect_loop(req_count - 1);
            send_ack(req_count - 1);
            hold[1] = (n == 0) ? 20 : 1500;
            new_request(4'd2, 11'd512, 1'b1);
            send_held(req_count - 1);
            wait_quiet;
            q = tx_queued - 1;
            r = req_count - 1;
            check(req_start[r - 1] > req_end[r - 2] && req_start[r - 1] - req_end[r - 2] <= FOLLOW_LIMIT,
                  "ack follows the long frame");
            check(req_start[r] > tx_release[q], "data frame behind an ack held until 12 entries");
            if (n == 0) begin
                check(tx_release[q] < req_end[r - 2], "data frame released during the long frame");
                check(req_start[r] > req_end[r - 1] && req_start[r] - req_end[r - 1] <= FOLLOW_LIMIT,
                      "released data frame follows the ack");
            end else begin
                check(tx_release[q] > req_end[r - 1], "ack ends during the hold");
                check_start(q);
            end
        end

        // six acks behind a long frame with two data frames released: three
        // acks go, then a data frame, because each ack ahead of ready data
        // spends a third of the credit
        clear_holds;
        new_request(4'd2, 11'd1280, 1'b1);  expect_loop(req_count - 1);
        for (n = 0; n < 3; n = n + 1) begin
            new_request(4'd3, 11'd0, 1'b1); expect_loop(req_count - 1);
        end
        new_request(4'd2, 11'd1280, 1'b1);  expect_loop(req_count - 1);
        for (n = 0; n < 3; n = n + 1) begin
            new_request(4'd4 - n % 2, 11'd0, 1'b1); expect_loop(req_count - 1);
        end
        new_request(4'd2, 11'd200, 1'b1);   expect_loop(req_count - 1);
        fork
            begin
                send_data(req_count - 9);
                send_data(req_count - 5);
                send_data(req_count - 1);
            end
            begin
                @(posedge rgmii_tx_ctl);
                repeat (300) @(posedge clk_engine);
                for (n = 0; n < 3; n = n + 1)
                    send_ack(req_count - 8 + n);
                for (n = 0; n < 3; n = n + 1)
                    send_ack(req_count - 4 + n);
            end
        join
        wait_quiet;
        r = req_count - 9;
        errors = 0;
        for (n = 1; n < 9; n = n + 1)
            if (req_start[r + n] < req_end[r + n - 1])
                errors = errors + 1;
        check(errors == 0, "three acks, a data frame, three acks, a data frame");
        check(req_start[r + 4] - req_end[r + 3] <= FOLLOW_LIMIT, "data frame follows the third ack at the minimum gap");
        check(tx_checked == tx_queued && rx_checked == rx_queued, "frames around the ack limit intact");

        check(min_gap >= 12, "inter-frame gap at least 12 bytes");
        check(tx_checked == tx_queued && float_checked == float_queued, "every requested frame transmitted");
        check(cnt_tx_frames == tx_queued + float_queued, "transmit frame counter");

        // injected frames from a peer
        loopback = 1'b0;
        new_request(4'd2, 11'd100, 1'b0);
        r = req_count - 1;
        req_dst_mac[r] = PORT_MAC; req_dst_ip[r] = PORT_IP; req_dst_port[r] = PORT_UDP;
        req_src_mac[r] = PEER_MAC; req_src_ip[r] = PEER_IP; req_src_port[r] = PEER_UDP;
        good_before  = cnt_rx_frames;
        drops_before = cnt_rx_dropped;
        fcs_before   = cnt_rx_fcs_err;

        rx_queue[rx_queued] = r; rx_queued = rx_queued + 1;
        build_frame(r, 16'h1234, 0); inject_frame;
        build_frame(r, 16'h1235, 1); inject_frame;
        build_frame(r, 16'h1236, 2); inject_frame;
        build_frame(r, 16'h1237, 3); inject_frame;
        build_frame(r, 16'h1238, 4); inject_frame;
        req_dst_mac[r] = PORT_MAC ^ 48'h1; build_frame(r, 16'h1239, 0); inject_frame;
        req_dst_mac[r] = PORT_MAC;  req_dst_port[r] = PEER_UDP; build_frame(r, 16'h123A, 0); inject_frame;
        req_dst_port[r] = PORT_UDP; req_dst_ip[r] = PEER_IP; build_frame(r, 16'h123B, 0); inject_frame;
        req_dst_ip[r] = PORT_IP;
        build_frame(r, 16'h123C, 0); frame_len = frame_len - 1; inject_frame;
        build_frame(r, 16'h1240, 5); inject_frame;
        build_frame(r, 16'h1241, 6); inject_frame;
        build_frame(r, 16'h1242, 7); inject_frame;
        req_thdr[r][3:0] = 4'd5;        build_frame(r, 16'h1243, 0); inject_frame;
        req_thdr[r][3:0] = 4'd3;        build_frame(r, 16'h1244, 0); inject_frame;
        req_thdr[r][7:4] = 4'd2;        build_frame(r, 16'h1245, 0); inject_frame;
        req_thdr[r][7:0] = 8'h12;

        // only DATA may come without payload
        new_request(4'd1, 11'd0, 1'b0);
        n = req_count - 1;
        req_dst_mac[n] = PORT_MAC; req_dst_ip[n] = PORT_IP; req_dst_port[n] = PORT_UDP;
        build_frame(n, 16'h1246, 0); inject_frame;

        rx_queue[rx_queued] = r; rx_queued = rx_queued + 1;
        build_frame(r, 16'h123D, 0); inject_frame;
        wait_quiet;
        check(cnt_rx_frames - good_before == 2, "good injected frames counted");
        check(cnt_rx_fcs_err - fcs_before == 2, "FCS errors counted");
        check(cnt_rx_dropped - drops_before == 13, "bad checksum, address, header and opcode frames dropped");
        check(rx_checked == rx_queued, "only good injected frames delivered");

        // a full receive FIFO drops the frame that does not fit
        stall_rx = 1'b1;
        new_request(4'd2, 11'd1280, 1'b0);
        r = req_count - 1;
        req_dst_mac[r] = PORT_MAC; req_dst_ip[r] = PORT_IP; req_dst_port[r] = PORT_UDP;
        req_src_mac[r] = PEER_MAC; req_src_ip[r] = PEER_IP; req_src_port[r] = PEER_UDP;
        drops_before = cnt_rx_dropped;
        for (n = 0; n < 4; n = n + 1) begin
            build_frame(r, n, 0);
            inject_frame;
        end
        for (n = 0; n < 3; n = n + 1) begin
            rx_queue[rx_queued] = r; rx_queued = rx_queued + 1;
        end
        repeat (200) @(posedge clk_engine);
        check(cnt_rx_dropped - drops_before == 1, "frame without room dropped and counted");
        stall_rx = 1'b0;
        wait_quiet;
        check(rx_checked == rx_queued, "frames that fitted delivered after the stall");

        // receive reset alone in mid-frame with two frames queued for the engine.
        // The one already offered is delivered and the one behind it is flushed.
        // A frame that starts before that flush is dropped, so the next good
        // frame is sent once the offered one has been taken.
        stall_rx = 1'b1;
        rx_queue[rx_queued] = r; rx_queued = rx_queued + 1;
        build_frame(r, 16'h4441, 0); inject_frame;
        build_frame(r, 16'h4442, 0); inject_frame;
        repeat (100) @(posedge clk_engine);
        fork
            inject_frame;
            begin
                repeat (60) @(posedge clk_core);
                rst_rx = 1'b1;
                repeat (20) @(posedge clk_core);
                rst_rx = 1'b0;
            end
        join
        stall_rx = 1'b0;
        for (n = 0; n < 4000 && rx_checked < rx_queued; n = n + 1)
            @(posedge clk_engine);
        repeat (20) @(posedge clk_engine);
        rx_queue[rx_queued] = r; rx_queued = rx_queued + 1;
        build_frame(r, 16'h4444, 0); inject_frame;
        wait_quiet;
        check(rx_checked == rx_queued, "receive path recovers after its own reset");

        // a source that stalls past the cut-through lead underruns the frame,
        // which leaves with TX_ER and is discarded, and the next frame is intact
        loopback = 1'b1;
        fcs_before = cnt_rx_fcs_err;
        new_request(4'd2, 11'd1000, 1'b1);
        tx_queue[tx_queued] = req_count - 1;
        tx_queued = tx_queued + 1;
        tx_cut = 1'b1;
        pay_pause_word = 60;
        pay_pause_cycles = 400;
        send_data(req_count - 1);
        pay_pause_word = -1;
        new_request(4'd2, 11'd500, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        wait_quiet;
        check(tx_checked == tx_queued && rx_checked == rx_queued, "frame after an underrun intact");
        check(cnt_rx_fcs_err - fcs_before == 1, "underrun frame received as an error");
        check(!tx_cut, "underrun frame seen on the wire");

        // transmit reset alone in mid-frame, then a frame right after
        loopback = 1'b1;
        fcs_before = cnt_rx_fcs_err;
        new_request(4'd2, 11'd1280, 1'b1);
        tx_queue[tx_queued] = req_count - 1;
        tx_queued = tx_queued + 1;
        fork
            send_data(req_count - 1);
            begin
                @(posedge rgmii_tx_ctl);
                repeat (200) @(posedge clk_core);
                tx_cut = 1'b1;
                rst_core = 1'b1;
                repeat (10) @(posedge clk_core);
                rst_core = 1'b0;
            end
        join
        new_request(4'd2, 11'd333, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        wait_quiet;
        check(tx_checked == tx_queued && rx_checked == rx_queued, "transmit path recovers after its own reset");
        check(cnt_rx_fcs_err - fcs_before == 1, "frame cut on the wire seen as an FCS error");

        // engine reset alone with frames queued for the engine and one on the
        // wire, then a request in the first cycle after it
        stall_rx = 1'b1;
        new_request(4'd2, 11'd200, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        new_request(4'd2, 11'd96, 1'b1);  expect_loop(req_count - 1); send_data(req_count - 1);
        for (n = 0; n < 4000 && tx_checked < tx_queued; n = n + 1)
            @(posedge clk_engine);
        repeat (200) @(posedge clk_engine);
        new_request(4'd2, 11'd1280, 1'b1);
        tx_queue[tx_queued] = req_count - 1;
        tx_queued = tx_queued + 1;
        fork
            begin : long_sender
                send_data(req_count - 1);
            end
            begin
                @(posedge rgmii_tx_ctl);
                repeat (200) @(posedge clk_core);
                tx_cut = 1'b1;
                @(posedge clk_engine);
                rst_engine <= 1'b1;
                repeat (3) @(posedge clk_engine);
                disable long_sender;
                txi_valid     <= 1'b0;
                txi_pay_valid <= 1'b0;
                rst_engine    <= 1'b0;
            end
        join
        rx_checked = rx_queued;
        build_count = 0;
        stall_rx = 1'b0;
        new_request(4'd2, 11'd75, 1'b1); expect_loop(req_count - 1); send_data(req_count - 1);
        wait_quiet;
        check(tx_checked == tx_queued && rx_checked == rx_queued, "engine reset alone recovers both directions");
        check(cnt_tx_frames == 1 && cnt_rx_frames == 1, "counters restart after engine reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL: timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
