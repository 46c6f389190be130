`timescale 1ns / 1ps

// Copies of an accepted packet sent again to hl_rx_link at fabric beats.
module tb_rx_duplicate;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*72-1:0] name;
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

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = !clk;

    reg  [39:0] beat;
    wire        restart, buffer_valid;
    wire [65:0] buffer_data;
    wire [7:0]  expected;
    wire [3:0]  nak_count;
    wire [15:0] crc_errors;

    hl_rx_link dut (
        .clk(clk), .rst(rst), .locked(1'b1), .beat(beat), .restart(restart),
        .buffer_valid(buffer_valid), .buffer_ready(1'b1), .buffer_data(buffer_data),
        .buffer_level(11'd0), .clear_request(2'd0),
        .rx_locked(), .peer_training(), .ready_ok(), .cleared_ok(), .clear_done(),
        .restart_count(), .fresh_count(), .peer_ready_seq(), .peer_ack(), .peer_nak_count(),
        .peer_nak_seq(), .expected(expected), .nak_count(nak_count),
        .host_credit(), .host_credit_valid(), .crc_errors(crc_errors)
    );

    // BUFFER WATCH
    integer words = 0;
    integer packets_ok = 0;
    integer packets_bad = 0;
    integer restarts = 0;

    always @(posedge clk) begin
        if (buffer_valid) begin
            words = words + 1;
            if (buffer_data[64] && buffer_data[65])
                packets_ok = packets_ok + 1;
            else if (buffer_data[64])
                packets_bad = packets_bad + 1;
        end
        if (restart)
            restarts = restarts + 1;
    end

    // BEATS
    function [7:0] crc8;
        input [31:0] bytes;
        integer i;
        integer j;
        reg [7:0] value;
        begin
            value = 8'h00;
            for (i = 0; i < 4; i = i + 1) begin
                value = value ^ bytes[8*i +: 8];
                for (j = 0; j < 8; j = j + 1)
                    value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
            end
            crc8 = value;
        end
    endfunction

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

    function [7:0] payload_byte;
        input [7:0]   seq;
        input integer index;
        begin
            payload_byte = seq * 8'd29 + index[7:0] * 8'd3 + 8'd1;
        end
    endfunction

    // credit index 15 is ignored by the receiver
    function [39:0] idle_beat;
        input dummy;
        begin
            idle_beat = {crc8({8'd0, 12'd0, 4'd15, 8'h3C}), 8'd0, 12'd0, 4'd15, 8'h3C};
        end
    endfunction

    task send_beat;
        input [39:0] value;
        begin
            @(negedge clk);
            beat = value;
        end
    endtask

    task send_idle;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                send_beat(idle_beat(0));
        end
    endtask

    task send_ready_cleared;
        reg [31:0] fields;
        begin
            fields = {13'd0, 1'b1, 1'b1, 1'b0, 8'd0, 8'hA5};
            send_beat({crc8(fields), fields});
        end
    endtask

    // PAYLOAD packet of port 0, with ack 0 and a good trailer
    task send_packet;
        input [7:0]   seq;
        input integer length;
        reg [39:0] header;
        reg [39:0] data;
        reg [31:0] crc;
        integer i;
        integer k;
        begin
            header = {5'd0, 2'd0, length[8:0], 8'd0, seq, 8'h41};
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 5; i = i + 1)
                crc = crc_byte(crc, header[8*i +: 8]);
            send_beat(header);
            for (i = 0; i < length; i = i + 5) begin
                data = 40'd0;
                for (k = 0; k < 5; k = k + 1)
                    if (i + k < length) begin
                        data[8*k +: 8] = payload_byte(seq, i + k);
                        crc = crc_byte(crc, payload_byte(seq, i + k));
                    end
                send_beat(data);
            end
            send_beat({8'hC3, ~crc});
        end
    endtask

    // ACCEPTED PACKET AND ITS COPY
    // A packet at the expected sequence is followed by gap idle beats and then
    // by the same packet again. The copy lies one behind the expected sequence
    // once the first is taken, so it must be dropped silently.
    reg [7:0] next_seq = 8'd0;

    task copy_after_gap;
        input integer gap;
        input integer length;
        input [8*40-1:0] name;
        integer words_before;
        integer ok_before;
        integer bad_before;
        integer restarts_before;
        reg [3:0]  naks_before;
        reg [15:0] crc_before;
        begin
            words_before    = words;
            ok_before       = packets_ok;
            bad_before      = packets_bad;
            restarts_before = restarts;
            naks_before     = nak_count;
            crc_before      = crc_errors;

            send_packet(next_seq, length);
            send_idle(gap);
            send_packet(next_seq, length);
            send_idle(12);

            $display("%t %0s: expected %0d, NAK requests %0d, packets %0d ok %0d cut, words %0d", $time, name,
                     expected, nak_count - naks_before, packets_ok - ok_before, packets_bad - bad_before,
                     words - words_before);
            check(nak_count == naks_before, {name, ": no NAK"});
            check(restarts == restarts_before && crc_errors == crc_before, {name, ": no retrain, no CRC error"});
            check(expected == next_seq + 8'd1, {name, ": expected sequence moves on once"});
            check(packets_ok == ok_before + 1 && packets_bad == bad_before
                  && words == words_before + 1 + (length + 7) / 8, {name, ": packet written once"});

            next_seq = next_seq + 8'd1;
        end
    endtask

    // SEQUENCE
    integer gap;

    initial begin
        beat = idle_beat(0);
        #20;
        @(negedge clk);
        rst = 1'b0;
        send_idle(8);
        send_ready_cleared;
        send_ready_cleared;
        send_idle(8);

        // in-order packets first, so the copies meet a receiver with history
        send_packet(next_seq, 40);
        send_idle(1);
        next_seq = next_seq + 8'd1;
        send_packet(next_seq, 13);
        send_idle(6);
        next_seq = next_seq + 8'd1;
        check(expected == 8'd2 && nak_count == 4'd0 && packets_ok == 2 && restarts == 0, "in-order packets taken");

        copy_after_gap(1, 40, "copy after one gap beat");
        copy_after_gap(1, 3, "short copy after one gap beat");
        for (gap = 2; gap <= 6; gap = gap + 1)
            copy_after_gap(gap, 40, gap == 2 ? "copy after two gap beats" :
                                    gap == 3 ? "copy after three gap beats" :
                                    gap == 4 ? "copy after four gap beats" :
                                    gap == 5 ? "copy after five gap beats" : "copy after six gap beats");

        // the next new packet is still taken without a NAK
        send_packet(next_seq, 20);
        send_idle(12);
        check(expected == next_seq + 8'd1 && restarts == 0, "next packet after the copies taken");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
