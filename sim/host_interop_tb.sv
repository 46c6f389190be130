`timescale 1ns/1ps

module host_interop_tb;

    localparam DEPTH = 1024;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input string name, input condition);
        if (condition) begin
            passed = passed + 1;
            $display("%0t PASS %s", $time, name);
        end else begin
            failed = failed + 1;
            $display("%0t FAIL %s", $time, name);
        end
    endtask

    reg eclk = 0;
    reg clk_engine = 0;
    always #2.0 eclk = !eclk;
    always #6.0 clk_engine = !clk_engine;

    reg rst_link = 0, rst_engine = 0, host_rst = 1;

    wire       h_clk, n_clk, host_up;
    wire [9:0] h_data, n_data;
    reg        n_hrx_clk = 0, h_rx_clk = 0;
    reg  [9:0] n_hrx_data = 0, h_rx_data = 0;

    // WIRES WITH SKEW
    // Several bits of skew with fractions of a bit, so both ends need their bit slip,
    // deskew and sample-point search.
    real skew_hn [0:9];
    real skew_nh [0:9];
    initial begin
        skew_hn[0] = 0.3;  skew_hn[1] = 1.1;  skew_hn[2] = 2.5;  skew_hn[3] = 8.7;  skew_hn[4] = 0.9;
        skew_hn[5] = 6.2;  skew_hn[6] = 3.3;  skew_hn[7] = 5.0;  skew_hn[8] = 0.6;  skew_hn[9] = 4.4;
        skew_nh[0] = 7.1;  skew_nh[1] = 0.2;  skew_nh[2] = 0.8;  skew_nh[3] = 1.7;  skew_nh[4] = 3.9;
        skew_nh[5] = 4.4;  skew_nh[6] = 0.5;  skew_nh[7] = 9.6;  skew_nh[8] = 2.2;  skew_nh[9] = 6.1;
    end

    always @(h_clk) n_hrx_clk <= #0.4 h_clk;
    always @(n_clk) h_rx_clk <= #0.7 n_clk;
    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : wires
            always @(h_data[lane]) n_hrx_data[lane] <= #(skew_hn[lane]) h_data[lane];
            always @(n_data[lane]) h_rx_data[lane] <= #(skew_nh[lane]) n_data[lane];
        end
    endgenerate

    // HOST MODEL AND HOST LINK
    host_model #(.CLOCK_PPM(80.0)) host (
        .rst(host_rst), .tx_clk(h_clk), .tx_data(h_data), .rx_clk(h_rx_clk), .rx_data(h_rx_data), .link_up(host_up));

    wire        rx_valid, rx_last, rx_ok, tx_ready, grant_valid, nic_up, fresh_evt;
    wire [63:0] rx_data;
    wire [35:0] host_grant;
    wire [15:0] retrains, crc_errors;
    reg         tx_valid = 0, tx_last = 0;
    reg  [63:0] tx_data = 0;
    reg  [119:0] nic_grant;

    host_link #(.TAPS(96), .DWELL(16), .TS_HOLD(10000)) nic (
        .hrx_clk(n_hrx_clk), .hrx_data(n_hrx_data), .htx_clk(n_clk), .htx_data(n_data),
        .eclk_htx_src(eclk), .rst_link_async(rst_link), .clk_engine(clk_engine), .rst_engine(rst_engine),
        .hl_rx_valid(rx_valid), .hl_rx_ready(1'b1), .hl_rx_data(rx_data), .hl_rx_last(rx_last), .hl_rx_ok(rx_ok),
        .hl_tx_valid(tx_valid), .hl_tx_ready(tx_ready), .hl_tx_data(tx_data), .hl_tx_last(tx_last),
        .nic_grant(nic_grant), .host_grant(host_grant), .host_grant_valid(grant_valid),
        .link_up(nic_up), .link_fresh_evt(fresh_evt), .retrain_count(retrains),
        .crc_error_count(crc_errors), .soft_rst_tx_phy(1'b0), .soft_rst_rx_phy(1'b0));

    // EXPECTATIONS
    reg [7:0] exp_type [0:1][0:DEPTH-1];
    reg [1:0] exp_port [0:1][0:DEPTH-1];
    integer   exp_len  [0:1][0:DEPTH-1];
    reg [7:0] exp_data [0:1][0:DEPTH-1][0:511];
    integer   exp_count [0:1];
    integer   seen [0:1];
    integer   bad [0:1];
    integer   discarded = 0;
    integer   fresh_events = 0;

    task automatic note_host(input [7:0] t, input [1:0] p, input integer len);
        integer k;
        begin
            exp_type[0][exp_count[0]] = t; exp_port[0][exp_count[0]] = p; exp_len[0][exp_count[0]] = len;
            for (k = 0; k < len; k = k + 1) exp_data[0][exp_count[0]][k] = host.stage[k];
            if (exp_count[0] == 3 && $test$plusargs("corrupt_expect"))
                exp_data[0][3][0] = ~exp_data[0][3][0];
            exp_count[0] = exp_count[0] + 1;
        end
    endtask

    task automatic host_message(input integer port, input integer len, input integer msgid);
        integer offset, size;
        begin
            for (offset = 0; offset < len; offset = offset + 256) begin
                size = (len - offset > 256) ? 256 : len - offset;
                host.send_payload(port[1:0], size, msgid, offset);
                note_host(8'h41, port[1:0], size);
            end
            host.send_descriptor(port[1:0], 16'd9, len[15:0], msgid);
            note_host(8'h42, port[1:0], 16);
        end
    endtask

    // ENGINE RECEIVE
    integer   rx_word = 0;
    reg [7:0] rx_type;
    reg [1:0] rx_port;
    integer   rx_len;
    reg [7:0] rx_bytes [0:519];

    // The work queues restart their grants at an engine reset and rebase them on a fresh
    // start. Every packet here is consumed at once, so the room is always the initial grant.
    task automatic initial_grants();
        begin
            nic_grant = 0;
            nic_grant[0 +: 12] = 128; nic_grant[12 +: 12] = 128; nic_grant[24 +: 12] = 128; nic_grant[36 +: 12] = 128;
            nic_grant[48 +: 12] = 32; nic_grant[60 +: 12] = 32; nic_grant[72 +: 12] = 32; nic_grant[84 +: 12] = 32;
            nic_grant[96 +: 12] = 16; nic_grant[108 +: 12] = 1;
        end
    endtask

    always @(posedge clk_engine) begin : engine_rx
        integer k, index;
        reg wrong;
        if (rst_engine) begin
            rx_word = 0;
            initial_grants();
        end else if (fresh_evt)
            initial_grants();
        if (rx_valid && !rst_engine) begin
            if (rx_word == 0) begin
                rx_type = rx_data[7:0];
                rx_port = rx_data[9:8];
                rx_len = rx_data[24:16];
            end else
                for (k = 0; k < 8; k = k + 1)
                    rx_bytes[8*(rx_word-1) + k] = rx_data[8*k +: 8];
            rx_word = rx_word + 1;
            if (rx_last) begin
                if (!rx_ok)
                    discarded = discarded + 1;
                else begin
                    index = seen[0];
                    wrong = index >= exp_count[0] || exp_type[0][index] != rx_type ||
                            exp_port[0][index] != rx_port || exp_len[0][index] != rx_len;
                    for (k = 0; k < rx_len && !wrong; k = k + 1)
                        if (rx_bytes[k] != exp_data[0][index][k])
                            wrong = 1;
                    if (wrong) begin
                        bad[0] = bad[0] + 1;
                        if (bad[0] < 4)
                            $display("%0t engine got type %h len %0d as packet %0d", $time, rx_type, rx_len, index);
                    end
                    seen[0] = seen[0] + 1;
                    case (rx_type)
                        8'h41: nic_grant[12*rx_port +: 12] = nic_grant[12*rx_port +: 12] + 1;
                        8'h42: nic_grant[12*(4+rx_port) +: 12] = nic_grant[12*(4+rx_port) +: 12] + 1;
                        8'h43: nic_grant[96 +: 12] = nic_grant[96 +: 12] + 1;
                        8'h44: nic_grant[108 +: 12] = nic_grant[108 +: 12] + 1;
                        default: ;
                    endcase
                end
                rx_word = 0;
            end
        end
        if (fresh_evt)
            fresh_events = fresh_events + 1;
    end

    // ENGINE TRANSMIT
    integer   tx_packet = 0;
    integer   tx_word = 0;
    integer   tx_limit = 0;
    reg [11:0] segments_sent = 0;
    wire [11:0] segment_room = host_grant[11:0] - segments_sent;

    function automatic [63:0] tx_word_value(input integer packet, input integer word);
        integer k;
        reg [7:0] value;
        begin
            tx_word_value = 0;
            if (word == 0) begin
                tx_word_value[7:0] = exp_type[1][packet];
                tx_word_value[9:8] = exp_port[1][packet];
                tx_word_value[24:16] = exp_len[1][packet];
            end else
                for (k = 0; k < 8; k = k + 1)
                    if (8*(word-1) + k < exp_len[1][packet])
                        tx_word_value[8*k +: 8] = exp_data[1][packet][8*(word-1) + k];
        end
    endfunction

    // An engine reset drops the packet being written and every queued segment, and the
    // sent count restarts with the controller's counters at the fresh start that follows.
    always @(posedge clk_engine) begin : engine_tx
        integer words;
        if (rst_engine) begin
            tx_word = 0;
            tx_packet = tx_limit;
            segments_sent = 0;
        end else if (fresh_evt)
            segments_sent = 0;
        if (tx_valid && tx_ready && !rst_engine) begin
            if (tx_word == 0)
                segments_sent = segments_sent + 1;
            if (tx_last) begin
                tx_packet = tx_packet + 1;
                tx_word = 0;
            end else
                tx_word = tx_word + 1;
        end
        if (!rst_engine && tx_packet < tx_limit
            && (tx_word != 0 || (grant_valid && segment_room != 0 && segment_room < 2048))) begin
            words = 1 + (exp_len[1][tx_packet] + 7) / 8;
            tx_valid <= 1;
            tx_data <= tx_word_value(tx_packet, tx_word);
            tx_last <= tx_word == words - 1;
        end else begin
            tx_valid <= 0;
            tx_last <= 0;
        end
    end

    task automatic queue_segment(input integer msgid, input integer len);
        integer k, index;
        begin
            index = exp_count[1];
            exp_type[1][index] = 8'h61;
            exp_port[1][index] = 2'd1;
            exp_len[1][index] = 16 + len;
            for (k = 0; k < 16; k = k + 1) exp_data[1][index][k] = 0;
            exp_data[1][index][0] = 8'd5;
            exp_data[1][index][2] = 8'd1;
            exp_data[1][index][3] = 8'd3;
            {exp_data[1][index][7], exp_data[1][index][6], exp_data[1][index][5], exp_data[1][index][4]} = msgid;
            {exp_data[1][index][11], exp_data[1][index][10]} = len[15:0];
            for (k = 0; k < len; k = k + 1)
                exp_data[1][index][16 + k] = host.pattern_byte(msgid, k);
            exp_count[1] = exp_count[1] + 1;
        end
    endtask

    // HOST RECEIVE
    initial begin : host_receiver
        reg [7:0] t;
        reg [1:0] p;
        integer len, k, index;
        reg wrong;
        forever begin
            @(host.ev_packet);
            host.pop_packet(t, p, len);
            while (len >= 0) begin
                index = seen[1];
                wrong = index >= exp_count[1] || t != exp_type[1][index] || p != exp_port[1][index] ||
                        len != exp_len[1][index];
                for (k = 0; k < len && !wrong; k = k + 1)
                    if (host.stage[k] != exp_data[1][index][k])
                        wrong = 1;
                if (wrong) begin
                    bad[1] = bad[1] + 1;
                    if (bad[1] < 4)
                        $display("%0t host got type %h len %0d as packet %0d", $time, t, len, index);
                end
                seen[1] = seen[1] + 1;
                host.pop_packet(t, p, len);
            end
        end
    end

    // RECEIVE BUFFER WRITES
    // The host model leaves one idle beat between packets, so a header can follow a
    // trailer as closely as the link allows. The final word of a packet and a
    // stream word must never meet at the NIC's staging register.
    integer write_collisions = 0;
    integer close_headers = 0;

    always @(posedge nic.core.clk_hrx) begin
        if (nic.core.rx_link.final_stage && nic.core.rx_link.stream_word)
            write_collisions = write_collisions + 1;
        if (nic.core.rx_link.check_now && nic.core.rx_link.accepting && nic.core.rx_link.header_now)
            close_headers = close_headers + 1;
    end

    // WAITS
    task automatic wait_link(input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (!(host_up && nic_up) && waited < limit_us * 10) begin
                #100;
                waited = waited + 1;
            end
        end
    endtask

    // Waits until the host end has sent and seen acknowledged everything it queued.
    task automatic wait_quiet(input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (!(host.pending_count() == 0 && host.unacked == host.next_seq && host_up && nic_up)
                   && waited < limit_us * 10) begin
                #100;
                waited = waited + 1;
            end
            #5000;
        end
    endtask

    task automatic wait_drained(input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (!(seen[0] == exp_count[0] && seen[1] == exp_count[1]) && waited < limit_us * 10) begin
                #100;
                waited = waited + 1;
            end
        end
    endtask

    // SEQUENCE
    // The plusargs corrupt_expect, break_crc, break_reset, break_engine and break_release
    // spoil one expectation or remove one stimulus, and each must make a check fail.
    initial begin : sequence_main
        integer message, mark, mark_segment;
        exp_count[0] = 0; exp_count[1] = 0; seen[0] = 0; seen[1] = 0; bad[0] = 0; bad[1] = 0;
        initial_grants();
        #1;
        rst_link = 1;
        rst_engine = 1;
        #50;
        rst_link = 0;
        host_rst = 0;
        #30;
        rst_engine = 0;

        wait_link(800);
        check("link trains between host model and host_link", host_up && nic_up);
        #2000;
        check("NIC sees the controller grants", grant_valid && host_grant[11:0] == 64 && host_grant[23:12] == 64);

        for (message = 0; message < 12; message = message + 1)
            host_message(message % 4, 1 + message * 211, 100 + message);
        for (message = 0; message < 10; message = message + 1)
            queue_segment(200 + message, 1 + message * 27);
        tx_limit = exp_count[1];
        wait_drained(200);
        check("packets both ways, in order", seen[0] == exp_count[0] && seen[1] == exp_count[1] && bad[0] == 0 && bad[1] == 0);

        mark = crc_errors;
        if (!$test$plusargs("break_crc"))
            host.inject_crc_error(2);
        for (message = 0; message < 4; message = message + 1)
            host_message(message, 300, 300 + message);
        wait_drained(200);
        $display("crc errors %0d -> %0d, discarded %0d, seen %0d of %0d", mark, crc_errors, discarded, seen[0], exp_count[0]);
        check("crc errors counted by the NIC and replayed", crc_errors > mark && discarded >= 1 &&
              seen[0] == exp_count[0] && bad[0] == 0);

        mark = retrains;
        fork
            for (message = 0; message < 8; message = message + 1)
                host_message(message % 4, 900, 400 + message);
            begin
                #3000;
                host.inject_lane_skew(4, 2);
            end
        join
        wait_link(800);
        wait_drained(400);
        check("lane slip retrains the NIC and nothing is lost", retrains > mark && seen[0] == exp_count[0] && bad[0] == 0);

        mark = host.retrains;
        for (message = 0; message < 10; message = message + 1)
            queue_segment(500 + message, 200);
        tx_limit = exp_count[1];
        #1500;
        force h_rx_data[3] = 1'b0;
        #200;
        release h_rx_data[3];
        wait_link(800);
        wait_drained(400);
        check("host end loses lock, both retrain, segments arrive once", host.retrains > mark &&
              seen[1] == exp_count[1] && bad[1] == 0);

        host.withhold_credits(16'h0001);
        mark = host.recv_count[0];
        for (message = 0; message < 80; message = message + 1)
            queue_segment(600 + message, 10);
        tx_limit = exp_count[1];
        #200000;
        check("NIC stops at the withheld grant", host.recv_count[0] == host.frozen_grant[0] && host.credit_violations == 0);
        host.release_credits();
        wait_drained(400);
        check("segments resume after the grant returns", seen[1] == exp_count[1] && bad[1] == 0);

        mark = fresh_events;
        host.reset_model();
        wait_link(800);
        #3000;
        check("host fresh start reported by the NIC", fresh_events > mark);
        exp_count[0] = 0; seen[0] = 0;
        for (message = 0; message < 4; message = message + 1)
            host_message(message, 500, 700 + message);
        wait_drained(200);
        check("traffic after the fresh start", seen[0] == exp_count[0] && bad[0] == 0);

        // The host end is held in reset for longer than the NIC's TS_HOLD after both
        // ends have moved their sequence numbers.
        for (message = 0; message < 6; message = message + 1)
            host_message(message % 4, 700, 800 + message);
        for (message = 0; message < 20; message = message + 1)
            queue_segment(820 + message, 60);
        tx_limit = exp_count[1];
        wait_drained(200);
        mark = fresh_events;
        $display("before the long host reset: NIC next_seq %0d, expected %0d", nic.core.tx_link.next_seq,
                 nic.core.rx_link.expected);
        host_rst = !$test$plusargs("break_reset");
        #100000;
        host_rst = 0;
        exp_count[0] = 0; seen[0] = 0;
        wait_link(800);
        #3000;
        check("host reset past TS_HOLD ends in a fresh start", fresh_events > mark && host_up && nic_up);
        for (message = 0; message < 4; message = message + 1)
            host_message(message, 600, 850 + message);
        for (message = 0; message < 10; message = message + 1)
            queue_segment(860 + message, 100);
        tx_limit = exp_count[1];
        wait_drained(200);
        check("packets both ways after the long host reset", seen[0] == exp_count[0] && seen[1] == exp_count[1] &&
              bad[0] == 0 && bad[1] == 0);

        // Engine reset of the NIC in mid-traffic. What was in flight may be lost, so the
        // scoreboards restart once the host end has nothing left to send.
        mark = fresh_events;
        message = host.fresh_starts_seen;
        fork
            begin : engine_reset_traffic
                integer count;
                for (count = 0; count < 8; count = count + 1)
                    host_message(count % 4, 900, 900 + count);
            end
            begin
                for (mark_segment = 0; mark_segment < 20; mark_segment = mark_segment + 1)
                    queue_segment(920 + mark_segment, 150);
                tx_limit = exp_count[1];
            end
            begin
                #20000;
                if (!$test$plusargs("break_engine"))
                    rst_engine = 1;
                #100;
                rst_engine = 0;
            end
        join
        wait_link(800);
        wait_quiet(400);
        check("engine reset ends in a fresh start begun by the NIC", fresh_events > mark &&
              host.fresh_starts_seen > message && host_up && nic_up);
        exp_count[0] = 0; seen[0] = 0; exp_count[1] = 0; seen[1] = 0;
        tx_packet = 0; tx_limit = 0;
        for (message = 0; message < 4; message = message + 1)
            host_message(message, 800, 950 + message);
        wait_drained(200);
        check("host traffic after the engine reset", seen[0] == exp_count[0] && bad[0] == 0);
        host.withhold_credits(16'h0001);
        mark = host.frozen_grant[0] - host.recv_count[0];
        for (message = 0; message < 80; message = message + 1)
            queue_segment(960 + message, 10);
        tx_limit = exp_count[1];
        #200000;
        $display("withheld room %0d, received %0d of %0d, violations %0d", mark, seen[1], exp_count[1],
                 host.credit_violations);
        check("NIC stops at the withheld grant after the engine reset",
              host.recv_count[0] == host.frozen_grant[0] && host.credit_violations == 0 && seen[1] == mark);
        if (!$test$plusargs("break_release"))
            host.release_credits();
        wait_drained(400);
        check("segments resume after the engine reset", seen[1] == exp_count[1] && bad[1] == 0);

        $display("headers at a packet check %0d, write collisions %0d", close_headers, write_collisions);
        check("final and stream words never meet at the receive buffer", close_headers > 0 && write_collisions == 0);
        check("no credit violation or protocol error at the host model",
              host.credit_violations == 0 && host.protocol_errors == 0);
        $display("host: sent %0d received %0d replayed %0d timeouts %0d naks %0d/%0d retrains %0d crc %0d",
                 host.packets_sent, host.packets_received, host.replayed_packets, host.timeout_replays,
                 host.naks_sent, host.naks_received, host.retrains, host.crc_errors_seen);
        $display("nic: retrains %0d crc errors %0d discarded %0d", retrains, crc_errors, discarded);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #4_000_000;
        $display("FAIL time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
