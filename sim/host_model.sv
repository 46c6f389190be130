`timescale 1ps/1ps

/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
module host_model #(
    parameter      NIC_SIDE        = 0,     // loopback only: send and grant as the NIC end
    parameter real CLOCK_PPM       = 80.0,
    parameter      SAMPLE_DELAY_PS = 1000,  // starting sample point after each rx_clk edge
    parameter      GRANT_INIT      = 64,
    parameter      TS_HOLD         = 65536,
    parameter      ACK_TIMEOUT     = 4096
) (
    input  wire       rst,
    output reg        tx_clk,
    output reg  [9:0] tx_data,
    input  wire       rx_clk,
    input  wire [9:0] rx_data,
    output reg        link_up
);

    // BEAT AND PACKET CODES
    localparam [7:0] BEAT_IDLE    = 8'h3C;
    localparam [7:0] BEAT_NAK     = 8'h5A;
    localparam [7:0] BEAT_RDY     = 8'hA5;
    localparam [7:0] BEAT_TS      = 8'h11;
    localparam [7:0] BEAT_MARKER  = 8'hEE;
    localparam [7:0] TRAILER_MARK = 8'hC3;

    localparam [7:0] PKT_PAYLOAD       = 8'h41;
    localparam [7:0] PKT_DESCRIPTOR    = 8'h42;
    localparam [7:0] PKT_REG_WRITE     = 8'h43;
    localparam [7:0] PKT_REG_READ      = 8'h44;
    localparam [7:0] PKT_RX_SEGMENT    = 8'h61;
    localparam [7:0] PKT_COMPLETION    = 8'h62;
    localparam [7:0] PKT_ERROR_RECORD  = 8'h63;
    localparam [7:0] PKT_REG_READ_DATA = 8'h64;

    localparam TX_TRAIN = 0;
    localparam TX_READY = 1;
    localparam TX_RUN   = 2;

    localparam RX_SEARCH = 0;
    localparam RX_DESKEW = 1;
    localparam RX_VERIFY = 2;
    localparam RX_LOCKED = 3;

    localparam PEND_DEPTH      = 64;
    localparam RECV_DEPTH      = 256;
    localparam MAX_OUTSTANDING = 64;
    localparam PHASE_RUN       = 24;    // consecutive training nibbles to lock a lane
    localparam GRANT_COUNT     = NIC_SIDE ? 10 : 3;

    // COUNTERS FOR THE TESTBENCH
    integer crc_errors_seen   = 0;
    integer naks_sent         = 0;
    integer naks_received     = 0;
    integer retrains          = 0;
    integer replayed_packets  = 0;
    integer timeout_replays   = 0;
    integer duplicates_seen   = 0;
    integer credit_violations = 0;
    integer protocol_errors   = 0;
    integer fresh_starts_seen = 0;
    integer packets_sent      = 0;
    integer packets_received  = 0;
    integer cnt_rx_segment    = 0;
    integer cnt_completion    = 0;
    integer cnt_error_record  = 0;
    integer cnt_reg_read_data = 0;

    real desc_last_word_ps = 0.0;   // start of the descriptor's last payload beat
    real desc_trailer_ps   = 0.0;   // start of its trailer beat
    reg [31:0] desc_trailer_msgid = 0;   // message id of that descriptor

    event ev_packet;
    event ev_rx_segment;
    event ev_completion;
    event ev_error_record;
    event ev_reg_read_data;
    event ev_link_up;
    event beat_tick;

    // LAST RECORDS RECEIVED
    reg [15:0] last_seg_ctx;
    reg [1:0]  last_seg_port;
    reg [7:0]  last_seg_flags;
    reg [31:0] last_seg_msgid;
    reg [15:0] last_seg_offset;
    reg [15:0] last_seg_len;
    reg [23:0] last_seg_seq;
    reg [7:0]  last_seg_conn;
    reg [7:0]  last_seg_data [0:255];

    reg [31:0] last_cpl_msgid;
    reg [15:0] last_cpl_target;
    reg [1:0]  last_cpl_port;
    reg [7:0]  last_cpl_status;
    reg [7:0]  last_cpl_reason;
    reg [15:0] last_cpl_len;
    reg [47:0] last_cpl_seconds;
    reg [31:0] last_cpl_cycles;

    reg [7:0]  last_err_code;
    reg [7:0]  last_err_port;
    reg [15:0] last_err_ctx;
    reg [31:0] last_err_detail;
    reg [31:0] last_err_cycles;
    reg [31:0] last_err_seconds;

    reg        rrd_valid  [0:255];
    reg [15:0] rrd_addr   [0:255];
    reg [7:0]  rrd_status [0:255];
    reg [31:0] rrd_data   [0:255];

    // KNOBS
    reg [15:0] withheld;
    reg [11:0] frozen_grant [0:15];
    integer    crc_inject_left = 0;
    integer    nak_withhold_left = 0;
    integer    tx_skew [0:9];
    reg        self_rst = 1'b0;
    wire       model_rst = rst | self_rst;

    // STAGING FOR RAW SENDS
    reg [7:0] stage [0:511];

    // PENDING QUEUE
    reg [7:0]  pend_type   [0:PEND_DEPTH-1];
    reg [1:0]  pend_port   [0:PEND_DEPTH-1];
    reg [9:0]  pend_len    [0:PEND_DEPTH-1];
    reg [31:0] pend_msgid  [0:PEND_DEPTH-1];
    integer    pend_offset [0:PEND_DEPTH-1];
    reg [7:0]  pend_data   [0:PEND_DEPTH-1][0:511];
    integer    pend_wr = 0;
    integer    pend_rd = 0;

    // RETRY BUFFER
    reg [7:0]  retry_type   [0:255];
    reg [1:0]  retry_port   [0:255];
    reg [9:0]  retry_len    [0:255];
    reg [31:0] retry_msgid  [0:255];
    integer    retry_offset [0:255];
    reg        retry_sent   [0:255];
    reg        retry_inject [0:255];
    reg [7:0]  retry_data   [0:255][0:511];

    // RECEIVED PACKET RING
    reg [7:0] recv_type [0:RECV_DEPTH-1];
    reg [1:0] recv_port [0:RECV_DEPTH-1];
    reg [9:0] recv_len  [0:RECV_DEPTH-1];
    reg [7:0] recv_data [0:RECV_DEPTH-1][0:511];
    integer   recv_wr = 0;
    integer   recv_rd = 0;
    integer   recv_overflows = 0;

    // LINK LAYER STATE
    reg [7:0]  next_seq;
    reg [7:0]  unacked;
    reg [7:0]  send_ptr;
    reg [7:0]  rx_expected;
    reg        nak_pending;
    reg        nak_outstanding;
    integer    ack_timer;
    reg        fresh;                // own state cleared, the peer not yet
    reg        cleared_for_peer;     // state cleared for a fresh peer, sent in RDY bit 18
    reg        awaiting_cleared;     // no packet or credit taken until a cleared RDY arrives
    reg        peer_cleared;         // two cleared RDY in a row seen since our own reset
    reg        last_rdy_cleared;
    reg [11:0] peer_limit [0:15];
    reg        peer_limit_valid [0:15];
    reg [11:0] sent_count [0:15];
    reg [11:0] recv_count [0:15];

    // TRANSMIT STATE
    integer    tx_state;
    integer    ts_index;
    integer    ts_hold_left;
    integer    rdy_sent;
    integer    idle_index;
    reg        need_idle;
    reg        pkt_active;
    reg [7:0]  pkt_seq;
    integer    pkt_beat;
    integer    pkt_payload_beats;
    reg [39:0] pkt_header;
    reg [31:0] pkt_crc;
    reg        peer_lost_lock_evt;
    reg        peer_retrain_evt;
    reg [15:0] tx_hist [0:9];

    // RECEIVE STATE
    integer    rx_phy_state;
    reg        rx_locked;
    integer    rx_sample_count;
    integer    rx_beat_count;
    reg [23:0] rx_hist [0:9];
    integer    good_run [0:39];
    integer    lane_phase [0:9];
    reg [3:0]  lane_fifo [0:9][0:7];
    integer    lane_delay [0:9];
    integer    marker_at [0:9];
    integer    phy_wait;
    integer    rdy_seen;
    reg [7:0]  rdy_peer_expected;
    reg        peer_seen_ready;
    reg        peer_in_run;
    reg        peer_fresh_done;
    reg        rx_pkt_active;
    reg [39:0] rx_header;
    integer    rx_pkt_beat;
    integer    rx_pkt_payload_beats;
    reg [7:0]  rx_bytes [0:519];

    integer log_fd = 0;
    string  log_path;

    initial begin
        if (!NIC_SIDE && $value$plusargs("hm_log=%s", log_path))
            log_fd = $fopen(log_path, "w");
    end

    // SHARED FUNCTIONS
    function automatic [7:0] pattern_byte(input [31:0] msgid, input integer offset);
        reg [31:0] mix;
        begin
            mix = msgid * 32'h9E3779B1 + offset * 32'h85EBCA6B;
            pattern_byte = mix[31:24];
        end
    endfunction

    function automatic [7:0] crc8_update(input [7:0] crc, input [7:0] data);
        reg [7:0] c;
        integer k;
        begin
            c = crc ^ data;
            for (k = 0; k < 8; k = k + 1)
                c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
            crc8_update = c;
        end
    endfunction

    function automatic [7:0] beat_check(input [31:0] body);
        reg [7:0] c;
        begin
            c = crc8_update(8'h00, body[7:0]);
            c = crc8_update(c, body[15:8]);
            c = crc8_update(c, body[23:16]);
            beat_check = crc8_update(c, body[31:24]);
        end
    endfunction

    function automatic [31:0] crc32_update(input [31:0] crc, input [7:0] data);
        reg [31:0] c;
        integer k;
        begin
            c = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc32_update = c;
        end
    endfunction

    function automatic integer packet_class(input [7:0] ptype, input [1:0] port);
        case (ptype)
            PKT_PAYLOAD:       packet_class = {30'd0, port};
            PKT_DESCRIPTOR:    packet_class = {30'd1, port};
            PKT_REG_WRITE:     packet_class = 8;
            PKT_REG_READ:      packet_class = 9;
            PKT_RX_SEGMENT:    packet_class = 0;
            PKT_COMPLETION:    packet_class = 1;
            PKT_ERROR_RECORD:  packet_class = 1;
            PKT_REG_READ_DATA: packet_class = 2;
            default:           packet_class = 15;
        endcase
    endfunction

    function automatic [11:0] grant_initial(input integer index);
        if (!NIC_SIDE)
            grant_initial = GRANT_INIT;
        else if (index < 4)
            grant_initial = 12'd128;
        else if (index < 8)
            grant_initial = 12'd32;
        else if (index == 8)
            grant_initial = 12'd16;
        else
            grant_initial = 12'd1;
    endfunction

    function automatic [11:0] grant_now(input integer index);
        if (withheld[index])
            grant_now = frozen_grant[index];
        else
            grant_now = grant_initial(index) + recv_count[index];
    endfunction

    function automatic has_credit(input integer cls);
        reg [11:0] room;
        begin
            room = peer_limit[cls] - sent_count[cls];
            has_credit = peer_limit_valid[cls] && room != 0 && room < 12'd2048;
        end
    endfunction

    function automatic in_window(input [7:0] value, input [7:0] low, input [7:0] high);
        reg [7:0] offset, span;
        begin
            offset = value - low;
            span = high - low;
            in_window = offset <= span;
        end
    endfunction

    function automatic integer pending_count();
        pending_count = pend_wr - pend_rd;
    endfunction

    // LINK STATE CLEAR
    // Used on our own reset and on a fresh start of the peer. Credits already taken by
    // queued packets are counted again to keep the sent counters equal to the queue.
    task automatic clear_link_state();
        integer index, slot;
        begin
            next_seq = 0;
            unacked = 0;
            send_ptr = 0;
            rx_expected = 0;
            nak_pending = 0;
            nak_outstanding = 0;
            ack_timer = 0;
            for (index = 0; index < 16; index = index + 1) begin
                peer_limit[index] = 0;
                peer_limit_valid[index] = 0;
                sent_count[index] = 0;
                recv_count[index] = 0;
                frozen_grant[index] = grant_initial(index);
            end
            for (slot = pend_rd; slot < pend_wr; slot = slot + 1)
                sent_count[packet_class(pend_type[slot % PEND_DEPTH], pend_port[slot % PEND_DEPTH])] =
                    sent_count[packet_class(pend_type[slot % PEND_DEPTH], pend_port[slot % PEND_DEPTH])] + 1;
        end
    endtask

    task automatic reset_all();
        integer lane;
        begin
            pend_wr = 0;
            pend_rd = 0;
            clear_link_state();
            pkt_active = 0;
            fresh = 1;
            cleared_for_peer = 0;
            awaiting_cleared = 1;
            peer_cleared = 0;
            last_rdy_cleared = 0;
            withheld = 0;
            crc_inject_left = 0;
            nak_withhold_left = 0;
            tx_state = TX_TRAIN;
            ts_index = 0;
            ts_hold_left = TS_HOLD;
            rdy_sent = 0;
            idle_index = 0;
            need_idle = 0;
            peer_lost_lock_evt = 0;
            peer_retrain_evt = 0;
            link_up = 0;
            rx_phy_state = RX_SEARCH;
            rx_locked = 0;
            rx_pkt_active = 0;
            rdy_seen = 0;
            rdy_peer_expected = 0;
            peer_seen_ready = 0;
            peer_in_run = 0;
            peer_fresh_done = 0;
            for (lane = 0; lane < 40; lane = lane + 1)
                good_run[lane] = 0;
            for (lane = 0; lane < 10; lane = lane + 1) begin
                tx_hist[lane] = 0;
                lane_phase[lane] = -1;
                lane_delay[lane] = 0;
            end
        end
    endtask

    initial begin
        integer lane;
        for (lane = 0; lane < 10; lane = lane + 1)
            tx_skew[lane] = 0;
        for (lane = 0; lane < 256; lane = lane + 1)
            rrd_valid[lane] = 0;
        reset_all();
    end

    // LOGGING
    task automatic log_open(input string kind);
        $fwrite(log_fd, "{\"t\":%0.0f,\"src\":\"host\",\"ev\":\"%0s\"", $realtime, kind);
    endtask

    task automatic log_hex(input integer first, input integer count);
        integer k;
        begin
            $fwrite(log_fd, ",\"data\":\"");
            for (k = 0; k < count; k = k + 1)
                $fwrite(log_fd, "%02x", rx_bytes[first + k]);
            $fwrite(log_fd, "\"");
        end
    endtask

    task automatic log_sent(input [7:0] seq);
        integer k;
        begin
            if (log_fd != 0) begin
                if (retry_type[seq] == PKT_PAYLOAD) begin
                    log_open("payload");
                    $fwrite(log_fd, ",\"port\":%0d,\"len\":%0d", retry_port[seq], retry_len[seq]);
                    if (retry_offset[seq] >= 0)
                        $fwrite(log_fd, ",\"msgid\":%0d,\"offset\":%0d", retry_msgid[seq], retry_offset[seq]);
                    else begin
                        $fwrite(log_fd, ",\"data\":\"");
                        for (k = 0; k < retry_len[seq]; k = k + 1)
                            $fwrite(log_fd, "%02x", retry_data[seq][k]);
                        $fwrite(log_fd, "\"");
                    end
                    $fwrite(log_fd, "}\n");
                end else if (retry_type[seq] == PKT_DESCRIPTOR) begin
                    log_open("descriptor");
                    $fwrite(log_fd, ",\"port\":%0d,\"target\":%0d,\"len\":%0d,\"msgid\":%0d}\n", retry_port[seq],
                            {retry_data[seq][1], retry_data[seq][0]}, {retry_data[seq][3], retry_data[seq][2]},
                            {retry_data[seq][7], retry_data[seq][6], retry_data[seq][5], retry_data[seq][4]});
                end else if (retry_type[seq] == PKT_REG_WRITE) begin
                    log_open("reg_write");
                    $fwrite(log_fd, ",\"addr\":%0d,\"data\":%0d}\n", {retry_data[seq][1], retry_data[seq][0]},
                            {retry_data[seq][7], retry_data[seq][6], retry_data[seq][5], retry_data[seq][4]});
                end else if (retry_type[seq] == PKT_REG_READ) begin
                    log_open("reg_read");
                    $fwrite(log_fd, ",\"addr\":%0d,\"tag\":%0d}\n", {retry_data[seq][1], retry_data[seq][0]},
                            retry_data[seq][2]);
                end
            end
        end
    endtask

    // TESTBENCH SEND TASKS
    // No time passes between the credit wait and the claim. Several testbench threads can
    // therefore send at once without overrunning a class.
    task automatic claim_credit(input integer cls);
        begin
            while (!(has_credit(cls) && pending_count() < PEND_DEPTH))
                @(beat_tick);
            sent_count[cls] = sent_count[cls] + 1;
        end
    endtask

    task automatic push_packet(input [7:0] ptype, input [1:0] port, input integer len,
                               input [31:0] msgid, input integer offset);
        integer slot, k;
        begin
            slot = pend_wr % PEND_DEPTH;
            pend_type[slot] = ptype;
            pend_port[slot] = port;
            pend_len[slot] = len[9:0];
            pend_msgid[slot] = msgid;
            pend_offset[slot] = offset;
            for (k = 0; k < len; k = k + 1)
                pend_data[slot][k] = stage[k];
            pend_wr = pend_wr + 1;
        end
    endtask

    // The staged bytes are copied before the credit wait, because pop_packet and other
    // senders can overwrite stage[] while this call is blocked.
    task automatic send_raw(input [7:0] ptype, input [1:0] port, input integer len);
        reg [7:0] held [0:511];
        integer k;
        begin
            for (k = 0; k < len; k = k + 1)
                held[k] = stage[k];
            claim_credit(packet_class(ptype, port));
            for (k = 0; k < len; k = k + 1)
                stage[k] = held[k];
            push_packet(ptype, port, len, 0, -1);
        end
    endtask

    task automatic send_payload(input [1:0] port, input integer len, input [31:0] msgid, input integer offset);
        integer k;
        begin
            claim_credit(packet_class(PKT_PAYLOAD, port));
            for (k = 0; k < len; k = k + 1)
                stage[k] = pattern_byte(msgid, offset + k);
            push_packet(PKT_PAYLOAD, port, len, msgid, offset);
        end
    endtask

    task automatic send_payload_staged(input [1:0] port, input integer len);
        send_raw(PKT_PAYLOAD, port, len);
    endtask

    task automatic send_descriptor(input [1:0] port, input [15:0] target, input [15:0] len, input [31:0] msgid);
        integer k;
        begin
            claim_credit(packet_class(PKT_DESCRIPTOR, port));
            for (k = 0; k < 16; k = k + 1)
                stage[k] = 0;
            {stage[1], stage[0]} = target;
            {stage[3], stage[2]} = len;
            {stage[7], stage[6], stage[5], stage[4]} = msgid;
            push_packet(PKT_DESCRIPTOR, port, 16, msgid, -1);
        end
    endtask

    task automatic send_message(input [1:0] port, input [15:0] target, input integer len, input [31:0] msgid);
        integer offset;
        begin
            for (offset = 0; offset < len; offset = offset + 256)
                send_payload(port, (len - offset > 256) ? 256 : len - offset, msgid, offset);
            send_descriptor(port, target, len[15:0], msgid);
        end
    endtask

    task automatic reg_write(input [15:0] addr, input [31:0] data);
        begin
            claim_credit(packet_class(PKT_REG_WRITE, 0));
            {stage[1], stage[0]} = addr;
            {stage[3], stage[2]} = 16'd0;
            {stage[7], stage[6], stage[5], stage[4]} = data;
            push_packet(PKT_REG_WRITE, 0, 8, 0, -1);
        end
    endtask

    task automatic reg_read(input [15:0] addr, input [7:0] tag);
        begin
            claim_credit(packet_class(PKT_REG_READ, 0));
            rrd_valid[tag] = 0;
            {stage[1], stage[0]} = addr;
            stage[2] = tag;
            stage[3] = 0;
            push_packet(PKT_REG_READ, 0, 4, 0, -1);
        end
    endtask

    task automatic wait_reg_read(input [7:0] tag, output [31:0] data, output [7:0] status);
        begin
            while (!rrd_valid[tag])
                @(ev_reg_read_data);
            data = rrd_data[tag];
            status = rrd_status[tag];
        end
    endtask

    // Pops the oldest received packet into stage[]; returns length -1 when none is waiting.
    task automatic pop_packet(output [7:0] ptype, output [1:0] port, output integer len);
        integer slot, k;
        begin
            if (recv_rd == recv_wr) begin
                ptype = 0;
                port = 0;
                len = -1;
            end else begin
                slot = recv_rd % RECV_DEPTH;
                ptype = recv_type[slot];
                port = recv_port[slot];
                len = {22'd0, recv_len[slot]};
                for (k = 0; k < len; k = k + 1)
                    stage[k] = recv_data[slot][k];
                recv_rd = recv_rd + 1;
            end
        end
    endtask

    // KNOB TASKS
    task automatic withhold_credits(input [15:0] mask);
        integer index;
        begin
            for (index = 0; index < 16; index = index + 1)
                if (mask[index] && !withheld[index]) begin
                    frozen_grant[index] = grant_now(index);
                    withheld[index] = 1;
                end
        end
    endtask

    task automatic release_credits();
        withheld = 0;
    endtask

    task automatic inject_crc_error(input integer count);
        crc_inject_left = crc_inject_left + count;
    endtask

    // A withheld NAK leaves the error outstanding, and the peer must then recover through
    // its ack timer.
    task automatic withhold_naks(input integer count);
        nak_withhold_left = nak_withhold_left + count;
    endtask

    task automatic inject_lane_skew(input integer lane, input integer bits);
        tx_skew[lane] = bits % 16;
    endtask

    task automatic reset_model();
        begin
            self_rst = 1;
            #(100000);
            self_rst = 0;
        end
    endtask

    // TRANSMIT BEATS
    task automatic start_packet(output [39:0] beat);
        integer k;
        reg [31:0] crc;
        begin
            pkt_seq = send_ptr;
            send_ptr = send_ptr + 1;
            pkt_active = 1;
            pkt_beat = 0;
            pkt_payload_beats = ({22'd0, retry_len[pkt_seq]} + 4) / 5;
            pkt_header = {5'd0, retry_port[pkt_seq], retry_len[pkt_seq][8:0], rx_expected, pkt_seq, retry_type[pkt_seq]};

            crc = 32'hFFFFFFFF;
            for (k = 0; k < 5; k = k + 1)
                crc = crc32_update(crc, pkt_header[8*k +: 8]);
            for (k = 0; k < retry_len[pkt_seq]; k = k + 1)
                crc = crc32_update(crc, retry_data[pkt_seq][k]);
            pkt_crc = ~crc;
            if (retry_inject[pkt_seq]) begin
                pkt_crc[0] = ~pkt_crc[0];
                retry_inject[pkt_seq] = 0;
            end

            if (retry_sent[pkt_seq])
                replayed_packets = replayed_packets + 1;
            else begin
                retry_sent[pkt_seq] = 1;
                packets_sent = packets_sent + 1;
                log_sent(pkt_seq);
            end
            beat = pkt_header;
        end
    endtask

    task automatic packet_beat(output [39:0] beat);
        integer k, index;
        begin
            pkt_beat = pkt_beat + 1;
            if (pkt_beat <= pkt_payload_beats) begin
                beat = 0;
                for (k = 0; k < 5; k = k + 1) begin
                    index = 5 * (pkt_beat - 1) + k;
                    if (index < retry_len[pkt_seq])
                        beat[8*k +: 8] = retry_data[pkt_seq][index];
                end
                if (pkt_beat == pkt_payload_beats && retry_type[pkt_seq] == PKT_DESCRIPTOR)
                    desc_last_word_ps = $realtime;
            end else begin
                beat = {TRAILER_MARK, pkt_crc};
                pkt_active = 0;
                need_idle = 1;
                if (retry_type[pkt_seq] == PKT_DESCRIPTOR) begin
                    desc_trailer_ps = $realtime;
                    desc_trailer_msgid = retry_msgid[pkt_seq];
                end
            end
        end
    endtask

    task automatic take_pending();
        integer slot, k;
        begin
            slot = pend_rd % PEND_DEPTH;
            retry_type[next_seq] = pend_type[slot];
            retry_port[next_seq] = pend_port[slot];
            retry_len[next_seq] = pend_len[slot];
            retry_msgid[next_seq] = pend_msgid[slot];
            retry_offset[next_seq] = pend_offset[slot];
            retry_sent[next_seq] = 0;
            retry_inject[next_seq] = crc_inject_left > 0;
            if (crc_inject_left > 0)
                crc_inject_left = crc_inject_left - 1;
            for (k = 0; k < pend_len[slot]; k = k + 1)
                retry_data[next_seq][k] = pend_data[slot][k];
            pend_rd = pend_rd + 1;
            next_seq = next_seq + 1;
        end
    endtask

    // After a fresh start of either end the peer's RDY sequence is not used, because it
    // may have been sent before the peer cleared.
    task automatic enter_run();
        begin
            tx_state = TX_RUN;
            if (fresh || cleared_for_peer)
                unacked = 0;
            else if (in_window(rdy_peer_expected, unacked, next_seq))
                unacked = rdy_peer_expected;
            send_ptr = unacked;
            ack_timer = 0;
            fresh = 0;
            cleared_for_peer = 0;
            need_idle = 1;
            peer_lost_lock_evt = 0;
            peer_retrain_evt = 0;
            link_up = 1;
            -> ev_link_up;
        end
    endtask

    task automatic idle_beat(output [39:0] beat);
        reg [31:0] body;
        begin
            body = {rx_expected, grant_now(idle_index), idle_index[3:0], BEAT_IDLE};
            beat = {beat_check(body), body};
            idle_index = (idle_index + 1) % GRANT_COUNT;
        end
    endtask

    task automatic next_tx_beat(output [39:0] beat);
        reg [31:0] body;
        begin
            -> beat_tick;

            // training control
            if (!pkt_active) begin
                if (!rx_locked && tx_state != TX_TRAIN) begin
                    tx_state = TX_TRAIN;
                    ts_index = 0;
                    ts_hold_left = TS_HOLD;
                    link_up = 0;
                end else if (peer_lost_lock_evt && tx_state != TX_TRAIN) begin
                    tx_state = TX_TRAIN;
                    ts_index = 0;
                    ts_hold_left = TS_HOLD;
                    link_up = 0;
                end else if (peer_retrain_evt && tx_state == TX_RUN) begin
                    tx_state = TX_READY;
                    rdy_sent = 0;
                    rdy_seen = 1;
                    link_up = 0;
                end
                peer_lost_lock_evt = 0;
                peer_retrain_evt = 0;
            end

            // After our own lock, TS continues until the peer shows it is locked (RDY or RUN
            // beats) or for TS_HOLD beats. A peer still searching cannot lock on RDY beats and
            // would never leave training.
            if (tx_state == TX_TRAIN) begin
                beat = (ts_index == 15) ? {5{BEAT_MARKER}} : {5{BEAT_TS}};
                ts_index = (ts_index + 1) % 16;
                if (!rx_locked)
                    ts_hold_left = TS_HOLD;
                else if (ts_hold_left > 0)
                    ts_hold_left = ts_hold_left - 1;
                if (ts_index == 0 && rx_locked && (ts_hold_left == 0 || peer_seen_ready || peer_in_run)) begin
                    tx_state = TX_READY;
                    rdy_sent = 0;
                end
            end else if (tx_state == TX_READY) begin
                body = {13'd0, cleared_for_peer, 1'b1, fresh, rx_expected, BEAT_RDY};
                beat = {beat_check(body), body};
                rdy_sent = rdy_sent + 1;
                if (rdy_sent >= 16 && rdy_seen >= 2 && (!fresh || peer_cleared))
                    enter_run();
            end else begin
                if (unacked != next_seq) begin
                    ack_timer = ack_timer + 1;
                    if (ack_timer >= ACK_TIMEOUT) begin
                        send_ptr = unacked;
                        ack_timer = 0;
                        timeout_replays = timeout_replays + 1;
                    end
                end else
                    ack_timer = 0;

                if (pkt_active)
                    packet_beat(beat);
                else if (need_idle) begin
                    idle_beat(beat);
                    need_idle = 0;
                end else if (nak_pending && nak_withhold_left > 0) begin
                    idle_beat(beat);
                    nak_pending = 0;
                    nak_withhold_left = nak_withhold_left - 1;
                end else if (nak_pending) begin
                    body = {16'd0, rx_expected, BEAT_NAK};
                    beat = {beat_check(body), body};
                    nak_pending = 0;
                    naks_sent = naks_sent + 1;
                end else if (send_ptr != next_seq)
                    start_packet(beat);
                else if (pending_count() > 0 && ((next_seq - unacked) & 8'hFF) < MAX_OUTSTANDING) begin
                    take_pending();
                    start_packet(beat);
                end else
                    idle_beat(beat);
            end
        end
    endtask

    // FORWARDED CLOCK AND LANES
    // Edges are placed on an ideal time line and rounded to the picosecond. The frequency
    // offset then accumulates exactly, although each step is 1999 or 2000 ps.
    initial begin : transmit
        real    ideal_ps;
        real    bit_ps;
        real    edge_ps;
        integer slot, lane, step;
        reg [39:0] beat;
        reg bit_value;

        bit_ps = 2000.0 / (1.0 + CLOCK_PPM * 1.0e-6);
        ideal_ps = 0.0;
        edge_ps = 0.0;
        tx_clk = 0;
        tx_data = 0;
        forever begin
            if (model_rst) begin
                reset_all();
                beat = 0;
            end else
                next_tx_beat(beat);

            for (slot = 0; slot < 4; slot = slot + 1) begin
                tx_clk = (slot % 2) == 0;
                for (lane = 0; lane < 10; lane = lane + 1) begin
                    bit_value = beat[4*lane + slot];
                    tx_hist[lane] = {tx_hist[lane][14:0], bit_value};
                    tx_data[lane] = tx_hist[lane][tx_skew[lane]];
                end
                ideal_ps = ideal_ps + bit_ps;
                step = $rtoi(ideal_ps - edge_ps);
                edge_ps = edge_ps + step;
                /* verilator lint_off ZERODLY */
                #(step);
                /* verilator lint_on ZERODLY */
            end
        end
    end

    // RECEIVE SAMPLING
    // While the receiver searches, each lane's sample point is moved to half a bit after
    // its own data transitions, and board skew of a fraction of a bit needs no setting.
    // Every lane gives one bit per forwarded clock edge, taken at the next edge.
    real    last_edge_ps;
    integer sample_offset [0:9];
    reg     lane_bit [0:9];

    initial begin : sample_init
        integer lane;
        for (lane = 0; lane < 10; lane = lane + 1) begin
            sample_offset[lane] = SAMPLE_DELAY_PS;
            lane_bit[lane] = 0;
        end
    end

    function automatic integer centre_offset(input real phase_ps);
        integer offset;
        begin
            offset = ($rtoi(phase_ps) % 2000 + 3000) % 2000;
            if (offset < 100)
                offset = 100;
            if (offset > 1900)
                offset = 1900;
            centre_offset = offset;
        end
    endfunction

    always @(rx_clk) begin
        last_edge_ps = $realtime;
        receive_sample();
    end

    genvar sampled_lane;
    generate
        for (sampled_lane = 0; sampled_lane < 10; sampled_lane = sampled_lane + 1) begin : lanes
            always @(rx_data[sampled_lane])
                if (rx_phy_state == RX_SEARCH)
                    sample_offset[sampled_lane] = centre_offset($realtime - last_edge_ps);

            always @(rx_clk) begin
                /* verilator lint_off ZERODLY */
                #(sample_offset[sampled_lane]);
                /* verilator lint_on ZERODLY */
                lane_bit[sampled_lane] = rx_data[sampled_lane] === 1'b1;
            end
        end
    endgenerate

    task automatic receive_sample();
        integer lane;
        begin
            for (lane = 0; lane < 10; lane = lane + 1)
                rx_hist[lane] = {rx_hist[lane][22:0], lane_bit[lane]};
            rx_sample_count = rx_sample_count + 1;
            if (rx_sample_count % 4 == 0 && !model_rst)
                receive_beat_tick();
        end
    endtask

    initial rx_sample_count = 0;
    initial rx_beat_count = 0;

    function automatic [3:0] lane_nibble(input integer lane, input integer phase);
        lane_nibble = {rx_hist[lane][phase], rx_hist[lane][phase+1], rx_hist[lane][phase+2], rx_hist[lane][phase+3]};
    endfunction

    task automatic lose_lock();
        integer index;
        begin
            if (rx_phy_state == RX_LOCKED)
                retrains = retrains + 1;
            rx_phy_state = RX_SEARCH;
            rx_locked = 0;
            rx_pkt_active = 0;
            rdy_seen = 0;
            peer_seen_ready = 0;
            peer_in_run = 0;
            for (index = 0; index < 40; index = index + 1)
                good_run[index] = 0;
        end
    endtask

    // LANE ALIGNMENT AND DESKEW
    task automatic receive_beat_tick();
        integer lane, phase, k, latest, earliest;
        reg [3:0] nibble;
        reg [39:0] beat;
        reg all_found, all_marker, all_training;
        begin
            rx_beat_count = rx_beat_count + 1;

            if (rx_phy_state == RX_SEARCH) begin
                all_found = 1;
                for (lane = 0; lane < 10; lane = lane + 1) begin
                    lane_phase[lane] = -1;
                    for (phase = 0; phase < 4; phase = phase + 1) begin
                        nibble = lane_nibble(lane, phase);
                        if (nibble == 4'h1 || nibble == 4'hE)
                            good_run[4*lane + phase] = good_run[4*lane + phase] + 1;
                        else
                            good_run[4*lane + phase] = 0;
                        if (good_run[4*lane + phase] >= PHASE_RUN && lane_phase[lane] < 0)
                            lane_phase[lane] = phase;
                    end
                    if (lane_phase[lane] < 0)
                        all_found = 0;
                end
                if (all_found) begin
                    rx_phy_state = RX_DESKEW;
                    phy_wait = 0;
                    for (lane = 0; lane < 10; lane = lane + 1)
                        marker_at[lane] = -1000;
                end
            end else begin
                for (lane = 0; lane < 10; lane = lane + 1) begin
                    for (k = 7; k > 0; k = k - 1)
                        lane_fifo[lane][k] = lane_fifo[lane][k-1];
                    lane_fifo[lane][0] = lane_nibble(lane, lane_phase[lane]);
                end

                if (rx_phy_state == RX_DESKEW) begin
                    phy_wait = phy_wait + 1;
                    latest = -1000;
                    earliest = rx_beat_count;
                    for (lane = 0; lane < 10; lane = lane + 1) begin
                        if (lane_fifo[lane][0] == 4'hE)
                            marker_at[lane] = rx_beat_count;
                        else if (lane_fifo[lane][0] != 4'h1)
                            phy_wait = 1000;
                        if (marker_at[lane] > latest)
                            latest = marker_at[lane];
                        if (marker_at[lane] < earliest)
                            earliest = marker_at[lane];
                    end
                    if (phy_wait > 64)
                        lose_lock();
                    else if (rx_beat_count - latest == 8 && rx_beat_count - earliest < 16) begin
                        if (latest - earliest > 7)
                            lose_lock();
                        else begin
                            for (lane = 0; lane < 10; lane = lane + 1)
                                lane_delay[lane] = latest - marker_at[lane];
                            rx_phy_state = RX_VERIFY;
                            phy_wait = 0;
                        end
                    end
                end else begin
                    for (lane = 0; lane < 10; lane = lane + 1)
                        beat[4*lane +: 4] = lane_fifo[lane][lane_delay[lane]];

                    if (rx_phy_state == RX_VERIFY) begin
                        all_marker = beat == {5{BEAT_MARKER}};
                        all_training = beat == {5{BEAT_TS}};
                        phy_wait = phy_wait + 1;
                        if (all_marker) begin
                            rx_phy_state = RX_LOCKED;
                            rx_locked = 1;
                            rdy_seen = 0;
                            peer_seen_ready = 0;
                            peer_in_run = 0;
                            rx_pkt_active = 0;
                        end else if (!all_training || phy_wait > 32)
                            lose_lock();
                    end else
                        receive_beat(beat);
                end
            end
        end
    endtask

    // RECEIVED BEATS
    task automatic process_ack(input [7:0] ack);
        begin
            if (ack != unacked && in_window(ack, unacked, next_seq)) begin
                unacked = ack;
                ack_timer = 0;
                if (!in_window(send_ptr, unacked, next_seq))
                    send_ptr = unacked;
            end
        end
    endtask

    task automatic request_nak();
        if (!nak_outstanding) begin
            nak_pending = 1;
            nak_outstanding = 1;
        end
    endtask

    task automatic receive_beat(input [39:0] beat);
        reg [7:0] kind;
        integer k;
        begin
            kind = beat[7:0];
            if (rx_pkt_active) begin
                rx_pkt_beat = rx_pkt_beat + 1;
                if (rx_pkt_beat <= rx_pkt_payload_beats) begin
                    for (k = 0; k < 5; k = k + 1)
                        rx_bytes[5*(rx_pkt_beat - 1) + k] = beat[8*k +: 8];
                end else begin
                    rx_pkt_active = 0;
                    if (beat[39:32] != TRAILER_MARK)
                        lose_lock();
                    else
                        receive_trailer(beat[31:0]);
                end
            end else if (kind == BEAT_TS || kind == BEAT_MARKER) begin
                last_rdy_cleared = 0;
                if (peer_seen_ready || peer_in_run)
                    peer_lost_lock_evt = 1;
                peer_seen_ready = 0;
                peer_in_run = 0;
                peer_fresh_done = 0;
                rdy_seen = 0;
            end else if (kind == BEAT_RDY || kind == BEAT_IDLE || kind == BEAT_NAK) begin
                if (beat[39:32] != beat_check(beat[31:0]))
                    lose_lock();
                else if (kind == BEAT_RDY) begin
                    // The peer sends RDY until its own RUN. RDY therefore means a retrain
                    // only after IDLE or packet beats have been seen from it.
                    if (peer_in_run)
                        peer_retrain_evt = 1;
                    peer_in_run = 0;
                    peer_seen_ready = 1;
                    rdy_seen = rdy_seen + 1;
                    rdy_peer_expected = beat[15:8];
                    if (beat[18]) begin
                        awaiting_cleared = 0;
                        if (last_rdy_cleared)
                            peer_cleared = 1;
                    end
                    last_rdy_cleared = beat[18];

                    // A fresh peer is answered from RUN too, and at least 16 cleared RDY
                    // go out before we enter RUN again.
                    if (beat[16] && !peer_fresh_done) begin
                        clear_link_state();
                        cleared_for_peer = 1;
                        peer_fresh_done = 1;
                        fresh_starts_seen = fresh_starts_seen + 1;
                        rdy_peer_expected = 0;
                        if (tx_state == TX_RUN)
                            peer_retrain_evt = 1;
                        else if (tx_state == TX_READY)
                            rdy_sent = 0;
                    end
                end else begin
                    peer_in_run = 1;
                    peer_fresh_done = 0;
                    last_rdy_cleared = 0;
                    if (kind == BEAT_IDLE && !awaiting_cleared) begin
                        peer_limit[beat[11:8]] = beat[23:12];
                        peer_limit_valid[beat[11:8]] = 1;
                        process_ack(beat[31:24]);
                    end else if (kind == BEAT_NAK && !awaiting_cleared) begin
                        naks_received = naks_received + 1;
                        process_ack(beat[15:8]);
                        if (in_window(beat[15:8], unacked, next_seq))
                            send_ptr = beat[15:8];
                    end
                end
            end else if ((kind >= PKT_PAYLOAD && kind <= PKT_REG_READ) ||
                         (kind >= PKT_RX_SEGMENT && kind <= PKT_REG_READ_DATA)) begin
                peer_in_run = 1;
                peer_fresh_done = 0;
                last_rdy_cleared = 0;
                rx_header = beat;
                rx_pkt_active = 1;
                rx_pkt_beat = 0;
                rx_pkt_payload_beats = ({23'd0, beat[32:24]} + 4) / 5;
            end else
                lose_lock();
        end
    endtask

    task automatic receive_trailer(input [31:0] crc_field);
        reg [31:0] crc;
        reg [7:0] seq, distance;
        integer k, len;
        begin
            len = {23'd0, rx_header[32:24]};
            crc = 32'hFFFFFFFF;
            for (k = 0; k < 5; k = k + 1)
                crc = crc32_update(crc, rx_header[8*k +: 8]);
            for (k = 0; k < len; k = k + 1)
                crc = crc32_update(crc, rx_bytes[k]);
            if (awaiting_cleared)
                duplicates_seen = duplicates_seen + 1;
            else if (~crc != crc_field) begin
                crc_errors_seen = crc_errors_seen + 1;
                request_nak();
            end else begin
                process_ack(rx_header[23:16]);
                seq = rx_header[15:8];
                distance = seq - rx_expected;
                if (distance == 0) begin
                    rx_expected = rx_expected + 1;
                    nak_outstanding = 0;
                    deliver(rx_header[7:0], rx_header[34:33], len);
                end else if (distance < 128)
                    request_nak();
                else
                    duplicates_seen = duplicates_seen + 1;
            end
        end
    endtask

    // DELIVERY
    task automatic deliver(input [7:0] ptype, input [1:0] port, input integer len);
        integer cls, slot, k;
        reg [11:0] room;
        begin
            packets_received = packets_received + 1;
            cls = packet_class(ptype, port);
            recv_count[cls] = recv_count[cls] + 1;
            room = grant_now(cls) - recv_count[cls];
            if (room >= 12'd2048)
                credit_violations = credit_violations + 1;
            if (NIC_SIDE ? ptype >= PKT_RX_SEGMENT : ptype < PKT_RX_SEGMENT)
                protocol_errors = protocol_errors + 1;

            if (recv_wr - recv_rd >= RECV_DEPTH) begin
                recv_rd = recv_rd + 1;
                recv_overflows = recv_overflows + 1;
            end
            slot = recv_wr % RECV_DEPTH;
            recv_type[slot] = ptype;
            recv_port[slot] = port;
            recv_len[slot] = len[9:0];
            for (k = 0; k < len; k = k + 1)
                recv_data[slot][k] = rx_bytes[k];
            recv_wr = recv_wr + 1;
            -> ev_packet;

            if (!NIC_SIDE)
                decode_record(ptype, len);
        end
    endtask

    task automatic decode_record(input [7:0] ptype, input integer len);
        integer k;
        begin
            case (ptype)
                PKT_RX_SEGMENT: begin
                    last_seg_ctx = {rx_bytes[1], rx_bytes[0]};
                    last_seg_port = rx_bytes[2][1:0];
                    last_seg_flags = rx_bytes[3];
                    last_seg_msgid = {rx_bytes[7], rx_bytes[6], rx_bytes[5], rx_bytes[4]};
                    last_seg_offset = {rx_bytes[9], rx_bytes[8]};
                    last_seg_len = {rx_bytes[11], rx_bytes[10]};
                    last_seg_seq = {rx_bytes[14], rx_bytes[13], rx_bytes[12]};
                    last_seg_conn = rx_bytes[15];
                    if (len < 17 || len > 272 || {16'd0, last_seg_len} != len - 16)
                        protocol_errors = protocol_errors + 1;
                    for (k = 0; k < 256; k = k + 1)
                        last_seg_data[k] = (k + 16 < len) ? rx_bytes[k + 16] : 8'h00;
                    cnt_rx_segment = cnt_rx_segment + 1;
                    if (log_fd != 0) begin
                        log_open("rx_segment");
                        $fwrite(log_fd, ",\"ctx\":%0d,\"port\":%0d,\"flags\":%0d,\"msgid\":%0d,\"offset\":%0d,\"len\":%0d,\"seq\":%0d,\"conn\":%0d",
                                last_seg_ctx, last_seg_port, last_seg_flags, last_seg_msgid, last_seg_offset,
                                last_seg_len, last_seg_seq, last_seg_conn);
                        log_hex(16, len - 16);
                        $fwrite(log_fd, "}\n");
                    end
                    -> ev_rx_segment;
                end
                PKT_COMPLETION: begin
                    last_cpl_msgid = {rx_bytes[3], rx_bytes[2], rx_bytes[1], rx_bytes[0]};
                    last_cpl_target = {rx_bytes[5], rx_bytes[4]};
                    last_cpl_port = rx_bytes[6][1:0];
                    last_cpl_status = rx_bytes[7];
                    last_cpl_reason = rx_bytes[8];
                    last_cpl_len = {rx_bytes[11], rx_bytes[10]};
                    last_cpl_seconds = {rx_bytes[17], rx_bytes[16], rx_bytes[15], rx_bytes[14], rx_bytes[13], rx_bytes[12]};
                    last_cpl_cycles = {rx_bytes[21], rx_bytes[20], rx_bytes[19], rx_bytes[18]};
                    if (len != 24 || last_cpl_cycles > 124999999)
                        protocol_errors = protocol_errors + 1;
                    cnt_completion = cnt_completion + 1;
                    if (log_fd != 0) begin
                        log_open("completion");
                        $fwrite(log_fd, ",\"msgid\":%0d,\"target\":%0d,\"port\":%0d,\"status\":%0d,\"reason\":%0d,\"len\":%0d,\"sec\":%0d,\"cycles\":%0d}\n",
                                last_cpl_msgid, last_cpl_target, last_cpl_port, last_cpl_status, last_cpl_reason,
                                last_cpl_len, last_cpl_seconds, last_cpl_cycles);
                    end
                    -> ev_completion;
                end
                PKT_ERROR_RECORD: begin
                    last_err_code = rx_bytes[0];
                    last_err_port = rx_bytes[1];
                    last_err_ctx = {rx_bytes[3], rx_bytes[2]};
                    last_err_detail = {rx_bytes[7], rx_bytes[6], rx_bytes[5], rx_bytes[4]};
                    last_err_cycles = {rx_bytes[11], rx_bytes[10], rx_bytes[9], rx_bytes[8]};
                    last_err_seconds = {rx_bytes[15], rx_bytes[14], rx_bytes[13], rx_bytes[12]};
                    if (len != 16)
                        protocol_errors = protocol_errors + 1;
                    cnt_error_record = cnt_error_record + 1;
                    if (log_fd != 0) begin
                        log_open("error_record");
                        $fwrite(log_fd, ",\"code\":%0d,\"port\":%0d,\"ctx\":%0d,\"detail\":%0d,\"cycles\":%0d,\"sec\":%0d}\n",
                                last_err_code, last_err_port, last_err_ctx, last_err_detail, last_err_cycles,
                                last_err_seconds);
                    end
                    -> ev_error_record;
                end
                PKT_REG_READ_DATA: begin
                    rrd_addr[rx_bytes[2]] = {rx_bytes[1], rx_bytes[0]};
                    rrd_status[rx_bytes[2]] = rx_bytes[3];
                    rrd_data[rx_bytes[2]] = {rx_bytes[7], rx_bytes[6], rx_bytes[5], rx_bytes[4]};
                    rrd_valid[rx_bytes[2]] = 1;
                    if (len != 8)
                        protocol_errors = protocol_errors + 1;
                    cnt_reg_read_data = cnt_reg_read_data + 1;
                    if (log_fd != 0) begin
                        log_open("reg_read_data");
                        $fwrite(log_fd, ",\"addr\":%0d,\"tag\":%0d,\"status\":%0d,\"data\":%0d}\n",
                                {rx_bytes[1], rx_bytes[0]}, rx_bytes[2], rx_bytes[3],
                                {rx_bytes[7], rx_bytes[6], rx_bytes[5], rx_bytes[4]});
                    end
                    -> ev_reg_read_data;
                end
                default: ;
            endcase
        end
    endtask

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTIDRIVEN */
