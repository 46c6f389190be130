`timescale 1ns / 1ps

// Two host links back to back through the ECP5 primitive models.
module tb_host_link;

    localparam TAPS = 96;
    localparam DWELL = 16;
    localparam TS_HOLD = 10000;
    localparam PACKETS = 300;
    localparam MORE_PACKETS = 450;
    localparam FRESH_PACKETS = 20;      // small, so the old expected sequence lies in the peer's window
    localparam AFTER_RESET = 60;

    integer packet_limit_a = PACKETS;
    integer packet_limit_b = PACKETS;

    real    bit_time = 2.5;         // wire faults last longer than one bit
    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("%t PASS %0s", $time, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL %0s", $time, name);
            end
        end
    endtask

    // CLOCKS
    reg eclk_a = 1'b0;
    reg eclk_b = 1'b0;
    reg clk_engine_a = 1'b0;
    reg clk_engine_b = 1'b0;

    always #2.000 eclk_a = !eclk_a;
    always #2.001 eclk_b = !eclk_b;
    always #6.000 clk_engine_a = !clk_engine_a;
    always #6.150 clk_engine_b = !clk_engine_b;

    reg rst_link_a = 1'b0;
    reg rst_link_b = 1'b0;
    reg rst_engine_a = 1'b0;
    reg rst_engine_b = 1'b0;

    // WIRES WITH SKEW
    // Lane delays spread over two beats and fractions of a bit.
    wire       a_htx_clk, b_htx_clk;
    wire [9:0] a_htx_data, b_htx_data;
    reg        b_hrx_clk = 1'b0, a_hrx_clk = 1'b0;
    reg  [9:0] b_hrx_data = 10'd0, a_hrx_data = 10'd0;
    reg  [9:0] corrupt_ab = 10'd0;
    reg        stop_clock_ab = 1'b0;
    reg        stop_clock_ba = 1'b0;
    reg  [9:0] corrupt_ba = 10'd0;

    real skew_ab [0:9];
    real skew_ba [0:9];

    initial begin
        skew_ab[0] = 0.3;  skew_ab[1] = 1.1;  skew_ab[2] = 2.5;  skew_ab[3] = 8.7;  skew_ab[4] = 0.9;
        skew_ab[5] = 16.2; skew_ab[6] = 3.3;  skew_ab[7] = 5.0;  skew_ab[8] = 0.6;  skew_ab[9] = 12.4;
        skew_ba[0] = 7.1;  skew_ba[1] = 0.2;  skew_ba[2] = 0.8;  skew_ba[3] = 1.7;  skew_ba[4] = 13.9;
        skew_ba[5] = 4.4;  skew_ba[6] = 0.5;  skew_ba[7] = 9.6;  skew_ba[8] = 2.2;  skew_ba[9] = 6.1;
    end

    always @(a_htx_clk or stop_clock_ab) b_hrx_clk <= #0.4 a_htx_clk && !stop_clock_ab;
    always @(b_htx_clk or stop_clock_ba) a_hrx_clk <= #0.7 b_htx_clk && !stop_clock_ba;

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : wire_lane
            always @(a_htx_data[lane] or corrupt_ab[lane])
                b_hrx_data[lane] <= #(skew_ab[lane]) a_htx_data[lane] ^ corrupt_ab[lane];
            always @(b_htx_data[lane] or corrupt_ba[lane])
                a_hrx_data[lane] <= #(skew_ba[lane]) b_htx_data[lane] ^ corrupt_ba[lane];
        end
    endgenerate

    // NIC SIDE (A) AND CONTROLLER SIDE (B)
    reg  [119:0] grant_a;
    reg  [119:0] grant_b;
    reg          enable_a = 1'b0;
    reg          enable_b = 1'b0;
    reg          soft_rx_a = 1'b0;
    reg          soft_tx_a = 1'b0;

    wire        a_tx_valid, a_tx_ready, a_tx_last, a_rx_valid, a_rx_ready, a_rx_last, a_rx_ok;
    wire [63:0] a_tx_data, a_rx_data;
    wire        b_tx_valid, b_tx_ready, b_tx_last, b_rx_valid, b_rx_ready, b_rx_last, b_rx_ok;
    wire [63:0] b_tx_data, b_rx_data;
    wire [35:0] a_host_grant, b_host_grant;
    wire        a_grant_valid, b_grant_valid, a_link_up, b_link_up, a_fresh, b_fresh;
    wire [15:0] a_retrains, b_retrains, a_crc_errors, b_crc_errors;

    host_link #(.TAPS(TAPS), .DWELL(DWELL), .TS_HOLD(TS_HOLD)) dut_a (
        .hrx_clk(a_hrx_clk), .hrx_data(a_hrx_data), .htx_clk(a_htx_clk), .htx_data(a_htx_data),
        .eclk_htx_src(eclk_a), .rst_link_async(rst_link_a), .clk_engine(clk_engine_a), .rst_engine(rst_engine_a),
        .hl_rx_valid(a_rx_valid), .hl_rx_ready(a_rx_ready), .hl_rx_data(a_rx_data), .hl_rx_last(a_rx_last),
        .hl_rx_ok(a_rx_ok),
        .hl_tx_valid(a_tx_valid), .hl_tx_ready(a_tx_ready), .hl_tx_data(a_tx_data), .hl_tx_last(a_tx_last),
        .nic_grant(grant_a), .host_grant(a_host_grant), .host_grant_valid(a_grant_valid),
        .link_up(a_link_up), .link_fresh_evt(a_fresh), .retrain_count(a_retrains),
        .crc_error_count(a_crc_errors), .soft_rst_tx_phy(soft_tx_a), .soft_rst_rx_phy(soft_rx_a)
    );

    host_link #(.TAPS(TAPS), .DWELL(DWELL), .TS_HOLD(TS_HOLD)) dut_b (
        .hrx_clk(b_hrx_clk), .hrx_data(b_hrx_data), .htx_clk(b_htx_clk), .htx_data(b_htx_data),
        .eclk_htx_src(eclk_b), .rst_link_async(rst_link_b), .clk_engine(clk_engine_b), .rst_engine(rst_engine_b),
        .hl_rx_valid(b_rx_valid), .hl_rx_ready(b_rx_ready), .hl_rx_data(b_rx_data), .hl_rx_last(b_rx_last),
        .hl_rx_ok(b_rx_ok),
        .hl_tx_valid(b_tx_valid), .hl_tx_ready(b_tx_ready), .hl_tx_data(b_tx_data), .hl_tx_last(b_tx_last),
        .nic_grant(grant_b), .host_grant(b_host_grant), .host_grant_valid(b_grant_valid),
        .link_up(b_link_up), .link_fresh_evt(b_fresh), .retrain_count(b_retrains),
        .crc_error_count(b_crc_errors), .soft_rst_tx_phy(1'b0), .soft_rst_rx_phy(1'b0)
    );

    // SEQUENCE TABLE WATCH
    hl_tb_table_watch table_watch_a (
        .clk(dut_a.core.tx_link.clk), .rst(dut_a.core.tx_link.rst), .clear(dut_a.core.tx_link.clear),
        .take(dut_a.core.tx_link.take), .writing(dut_a.core.tx_link.writing),
        .write_pointer(dut_a.core.tx_link.write_pointer), .commit(dut_a.core.tx_link.commit),
        .next_seq(dut_a.core.tx_link.next_seq), .una(dut_a.core.tx_link.una),
        .current_seq(dut_a.core.tx_link.current_seq), .send_state(dut_a.core.tx_link.send_state),
        .prepare_step(dut_a.core.tx_link.prepare_step), .send_start_q(dut_a.core.tx_link.send_start_q),
        .oldest_start(dut_a.core.tx_link.oldest_start)
    );

    hl_tb_table_watch table_watch_b (
        .clk(dut_b.core.tx_link.clk), .rst(dut_b.core.tx_link.rst), .clear(dut_b.core.tx_link.clear),
        .take(dut_b.core.tx_link.take), .writing(dut_b.core.tx_link.writing),
        .write_pointer(dut_b.core.tx_link.write_pointer), .commit(dut_b.core.tx_link.commit),
        .next_seq(dut_b.core.tx_link.next_seq), .una(dut_b.core.tx_link.una),
        .current_seq(dut_b.core.tx_link.current_seq), .send_state(dut_b.core.tx_link.send_state),
        .prepare_step(dut_b.core.tx_link.prepare_step), .send_start_q(dut_b.core.tx_link.send_start_q),
        .oldest_start(dut_b.core.tx_link.oldest_start)
    );

    // TRAFFIC
    wire [31:0] sent_a, sent_b, good_a, good_b, bad_a, bad_b, dropped_a, dropped_b, skipped_a, skipped_b;
    reg  [7:0]  epoch_a = 8'd0;
    reg  [7:0]  epoch_b = 8'd0;
    reg         gap_a = 1'b0;
    reg         gap_b = 1'b0;

    hl_tb_source #(.SEED(1), .TYPE_BASE(8'h61)) source_a (
        .clk(clk_engine_a), .rst(rst_engine_a), .enable(enable_a && sent_a < packet_limit_a), .epoch(epoch_a),
        .valid(a_tx_valid), .ready(a_tx_ready), .data(a_tx_data), .last(a_tx_last), .sent(sent_a)
    );

    hl_tb_sink #(.SEED(1), .TYPE_BASE(8'h61)) sink_b (
        .clk(clk_engine_b), .rst(rst_engine_b), .valid(b_rx_valid), .ready(b_rx_ready), .data(b_rx_data),
        .last(b_rx_last), .ok(b_rx_ok), .epoch(epoch_a), .gap_allowed(gap_b),
        .good(good_b), .bad(bad_b), .dropped(dropped_b), .skipped(skipped_b)
    );

    hl_tb_source #(.SEED(2), .TYPE_BASE(8'h41)) source_b (
        .clk(clk_engine_b), .rst(rst_engine_b), .enable(enable_b && sent_b < packet_limit_b), .epoch(epoch_b),
        .valid(b_tx_valid), .ready(b_tx_ready), .data(b_tx_data), .last(b_tx_last), .sent(sent_b)
    );

    hl_tb_sink #(.SEED(2), .TYPE_BASE(8'h41)) sink_a (
        .clk(clk_engine_a), .rst(rst_engine_a), .valid(a_rx_valid), .ready(a_rx_ready), .data(a_rx_data),
        .last(a_rx_last), .ok(a_rx_ok), .epoch(epoch_b), .gap_allowed(gap_a),
        .good(good_a), .bad(bad_a), .dropped(dropped_a), .skipped(skipped_a)
    );

    integer fresh_events_a = 0;
    integer fresh_events_b = 0;
    always @(posedge clk_engine_a)
        if (a_fresh)
            fresh_events_a = fresh_events_a + 1;
    always @(posedge clk_engine_b)
        if (b_fresh)
            fresh_events_b = fresh_events_b + 1;

    // A ready beat with a nonzero expected sequence and without the cleared bit,
    // taken by the controller side while it still sends fresh ready beats.
    integer stale_ready_seen = 0;
    always @(posedge dut_b.core.clk_hrx)
        if (dut_b.core.rx_link.control_now && dut_b.core.rx_link.is_ready && dut_b.core.rx_link.b[15:8] != 8'd0
            && !dut_b.core.rx_link.b[18] && dut_b.core.tx_link.link_state != 2'd2)
            stale_ready_seen = stale_ready_seen + 1;

    // WIRE CRC REFERENCE
    // Byte-serial CRC-32 of every packet the controller side decodes, against
    // the trailer on the wire.
    function [31:0] crc_byte;
        input [31:0] value;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = value;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ data[i]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    reg [31:0] reference_crc;
    integer    reference_left;
    integer    trailers_checked = 0;
    integer    trailers_wrong = 0;
    integer    j;

    always @(posedge dut_b.core.clk_hrx) begin
        if (dut_b.core.rx_link.header_now) begin
            reference_crc = 32'hFFFFFFFF;
            for (j = 0; j < 5; j = j + 1)
                reference_crc = crc_byte(reference_crc, dut_b.core.rx_link.b[8*j +: 8]);
            reference_left = dut_b.core.rx_link.b[32:24];
        end
        if (dut_b.core.rx_link.payload_now)
            for (j = 0; j < 5; j = j + 1)
                if (reference_left > 0) begin
                    reference_crc = crc_byte(reference_crc, dut_b.core.rx_link.b[8*j +: 8]);
                    reference_left = reference_left - 1;
                end
        if (dut_b.core.rx_link.trailer_now) begin
            trailers_checked = trailers_checked + 1;
            if (~reference_crc != dut_b.core.rx_link.b[31:0])
                trailers_wrong = trailers_wrong + 1;
        end
    end

    // REPLAY TIMER EVENTS
    integer timer_replays = 0;

    always @(posedge dut_a.core.clk_htx)
        if (dut_a.core.tx_link.link_state == 2'd2 && dut_a.core.tx_link.una != dut_a.core.tx_link.next_seq
            && dut_a.core.tx_link.replay_timer == 13'd4095)
            timer_replays = timer_replays + 1;

    // HELPERS
    task wait_link;
        input integer limit_us;
        integer t;
        begin
            t = 0;
            while (!(a_link_up && b_link_up) && t < limit_us * 10) begin
                #100;
                t = t + 1;
            end
        end
    endtask

    task wait_link_down;
        input integer limit_us;
        integer t;
        begin
            t = 0;
            while ((a_link_up || b_link_up) && t < limit_us * 10) begin
                #100;
                t = t + 1;
            end
        end
    endtask

    task wait_delivered;
        input [31:0] count;
        input integer limit_us;
        integer t;
        begin
            t = 0;
            while (!(good_a >= count && good_b >= count) && t < limit_us * 10) begin
                #100;
                t = t + 1;
            end
        end
    endtask

    // Waits until the controller side is receiving a long payload, so a wire
    // fault now lands inside it.
    task wait_payload_b;
        begin
            @(posedge dut_b.rx_phy.clk_hrx);
            while (dut_b.core.rx_link.framing != 2'd2 || dut_b.core.rx_link.bytes_after + 9'd5 < 9'd150)
                @(posedge dut_b.rx_phy.clk_hrx);
        end
    endtask

    task wait_counts;
        input [31:0] count_a;
        input [31:0] count_b;
        input integer limit_us;
        integer t;
        begin
            t = 0;
            while (!(good_a >= count_a && good_b >= count_b) && t < limit_us * 10) begin
                #100;
                t = t + 1;
            end
        end
    endtask

    reg [3:0]  nak_hold;
    reg [15:0] retrains_before;
    reg [15:0] crc_before;
    integer    good_before;
    integer    good_before_a;
    integer    fresh_a_before;
    integer    fresh_b_before;
    integer    credits_cleared = 0;

    always @(posedge dut_a.core.clk_hrx)
        if (dut_a.core.rx_link.host_credit_valid == 3'd0)
            credits_cleared = 1;

    task wait_fresh_a;
        input integer previous;
        input integer limit_us;
        integer t;
        begin
            t = 0;
            while (fresh_events_a == previous && t < limit_us * 10) begin
                #100;
                t = t + 1;
            end
        end
    endtask

    // SEQUENCE
    initial begin
        grant_a = {10{12'd0}};
        grant_b = {10{12'd0}};
        grant_a[11:0] = 12'd128; grant_a[23:12] = 12'd129; grant_a[35:24] = 12'd130;
        grant_b[11:0] = 12'd300; grant_b[23:12] = 12'd301; grant_b[35:24] = 12'd302;

        #1;
        rst_link_a   = 1'b1;
        rst_link_b   = 1'b1;
        rst_engine_a = 1'b1;
        rst_engine_b = 1'b1;
        #50;
        rst_link_a = 1'b0;
        rst_link_b = 1'b0;
        #30;
        rst_engine_a = 1'b0;
        rst_engine_b = 1'b0;

        // Training from reset
        wait_link(400);
        check(a_link_up && b_link_up, "link up after reset");
        #1000;
        check(fresh_events_a == 1, "power-up fresh start reported");
        #2000;
        check(b_grant_valid && b_host_grant == grant_a[35:0], "controller sees NIC credits");
        check(a_grant_valid && a_host_grant == grant_b[35:0], "NIC sees controller credits");

        // Traffic both ways
        enable_a = 1'b1;
        enable_b = 1'b1;
        wait_delivered(60, 200);
        check(good_a >= 60 && good_b >= 60 && bad_a == 0 && bad_b == 0, "packets both ways");

        // Payload bit error and replay
        crc_before = b_crc_errors;
        good_before = good_b;
        wait_payload_b;
        corrupt_ab[2] = 1'b1;
        #(bit_time);
        corrupt_ab[2] = 1'b0;
        wait_delivered(good_before + 20, 200);
        check(b_crc_errors == crc_before + 16'd1, "CRC error counted");
        check(b_link_up && bad_b == 0 && good_b >= good_before + 20, "replay after CRC error");

        // Retrain in the middle of a packet
        retrains_before = a_retrains;
        good_before = good_b;
        wait_payload_b;
        corrupt_ab[5] = 1'b1;
        #1000;
        corrupt_ab[5] = 1'b0;
        wait_link_down(50);
        check(!a_link_up && !b_link_up, "link drops on a framing error");
        wait_link(600);
        wait_delivered(good_before + 40, 400);
        check(a_retrains > retrains_before && b_retrains > 0, "retrain counted");
        check(good_b >= good_before + 40 && bad_b == 0 && bad_a == 0, "retrain mid-packet loses nothing");

        // Receive physical layer reset by register
        retrains_before = a_retrains;
        @(posedge clk_engine_a) soft_rx_a = 1'b1;
        @(posedge clk_engine_a) soft_rx_a = 1'b0;
        #2000;
        wait_link(600);
        grant_a[11:0] = 12'd777;
        grant_b[23:12] = 12'd555;
        wait_delivered(PACKETS, 600);
        #2000;
        check(a_retrains > retrains_before && a_link_up, "receive PHY reset retrains");
        check(b_host_grant[11:0] == 12'd777 && a_host_grant[23:12] == 12'd555, "credit updates");
        check(good_a == PACKETS && good_b == PACKETS && bad_a == 0 && bad_b == 0,
              "all packets once and in order, sequence wrapped");
        check(trailers_checked > PACKETS && trailers_wrong == b_crc_errors,
              "trailer CRC matches a byte-serial reference");

        // Lost NAK, recovered by the replay timer
        packet_limit_a = MORE_PACKETS;
        packet_limit_b = MORE_PACKETS;
        good_before = good_b;
        crc_before = b_crc_errors;
        nak_hold = dut_b.core.rx_link.nak_count;
        force dut_b.core.rx_link.nak_count = nak_hold;
        wait_payload_b;
        corrupt_ab[4] = 1'b1;
        #(bit_time);
        corrupt_ab[4] = 1'b0;
        wait_delivered(good_before + 20, 300);
        release dut_b.core.rx_link.nak_count;
        $display("%t crc errors %0d -> %0d, timer replays %0d, delivered %0d -> %0d", $time, crc_before,
                 b_crc_errors, timer_replays, good_before, good_b);
        check(b_crc_errors > crc_before && timer_replays > 0 && good_b >= good_before + 20 && bad_b == 0,
              "replay timer recovers a lost NAK");

        // Transmit physical layer reset by register
        retrains_before = b_retrains;
        good_before = good_b;
        @(posedge clk_engine_a) soft_tx_a = 1'b1;
        @(posedge clk_engine_a) soft_tx_a = 1'b0;
        wait_link_down(50);
        wait_link(600);
        wait_delivered(good_before + 20, 400);
        check(b_retrains > retrains_before && good_b >= good_before + 20 && bad_b == 0,
              "transmit PHY reset retrains without loss");

        // Forwarded clock stops for 3 us
        retrains_before = b_retrains;
        good_before = good_b;
        stop_clock_ab = 1'b1;
        #3000;
        stop_clock_ab = 1'b0;
        wait_link_down(50);
        wait_link(600);
        wait_delivered(MORE_PACKETS, 600);
        #2000;
        check(b_retrains > retrains_before && good_a == MORE_PACKETS && good_b == MORE_PACKETS
              && bad_a == 0 && bad_b == 0, "stopped forwarded clock recovers without loss");

        // Fresh start of the controller side
        rst_link_b = 1'b1;
        #100;
        rst_link_b = 1'b0;
        #2000;
        check(!a_link_up || !a_grant_valid, "peer reset seen");
        wait_link(600);
        #3000;
        $display("%t fresh start events %0d, controller credits valid %b", $time, fresh_events_a, a_grant_valid);
        check(fresh_events_a == 2 && a_grant_valid, "fresh start reported");
        check(dut_a.core.tx_link.next_seq == 8'd0 && dut_a.core.tx_link.una == 8'd0, "fresh start clears sequence");

        // Traffic after the fresh start
        packet_limit_a = MORE_PACKETS + FRESH_PACKETS;
        packet_limit_b = MORE_PACKETS + FRESH_PACKETS;
        wait_delivered(MORE_PACKETS + FRESH_PACKETS, 200);
        check(good_a == MORE_PACKETS + FRESH_PACKETS && good_b == MORE_PACKETS + FRESH_PACKETS
              && bad_a == 0 && bad_b == 0, "packets after the fresh start");

        // Controller side reset alone for longer than TS_HOLD, with packets queued on
        // its side. Its clock toward the NIC side returns later, so the NIC side locks
        // second and sends ready beats with its old expected sequence while the
        // controller side still holds training. The NIC side queues its packets only
        // once the link is back, because its retry buffer is dropped at the fresh start.
        fresh_a_before = fresh_events_a;
        rst_link_b = 1'b1;
        stop_clock_ba = 1'b1;
        packet_limit_b = MORE_PACKETS + FRESH_PACKETS + AFTER_RESET;
        #(TS_HOLD * 8 + 20000);
        rst_link_b = 1'b0;
        #15000;
        stop_clock_ba = 1'b0;
        wait_link(600);
        packet_limit_a = MORE_PACKETS + FRESH_PACKETS + AFTER_RESET;
        wait_delivered(MORE_PACKETS + FRESH_PACKETS + AFTER_RESET, 300);
        $display("%t stale ready beats at the controller side %0d, next_seq %0d, delivered %0d/%0d", $time,
                 stale_ready_seen, dut_b.core.tx_link.next_seq, good_a, good_b);
        check(stale_ready_seen > 0 && fresh_events_a > fresh_a_before,
              "reset side sees the old ready sequence");
        check(a_link_up && b_link_up && good_a == MORE_PACKETS + FRESH_PACKETS + AFTER_RESET
              && good_b == MORE_PACKETS + FRESH_PACKETS + AFTER_RESET && bad_a == 0 && bad_b == 0,
              "one side reset past TS_HOLD, link returns and carries packets");

        // Engine reset of the NIC side in mid-traffic. Packets in flight may be lost,
        // so both sinks may skip ahead until the streams are placed again.
        fresh_a_before = fresh_events_a;
        fresh_b_before = fresh_events_b;
        retrains_before = b_retrains;
        packet_limit_a = 1000000;
        packet_limit_b = 1000000;
        good_before = good_b;
        wait_delivered(good_before + 10, 100);
        wait_payload_b;
        gap_a = 1'b1;
        gap_b = 1'b1;
        credits_cleared = 0;
        rst_engine_a = 1'b1;
        epoch_a = 8'd1;
        #100;
        rst_engine_a = 1'b0;
        wait_fresh_a(fresh_a_before, 100);
        wait_link(100);
        #5000;
        good_before = good_b;
        good_before_a = good_a;
        wait_counts(good_before_a + 40, good_before + 40, 200);
        gap_a = 1'b0;
        gap_b = 1'b0;
        $display("%t engine reset: fresh events %0d/%0d, skipped %0d/%0d, dropped %0d/%0d", $time,
                 fresh_events_a - fresh_a_before, fresh_events_b - fresh_b_before, skipped_a, skipped_b,
                 dropped_a, dropped_b);
        check(fresh_events_a == fresh_a_before + 1 && fresh_events_b == fresh_b_before + 1
              && b_retrains > retrains_before, "engine reset ends in a fresh start from the NIC side");
        $display("%t credits cleared %0d, valid %b %b, NIC sees %h, controller sees %h", $time, credits_cleared,
                 a_grant_valid, b_grant_valid, a_host_grant, b_host_grant);
        check(credits_cleared && a_grant_valid && a_host_grant == grant_b[35:0] && b_grant_valid
              && b_host_grant == grant_a[35:0], "credits cleared at the engine reset and sent again");
        good_before = good_b;
        good_before_a = good_a;
        wait_counts(good_before_a + 40, good_before + 40, 200);
        check(a_link_up && b_link_up && good_a >= good_before_a + 40 && good_b >= good_before + 40
              && bad_a == 0 && bad_b == 0, "traffic in order after the engine reset");

        $display("%t sequence table reads: send %0d/%0d, oldest %0d/%0d, stale %0d/%0d", $time,
                 table_watch_a.send_reads, table_watch_b.send_reads, table_watch_a.oldest_reads,
                 table_watch_b.oldest_reads, table_watch_a.stale, table_watch_b.stale);
        check(table_watch_a.stale == 0 && table_watch_b.stale == 0 && table_watch_a.send_reads > PACKETS
              && table_watch_b.send_reads > PACKETS && table_watch_a.oldest_reads > 0
              && table_watch_b.oldest_reads > 0, "sequence table gives current starts");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #9_000_000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

// Checks the starts read from hl_tx_link's sequence table against the starts seen on the write side.
module hl_tb_table_watch (
    input wire       clk,
    input wire       rst,
    input wire       clear,
    input wire       take,
    input wire       writing,
    input wire [9:0] write_pointer,
    input wire       commit,
    input wire [7:0] next_seq,
    input wire [7:0] una,
    input wire [7:0] current_seq,
    input wire [1:0] send_state,
    input wire [2:0] prepare_step,
    input wire [9:0] send_start_q,
    input wire [9:0] oldest_start
);

    localparam [1:0] PREPARE = 2'd1;

    reg [9:0] start [0:255];
    reg       known [0:255];
    reg [9:0] first_word;
    reg [7:0] una_1 = 8'd0;
    reg [7:0] una_2 = 8'd0;
    integer   quiet = 0;
    integer   send_reads = 0;
    integer   oldest_reads = 0;
    integer   stale = 0;
    integer   i;

    initial
        for (i = 0; i < 256; i = i + 1)
            known[i] = 1'b0;

    // Signals are sampled as they were in the cycle before the edge.
    always @(posedge clk) begin
        if (rst || clear) begin
            for (i = 0; i < 256; i = i + 1)
                known[i] = 1'b0;
            quiet = 0;
        end

        // HEADER FETCH
        if (!rst && send_state == PREPARE && prepare_step == 3'd0) begin
            send_reads = send_reads + 1;
            if (!known[current_seq] || send_start_q != start[current_seq]) begin
                stale = stale + 1;
                if (stale <= 5)
                    $display("%t %m: packet %0d fetched from %0d, stored at %0d", $time, current_seq, send_start_q,
                             known[current_seq] ? start[current_seq] : -1);
            end
        end

        // OLDEST START
        // Up to two cycles old is allowed, and any value just after a commit into an empty buffer.
        if (quiet > 0) begin
            quiet = quiet - 1;
        end else if (!rst && !clear && una != next_seq) begin
            oldest_reads = oldest_reads + 1;
            if (!(known[una_1] && oldest_start == start[una_1]) && !(known[una_2] && oldest_start == start[una_2])) begin
                stale = stale + 1;
                if (stale <= 5)
                    $display("%t %m: oldest start %0d, packet %0d stored at %0d, packet %0d at %0d", $time,
                             oldest_start, una_1, known[una_1] ? start[una_1] : -1, una_2,
                             known[una_2] ? start[una_2] : -1);
            end
        end
        una_2 <= una_1;
        una_1 <= una;

        // STORED STARTS
        if (take && !writing)
            first_word <= write_pointer;
        if (commit && !rst) begin
            start[clear ? 8'd0 : next_seq] = first_word;
            known[clear ? 8'd0 : next_seq] = 1'b1;
            if (una == next_seq || clear)
                quiet = 2;
        end
    end

endmodule
