`timescale 1ns / 1ps

// The NIC's link layer against a beat-level controller that restarts it at swept times.
module tb_fresh_restart;

    localparam TS_HOLD = 256;
    localparam FILL = 16;               // packets queued before each restart
    localparam BACK = 28;               // first restart this many beats before a trailer
    localparam AFTER = 8;               // packets queued after a fresh start
    parameter FRESH_SWEEPS = 32;
    parameter LEAVE_SWEEPS = 32;
    parameter TRAIN_SWEEPS = 32;
    parameter ENGINE_SWEEPS = 16;
    localparam WAIT_LIMIT = 40000;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*96-1:0] name;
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
    reg clk_hrx = 1'b0;
    reg clk_htx = 1'b0;
    reg clk_engine = 1'b0;

    always #4.000 clk_hrx = !clk_hrx;
    always #4.003 clk_htx = !clk_htx;
    always #6.000 clk_engine = !clk_engine;

    reg rst_link = 1'b1;
    reg rst_engine = 1'b1;

    localparam [39:0] TS_FILL   = 40'h1111111111;
    localparam [39:0] TS_MARKER = 40'hEEEEEEEEEE;

    // NIC LINK LAYER
    reg  [39:0]  rx_raw = TS_FILL;
    wire [39:0]  tx_beat;
    reg  [119:0] nic_grant;
    wire         tx_valid, tx_ready, tx_last;
    wire [63:0]  tx_data;
    wire         link_fresh_evt;

    hl_core #(.TAPS(16), .DWELL(4), .TS_HOLD(TS_HOLD)) dut (
        .clk_hrx(clk_hrx), .clk_htx(clk_htx), .clk_engine(clk_engine), .rst_link_async(rst_link),
        .rst_engine(rst_engine), .rx_raw(rx_raw), .rx_delay_loadn(), .rx_delay_move(), .rx_align_slip(),
        .rx_phy_reset(), .rx_iddr_reset(), .tx_beat(tx_beat), .tx_phy_reset(),
        .hl_rx_valid(), .hl_rx_ready(1'b1), .hl_rx_data(), .hl_rx_last(), .hl_rx_ok(),
        .hl_tx_valid(tx_valid), .hl_tx_ready(tx_ready), .hl_tx_data(tx_data), .hl_tx_last(tx_last),
        .nic_grant(nic_grant), .host_grant(), .host_grant_valid(), .link_up(), .link_fresh_evt(link_fresh_evt),
        .seg_delivered(), .retrain_count(), .crc_error_count(), .soft_rst_tx_phy(1'b0), .soft_rst_rx_phy(1'b0)
    );

    // ENGINE SIDE
    reg        source_enable = 1'b0;
    reg  [7:0] epoch = 8'd0;
    integer    limit = 0;
    wire [31:0] sent;

    hl_tb_source #(.SEED(1), .TYPE_BASE(8'h61)) source (
        .clk(clk_engine), .rst(rst_engine), .enable(source_enable && sent < limit), .epoch(epoch),
        .valid(tx_valid), .ready(tx_ready), .data(tx_data), .last(tx_last), .sent(sent)
    );

    // Work queue grants. Each counter starts at its room and later gets some
    // returns, so a grant from before a fresh start is above the room.
    function [11:0] room_of;
        input integer index;
        begin
            room_of = index < 4 ? 12'd128 : index < 8 ? 12'd32 : index == 8 ? 12'd16 : 12'd1;
        end
    endfunction

    function [119:0] grants;
        input returned;
        integer i;
        begin
            for (i = 0; i < 10; i = i + 1)
                grants[12*i +: 12] = room_of(i) + (returned ? (i < 4 ? 12'd12 : 12'd1) : 12'd0);
        end
    endfunction

    integer return_request = 0;
    integer return_done = 0;

    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            nic_grant <= grants(1'b0);
        end else if (link_fresh_evt) begin
            nic_grant <= grants(1'b0);
        end else if (return_request != return_done) begin
            nic_grant   <= grants(1'b1);
            return_done <= return_request;
        end
    end

    // BEAT CODING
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

    // Packet contents of the engine source
    function [8:0] length_of;
        input [31:0] n;
        begin
            if (n % 10 == 3)
                length_of = 9'd0;
            else if (n % 10 == 7)
                length_of = 9'd272;
            else
                length_of = (n * 37 + 11) % 290 + 1;
        end
    endfunction

    function [7:0] byte_of;
        input [31:0] n;
        input [7:0]  e;
        input [31:0] i;
        reg [31:0] tag;
        begin
            tag = {e, n[23:0]};
            byte_of = (i < 4) ? tag[8*i +: 8] : (n * 7 + i * 13 + 31 + length_of(n)) & 8'hFF;
        end
    endfunction

    // CONTROLLER STATE
    localparam [1:0] TRAIN = 2'd0,
                     READY = 2'd1,
                     RUN   = 2'd2;

    reg  [1:0] c_state = TRAIN;
    reg        c_fresh = 1'b1;
    reg        c_cleared = 1'b0;
    reg  [7:0] c_expected = 8'd0;
    reg  [7:0] c_epoch = 8'd0;
    integer    c_next_packet = 0;     // source number of the next packet to take
    integer    c_taken = 0;
    integer    c_wrong = 0;
    reg        nak_outstanding = 1'b0;
    integer    nak_requests = 0;

    // NIC BEATS
    // Decoded at the NIC's output as the controller's receiver would see them.
    reg  [1:0]  wire_phase = TRAIN;
    integer     run_entries = 0;
    integer     headers = 0;
    integer     nic_train_starts = 0;
    integer     nic_left_run = 0;
    integer     nic_fresh_starts = 0;
    integer     nic_ready_beats = 0;
    integer     nic_cleared_beats = 0;
    integer     cleared_pairs = 0;
    reg         nic_ready_ok = 1'b0;  // two RDY beats in a row since the last TS
    integer     ready_run = 0;
    integer     cleared_run = 0;
    reg         last_fresh = 1'b0;
    integer     odd_beats = 0;

    reg         in_packet = 1'b0;
    integer     bytes_due;
    reg  [31:0] wire_crc;
    reg  [7:0]  p_type;
    reg  [7:0]  p_seq;
    reg  [1:0]  p_port;
    reg  [8:0]  p_length;
    reg  [7:0]  p_bytes [0:511];
    integer     p_count;
    integer     judge_left = 0;       // packets after RUN entry still to judge

    // First packet after a return to RUN
    reg         watch_armed = 1'b0;
    reg         watching = 1'b0;
    reg         expect_zero = 1'b0;
    reg  [7:0]  expect_seq;
    integer     expect_packet;
    reg  [7:0]  expect_epoch;
    integer     first_checked = 0;
    integer     first_wrong = 0;
    reg         sweep_wrong = 1'b0;
    integer     replay_off = 0;       // first packet behind the RDY sequence
    reg         replay_off_sweep = 1'b0;
    integer     taken_at_entry = 0;
    reg  [8*24-1:0] case_name = "";
    integer     case_offset = 0;

    // Grants after a fresh start
    reg         grant_armed = 1'b0;
    reg         grant_window = 1'b0;
    reg  [9:0]  grant_seen;
    integer     grant_windows = 0;
    integer     grant_violations = 0;

    function packet_is;
        input [31:0] n;
        input [7:0]  e;
        integer i;
        begin
            packet_is = p_type == 8'h61 + n % 4 && p_port == (n[1:0] ^ n[3:2]) && p_length == length_of(n)
                        && p_count == p_length;
            for (i = 0; i < 512; i = i + 1)
                if (i < p_length && p_bytes[i] != byte_of(n, e, i))
                    packet_is = 1'b0;
        end
    endfunction

    task finish_packet;
        input good;                   // whole, with a matching trailer
        input cut;
        reg       right;
        reg [7:0] lead;
        begin
            in_packet = 1'b0;

            // The first two packets after RUN entry are judged, so that a stale
            // packet that happens to carry the replay sequence still shows. The
            // first may lie up to 63 packets behind the controller's expected
            // sequence (the NIC's una), never ahead of it, and after a fresh start
            // it must be 0. Whether it is exactly the RDY sequence is counted apart.
            if (judge_left > 0) begin
                lead = expect_seq - p_seq;
                if (judge_left == 2) begin
                    if (lead != 8'd0 && lead < 8'd64 && good && !replay_off_sweep) begin
                        replay_off_sweep = 1'b1;
                        replay_off = replay_off + 1;
                        if (replay_off <= 4)
                            $display("%t %0s at offset %0d: replay starts at %0d, the controller's RDY gave %0d", $time,
                                     case_name, case_offset, p_seq, expect_seq);
                    end
                    if (lead < (expect_zero ? 8'd1 : 8'd64)) begin
                        expect_seq    = p_seq;
                        expect_packet = expect_packet - lead;
                    end
                end
                right = good && p_seq == expect_seq && (!expect_zero || judge_left != 2 || p_seq == 8'd0)
                        && packet_is(expect_packet, expect_epoch);
                if (!right && !sweep_wrong) begin
                    sweep_wrong = 1'b1;
                    first_wrong = first_wrong + 1;
                    if (first_wrong <= 4)
                        $display("%t %0s at offset %0d: packet %0d after RUN entry has sequence %0d (want %0d), type %h, length %0d, %0s, %0s",
                                 $time, case_name, case_offset, 3 - judge_left, p_seq, expect_seq, p_type, p_length,
                                 cut ? "cut" : good ? "trailer good" : "trailer bad",
                                 packet_is(expect_packet, expect_epoch) ? "contents right" : "contents not those of the packet due");
                end
                expect_seq    = expect_seq + 8'd1;
                expect_packet = expect_packet + 1;
                judge_left    = judge_left - 1;
                if (judge_left == 0)
                    first_checked = first_checked + 1;
            end

            // Controller receive, in RUN only
            if (c_state == RUN && !cut) begin
                if (good && p_seq == c_expected) begin
                    if (!packet_is(c_next_packet, c_epoch)) begin
                        c_wrong = c_wrong + 1;
                        if (c_wrong <= 4)
                            $display("%t packet %0d of epoch %0d taken at sequence %0d with wrong contents", $time,
                                     c_next_packet, c_epoch, p_seq);
                    end
                    c_expected      = c_expected + 8'd1;
                    c_next_packet   = c_next_packet + 1;
                    c_taken         = c_taken + 1;
                    nak_outstanding = 1'b0;
                end else if ((p_seq == c_expected || (p_seq - c_expected) < 8'd128) && !nak_outstanding) begin
                    nak_requests    = nak_requests + 1;
                    nak_outstanding = 1'b1;
                end
            end
        end
    endtask

    reg [39:0] b;
    integer    k;

    always @(posedge clk_htx) begin
        b = tx_beat;
        if (in_packet && b != TS_FILL && b != TS_MARKER) begin
            if (bytes_due > 0) begin
                for (k = 0; k < 5; k = k + 1)
                    if (bytes_due > 0) begin
                        p_bytes[p_count] = b[8*k +: 8];
                        wire_crc  = crc_byte(wire_crc, b[8*k +: 8]);
                        p_count   = p_count + 1;
                        bytes_due = bytes_due - 1;
                    end
            end else begin
                finish_packet(b[39:32] == 8'hC3 && b[31:0] == ~wire_crc, 1'b0);
            end
        end else begin
            if (in_packet)
                finish_packet(1'b0, 1'b1);

            if (b == TS_FILL || b == TS_MARKER) begin
                if (wire_phase != TRAIN)
                    nic_train_starts = nic_train_starts + 1;
                wire_phase   = TRAIN;
                nic_ready_ok = 1'b0;
                ready_run    = 0;
                cleared_run  = 0;
                last_fresh   = 1'b0;
            end else if (b[7:0] == 8'hA5 && b[39:32] == crc8(b[31:0])) begin
                if (wire_phase == RUN)
                    nic_left_run = nic_left_run + 1;
                if (b[16] && !last_fresh)
                    nic_fresh_starts = nic_fresh_starts + 1;
                last_fresh      = b[16];
                nic_ready_beats = nic_ready_beats + 1;
                ready_run       = ready_run + 1;
                if (ready_run >= 2)
                    nic_ready_ok = 1'b1;
                if (b[18]) begin
                    nic_cleared_beats = nic_cleared_beats + 1;
                    cleared_run       = cleared_run + 1;
                    if (cleared_run >= 2)
                        cleared_pairs = cleared_pairs + 1;
                end else begin
                    cleared_run = 0;
                end
                wire_phase = READY;
            end else if ((b[7:0] == 8'h3C || b[7:0] == 8'h5A) && b[39:32] == crc8(b[31:0])
                         || ((b[7:4] == 4'h4 || b[7:4] == 4'h6) && b[3:0] >= 4'h1 && b[3:0] <= 4'h4
                             && b[39:35] == 5'd0)) begin
                ready_run   = 0;
                cleared_run = 0;
                last_fresh  = 1'b0;

                // RUN ENTRY
                if (wire_phase == READY) begin
                    run_entries = run_entries + 1;
                    if (watch_armed) begin
                        watch_armed    = 1'b0;
                        watching       = 1'b1;
                        expect_seq     = c_expected;
                        expect_packet  = c_next_packet;
                        expect_epoch   = c_epoch;
                        taken_at_entry = c_taken;
                    end
                    if (grant_armed) begin
                        grant_armed  = 1'b0;
                        grant_window = 1'b1;
                        grant_seen   = 10'd0;
                    end
                end
                wire_phase = RUN;

                // IDLE GRANTS
                if (b[7:0] == 8'h3C && grant_window) begin
                    if (b[11:8] < 4'd10 ? b[23:12] > room_of(b[11:8]) : b[11:8] != 4'hF || b[23:12] != 12'd0) begin
                        grant_violations = grant_violations + 1;
                        if (grant_violations <= 4)
                            $display("%t %0s at offset %0d: IDLE grant of counter %0d is %0d after RUN entry", $time,
                                     case_name, case_offset, b[11:8], b[23:12]);
                    end
                    if (b[11:8] < 4'd10)
                        grant_seen[b[11:8]] = 1'b1;
                    if (&grant_seen) begin
                        grant_window  = 1'b0;
                        grant_windows = grant_windows + 1;
                    end
                end

                // HEADER
                if (b[7:0] != 8'h3C && b[7:0] != 8'h5A) begin
                    headers   = headers + 1;
                    in_packet = 1'b1;
                    p_type    = b[7:0];
                    p_seq     = b[15:8];
                    p_length  = b[32:24];
                    p_port    = b[34:33];
                    p_count   = 0;
                    bytes_due = b[32:24];
                    wire_crc  = 32'hFFFFFFFF;
                    for (k = 0; k < 5; k = k + 1)
                        wire_crc = crc_byte(wire_crc, b[8*k +: 8]);
                    if (watching) begin
                        watching   = 1'b0;
                        judge_left = 2;
                    end
                end
            end else if (!rst_link) begin
                odd_beats = odd_beats + 1;
            end
        end
    end

    // CONTROLLER BEATS
    integer own_fresh_request = 0;
    integer own_fresh_taken = 0;
    integer leave_request = 0;
    integer leave_taken = 0;
    integer train_request = 0;
    integer train_taken = 0;
    integer fresh_answered = 0;
    integer left_answered = 0;
    integer train_answered = 0;
    integer pair_mark = 0;
    integer ready_mark = 0;
    integer c_ready_sent = 0;
    integer c_ts_sent = 0;
    reg [3:0] c_ts_phase = 4'd0;
    reg [1:0] c_index = 2'd0;
    integer naks_sent = 0;
    reg [31:0] word;

    always @(posedge clk_hrx) begin
        // Restarts asked for by the sequence
        if (own_fresh_request != own_fresh_taken) begin
            own_fresh_taken = own_fresh_request;
            c_state         = READY;
            c_fresh         = 1'b1;
            c_cleared       = 1'b0;
            c_expected      = 8'd0;
            c_ready_sent    = 0;
            pair_mark       = cleared_pairs;
            nak_outstanding = 1'b0;
        end
        if (leave_request != leave_taken) begin
            leave_taken  = leave_request;
            c_state      = READY;
            c_ready_sent = 0;
        end
        if (train_request != train_taken) begin
            train_taken = train_request;
            c_state     = TRAIN;
            c_ts_phase  = 4'd0;
            c_ts_sent   = 0;
            ready_mark  = nic_ready_beats;
        end

        // Peer events
        if (nic_fresh_starts != fresh_answered) begin
            fresh_answered  = nic_fresh_starts;
            c_expected      = 8'd0;
            c_cleared       = 1'b1;
            c_ready_sent    = 0;
            nak_outstanding = 1'b0;
            if (c_state == RUN)
                c_state = READY;
        end
        if (nic_left_run != left_answered) begin
            left_answered = nic_left_run;
            if (c_state == RUN) begin
                c_state      = READY;
                c_ready_sent = 0;
            end
        end
        if (nic_train_starts != train_answered) begin
            train_answered = nic_train_starts;
            if (c_state == RUN) begin
                c_state    = TRAIN;
                c_ts_phase = 4'd0;
                c_ts_sent  = 0;
                ready_mark = nic_ready_beats;
            end
        end

        case (c_state)
            TRAIN: begin
                rx_raw    <= (c_ts_phase == 4'd15) ? TS_MARKER : TS_FILL;
                c_ts_sent = c_ts_sent + 1;
                if (c_ts_phase == 4'd15 && c_ts_sent >= 32 && nic_ready_beats != ready_mark) begin
                    c_state      = READY;
                    c_ready_sent = 0;
                end
                c_ts_phase = c_ts_phase + 4'd1;
            end

            READY: begin
                word         = {13'd0, c_cleared, 1'b1, c_fresh, c_expected, 8'hA5};
                rx_raw       <= {crc8(word), word};
                c_ready_sent = c_ready_sent + 1;
                if (c_ready_sent >= 16 && nic_ready_ok && (!c_fresh || cleared_pairs != pair_mark)) begin
                    c_state   = RUN;
                    c_fresh   = 1'b0;
                    c_cleared = 1'b0;
                end
            end

            default: begin
                if (nak_requests != naks_sent) begin
                    naks_sent = nak_requests;
                    word      = {16'd0, c_expected, 8'h5A};
                end else begin
                    word    = {c_expected, 12'd2000, 2'd0, c_index, 8'h3C};
                    c_index = (c_index == 2'd2) ? 2'd0 : c_index + 2'd1;
                end
                rx_raw <= {crc8(word), word};
            end
        endcase
    end

    // COLLISION WATCH
    // Counts restarts that reach the NIC's transmit side in a cycle between
    // packets with a packet waiting to start.
    localparam [1:0] PEER_LEFT = 2'd0,
                     OWN_CLEAR = 2'd1,
                     LEAVE_RUN = 2'd2;

    reg     collision_watch = 1'b0;
    reg [1:0] collision_kind = PEER_LEFT;
    reg     collision_met = 1'b0;

    wire start_due = dut.tx_link.link_state == RUN && dut.tx_link.send_state == 2'd0 && dut.tx_link.unsent
                     && dut.tx_link.snd_steady && !dut.tx_link.nak_wanted;

    always @(posedge clk_htx)
        if (collision_watch && start_due
            && (collision_kind == PEER_LEFT ? dut.tx_link.peer_left && !dut.tx_link.self_pending
                : collision_kind == OWN_CLEAR ? dut.tx_link.self_clear
                : dut.tx_link.leave_run && !dut.tx_link.self_pending))
            collision_met = 1'b1;

    // HELPERS
    integer stalls = 0;

    task fill;
        input integer count;
        integer t;
        integer quiet;
        begin
            limit = sent + count;
            source_enable = 1'b1;
            t = 0;
            while (sent < limit && t < WAIT_LIMIT) begin
                @(posedge clk_engine);
                t = t + 1;
            end
            quiet = 0;
            while (quiet < 8 && t < WAIT_LIMIT) begin
                @(posedge clk_htx);
                quiet = dut.packet_valid ? 0 : quiet + 1;
                t = t + 1;
            end
            if (t >= WAIT_LIMIT)
                stalls = stalls + 1;
        end
    endtask

    // Waits for a packet start at the NIC's output and then until BACK - offset
    // beats before its trailer, in cycles of the given clock.
    task align;
        input integer offset;
        input         engine;
        integer h;
        integer t;
        integer delay;
        begin
            h = headers;
            t = 0;
            while (headers == h && t < WAIT_LIMIT) begin
                @(posedge clk_htx);
                t = t + 1;
            end
            delay = (p_length + 4) / 5 + 1 + offset - BACK;
            if (engine)
                delay = delay * 2 / 3;
            if (delay > 0 && engine)
                repeat (delay) @(posedge clk_engine);
            else if (delay > 0)
                repeat (delay) @(posedge clk_hrx);
        end
    endtask

    // Waits for the first packet after RUN entry to be judged, for traffic
    // to resume and for the fresh grants to be seen.
    task settle;
        input integer checked_before;
        integer t;
        begin
            t = 0;
            while ((first_checked == checked_before || c_taken < taken_at_entry + 4 || grant_window || grant_armed)
                   && t < WAIT_LIMIT) begin
                @(posedge clk_htx);
                t = t + 1;
            end
            if (t >= WAIT_LIMIT) begin
                stalls = stalls + 1;
                $display("%t %0s at offset %0d: no resumed traffic (judged %0d, taken %0d since RUN entry, grant window %b%b)",
                         $time, case_name, case_offset, first_checked - checked_before, c_taken - taken_at_entry,
                         grant_armed, grant_window);
            end
            watch_armed     = 1'b0;
            watching        = 1'b0;
            judge_left      = 0;
            grant_armed     = 1'b0;
            grant_window    = 1'b0;
            collision_watch = 1'b0;
            return_request  = return_request + 1;
            repeat (40) @(posedge clk_engine);
        end
    endtask

    task wait_count;
        input integer mark;
        input integer which;          // 0 NIC fresh starts, 1 NIC cleared RDY beats
        integer t;
        begin
            t = 0;
            while ((which == 0 ? nic_fresh_starts : nic_cleared_beats) == mark && t < WAIT_LIMIT) begin
                @(posedge clk_htx);
                t = t + 1;
            end
        end
    endtask

    task arm;
        input [1:0] kind;
        input       fresh;
        input integer offset;
        begin
            case_offset        = offset;
            collision_kind     = kind;
            collision_met      = 1'b0;
            collision_watch    = 1'b1;
            watch_armed        = 1'b1;
            expect_zero        = fresh;
            sweep_wrong        = 1'b0;
            replay_off_sweep   = 1'b0;
            grant_armed        = fresh;
        end
    endtask

    // CASES
    integer offset;
    integer checked_before;
    integer mark;
    integer cycles;
    integer met;
    integer sweeps;
    integer grants_before;
    integer windows_before;
    integer fresh_before;

    task start_case;
        input [8*24-1:0] name;
        begin
            case_name      = name;
            first_wrong    = 0;
            replay_off     = 0;
            met            = 0;
            sweeps         = 0;
            grants_before  = grant_violations;
            windows_before = grant_windows;
        end
    endtask

    task end_sweep;
        begin
            sweeps = sweeps + 1;
            if (collision_met)
                met = met + 1;
        end
    endtask

    initial begin
        nic_grant = grants(1'b0);
        #50;
        rst_link = 1'b0;
        #30;
        rst_engine = 1'b0;

        // Power-up and traffic
        cycles = 0;
        while (!(run_entries > 0 && c_state == RUN) && cycles < WAIT_LIMIT) begin
            @(posedge clk_htx);
            cycles = cycles + 1;
        end
        fill(FILL);
        cycles = 0;
        while (c_taken < FILL && cycles < WAIT_LIMIT) begin
            @(posedge clk_htx);
            cycles = cycles + 1;
        end
        check(c_taken == FILL && c_wrong == 0 && odd_beats == 0, "link up from power-up, packets in order");
        return_request = return_request + 1;
        repeat (40) @(posedge clk_engine);

        // Fresh start of the controller, without training, at each offset from a packet start
        start_case("controller fresh start");
        for (offset = 0; offset < FRESH_SWEEPS; offset = offset + 1) begin
            fill(FILL);
            align(offset, 1'b0);
            arm(PEER_LEFT, 1'b1, offset);
            checked_before = first_checked;
            mark = nic_cleared_beats;
            own_fresh_request = own_fresh_request + 1;

            // New packets only once the NIC shows its clear
            wait_count(mark, 1);
            epoch         = epoch + 8'd1;
            c_epoch       = epoch;
            c_next_packet = sent;
            limit         = sent + AFTER;
            settle(checked_before);
            end_sweep;
        end
        $display("%t controller fresh start: %0d sweeps, %0d wrong first packets, collision met in %0d",
                 $time, sweeps, first_wrong, met);
        check(first_wrong == 0 && first_checked >= sweeps,
              "controller fresh start: first packet is sequence 0 and queued after the clear");
        check(met > 0, "controller fresh start: sweep met the collision with a packet start");
        $display("%t controller fresh start: %0d grant violations, fresh grants seen after %0d of %0d", $time,
                 grant_violations - grants_before, grant_windows - windows_before, sweeps);
        check(grant_violations == grants_before && grant_windows - windows_before == sweeps,
              "controller fresh start: IDLE grants within the room");

        // Return to RDY without a fresh start
        start_case("controller return to RDY");
        checked_before = first_checked;
        for (offset = 0; offset < LEAVE_SWEEPS; offset = offset + 1) begin
            fill(FILL);
            align(offset, 1'b0);
            arm(PEER_LEFT, 1'b0, offset);
            mark = first_checked;
            leave_request = leave_request + 1;
            limit = sent + AFTER;
            settle(mark);
            end_sweep;
        end
        $display("%t controller return to RDY: %0d sweeps, %0d wrong first packets, %0d replays behind the RDY sequence, collision met in %0d",
                 $time, sweeps, first_wrong, replay_off, met);
        check(first_wrong == 0 && first_checked - checked_before >= sweeps,
              "controller return to RDY: first two packets after it are a replay in order, nothing stale");
        check(replay_off == 0, "controller return to RDY: replay starts at the RDY sequence");
        check(met > 0, "controller return to RDY: sweep met the collision with a packet start");

        // Retrain begun by the controller
        start_case("controller retrain");
        checked_before = first_checked;
        for (offset = 0; offset < TRAIN_SWEEPS; offset = offset + 1) begin
            fill(FILL);
            align(offset, 1'b0);
            arm(LEAVE_RUN, 1'b0, offset);
            mark = first_checked;
            train_request = train_request + 1;
            limit = sent + AFTER;
            settle(mark);
            end_sweep;
        end
        $display("%t controller retrain: %0d sweeps, %0d wrong first packets, %0d replays behind the RDY sequence, collision met in %0d",
                 $time, sweeps, first_wrong, replay_off, met);
        check(first_wrong == 0 && first_checked - checked_before >= sweeps,
              "controller retrain: first two packets after it are a replay in order, nothing stale");
        check(replay_off == 0, "controller retrain: replay starts at the RDY sequence");
        check(met > 0, "controller retrain: sweep met the collision with a packet start");

        // Engine reset of the NIC, which ends in its own fresh start
        start_case("engine reset");
        checked_before = first_checked;
        for (offset = 0; offset < ENGINE_SWEEPS; offset = offset + 1) begin
            fill(FILL);
            align(offset, 1'b1);
            arm(OWN_CLEAR, 1'b1, offset);
            mark = first_checked;
            fresh_before = nic_fresh_starts;
            #1;
            rst_engine    = 1'b1;
            source_enable = 1'b0;
            epoch         = epoch + 8'd1;
            repeat (16) @(posedge clk_engine);
            #1;
            rst_engine = 1'b0;

            wait_count(fresh_before, 0);
            c_epoch       = epoch;
            c_next_packet = 0;
            limit         = AFTER;
            source_enable = 1'b1;
            settle(mark);
            end_sweep;
        end
        $display("%t engine reset: %0d sweeps, %0d wrong first packets, collision met in %0d",
                 $time, sweeps, first_wrong, met);
        check(first_wrong == 0 && first_checked - checked_before >= sweeps,
              "engine reset: first packet is sequence 0 and queued after the reset");
        check(met > 0, "engine reset: sweep met the own clear with a packet due");
        $display("%t engine reset: %0d grant violations, fresh grants seen after %0d of %0d", $time,
                 grant_violations - grants_before, grant_windows - windows_before, sweeps);
        check(grant_violations == grants_before && grant_windows - windows_before == sweeps,
              "engine reset: IDLE grants within the room");

        $display("%t taken %0d, wrong contents %0d, stalls %0d, undecoded beats %0d", $time, c_taken, c_wrong, stalls,
                 odd_beats);
        check(c_wrong == 0 && stalls == 0 && odd_beats == 0, "packets taken in order match the source, no stall");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

// Aligned beats from the controller, in place of the lane training.
module hl_rx_train #(
    parameter TAPS = 128,
    parameter DWELL = 64,
    parameter SETTLE = 24,
    parameter MIN_EYE = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire [39:0] raw,
    output reg  [9:0]  delay_loadn,
    output reg  [9:0]  delay_move,
    output reg  [9:0]  align_slip,
    output reg  [39:0] beat,
    output reg         locked
);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            delay_loadn <= 10'h3FF;
            delay_move  <= 10'd0;
            align_slip  <= 10'd0;
            beat        <= 40'd0;
            locked      <= 1'b0;
        end else begin
            delay_loadn <= 10'h3FF;
            delay_move  <= 10'd0;
            align_slip  <= 10'd0;
            beat        <= raw;
            locked      <= 1'b1;
        end
    end

endmodule
