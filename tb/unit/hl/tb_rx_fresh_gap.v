`timescale 1ns / 1ps

module tb_rx_fresh_gap;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*80-1:0] name;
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
    wire [3:0]  fresh_count;
    wire [15:0] crc_errors;

    hl_rx_link dut (
        .clk(clk), .rst(rst), .locked(1'b1), .beat(beat), .restart(restart),
        .buffer_valid(buffer_valid), .buffer_ready(1'b1), .buffer_data(buffer_data),
        .buffer_level(11'd0), .clear_request(2'd0),
        .rx_locked(), .peer_training(), .ready_ok(), .cleared_ok(), .clear_done(),
        .restart_count(), .fresh_count(fresh_count), .peer_ready_seq(), .peer_ack(), .peer_nak_count(),
        .peer_nak_seq(), .expected(expected), .nak_count(nak_count),
        .host_credit(), .host_credit_valid(), .crc_errors(crc_errors)
    );

    // BUFFER WATCH
    integer packets_ok = 0;
    integer packets_bad = 0;
    integer restarts = 0;

    always @(posedge clk) begin
        if (buffer_valid && buffer_data[64]) begin
            if (buffer_data[65])
                packets_ok = packets_ok + 1;
            else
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

    function [39:0] ready_beat;
        input fresh;
        input cleared;
        reg [31:0] fields;
        begin
            fields = {13'd0, cleared, 1'b1, fresh, 8'd0, 8'hA5};
            ready_beat = {crc8(fields), fields};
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

    // LINK IN RUN WITH HISTORY
    // Three packets are taken first, so a missing clear shows as a nonzero
    // expected sequence.
    task start_link;
        integer n;
        begin
            @(negedge clk);
            rst  = 1'b1;
            beat = idle_beat(0);
            repeat (4) @(negedge clk);
            rst = 1'b0;
            send_idle(8);
            send_beat(ready_beat(1'b0, 1'b1));
            send_beat(ready_beat(1'b0, 1'b1));
            send_idle(8);
            for (n = 0; n < 3; n = n + 1) begin
                send_packet(n, 40);
                send_idle(5);
            end
            send_idle(8);
        end
    endtask

    // PACKETS AFTER THE FRESH START
    // Each packet is judged by its effect: taken (written with ok = 1 and the
    // expected sequence moved on), NAKed, or dropped without either.
    integer taken;

    task packet_after_fresh;
        input [7:0] seq;
        input [8*40-1:0] name;
        integer ok_before;
        reg [7:0] expected_before;
        reg [3:0] naks_before;
        begin
            ok_before       = packets_ok;
            expected_before = expected;
            naks_before     = nak_count;
            send_packet(seq, 40);
            send_idle(8);
            $display("%t %0s: seq %0d sent, expected %0d -> %0d, %0s", $time, name, seq, expected_before, expected,
                     packets_ok == ok_before + 1 && expected == expected_before + 8'd1 ? "taken" :
                     nak_count != naks_before ? "NAKed" : "dropped");
            if (packets_ok == ok_before + 1 && expected == seq + 8'd1 && nak_count == naks_before)
                taken = taken + 1;
        end
    endtask

    // FRESH START AFTER A GOOD TRAILER
    // The packet at the expected sequence (3) ends, then delay beats outside
    // the packet are sent, then the fresh ready beats, then packets 0 to 2 as a
    // fresh peer numbers them.
    task fresh_after_trailer;
        input integer delay;                  // idle beats between the trailer and the first fresh RDY
        input integer fresh_beats;
        input [8*40-1:0] name;
        integer ok_before;
        reg [3:0] fresh_before;
        reg [3:0] naks_before;
        reg [7:0] expected_after_fresh;
        begin
            start_link;
            ok_before    = packets_ok;
            fresh_before = fresh_count;
            naks_before  = nak_count;

            send_packet(8'd3, 40);
            send_idle(delay);
            repeat (fresh_beats)
                send_beat(ready_beat(1'b1, 1'b0));
            send_idle(8);
            expected_after_fresh = expected;
            $display("%t %0s: RDY fresh %0d beat(s) after the trailer, %0d fresh beat(s), expected after the fresh start %0d, fresh starts %0d, packet 3 written ok %0d",
                     $time, name, delay + 1, fresh_beats, expected, fresh_count - fresh_before, packets_ok - ok_before);

            taken = 0;
            packet_after_fresh(8'd0, name);
            packet_after_fresh(8'd1, name);
            packet_after_fresh(8'd2, name);
            $display("%t %0s: %0d of 3 packets taken, NAK requests %0d, restarts %0d, CRC errors %0d", $time, name,
                     taken, nak_count - naks_before, restarts, crc_errors);

            check(fresh_count == fresh_before + 4'd1, {name, ": one fresh start counted"});
            check(expected_after_fresh == 8'd0, {name, ": expected sequence 0 after the fresh start"});
            check(taken == 3, {name, ": packets 0, 1 and 2 taken after the fresh start"});
            check(nak_count == naks_before && restarts == 0 && crc_errors == 0, {name, ": no NAK, restart or CRC error"});
        end
    endtask

    // SEQUENCE
    integer failed_before;
    integer gap_failures;

    initial begin
        beat = idle_beat(0);
        #20;

        failed_before = failed;
        fresh_after_trailer(0, 1, "fresh RDY in the gap beat");
        gap_failures = failed - failed_before;

        fresh_after_trailer(1, 1, "fresh RDY one beat later");
        fresh_after_trailer(0, 16, "16 fresh RDY from the gap beat");

        if (gap_failures != 0)
            $display("FAULT a fresh RDY in the gap beat after a good trailer leaves the expected sequence off 0");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
