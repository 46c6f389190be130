// Transmit link layer: retry buffer, link sequence and replay, training states and beat generation.
module hl_tx_link #(
    parameter TS_HOLD = 32768,         // training beats sent after the link drops, at least two eye searches
    parameter REPLAY_CYCLES = 4096,
    parameter GRANT_COUNT = 10
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        packet_valid,
    output wire        packet_ready,
    input  wire [63:0] packet_data,
    input  wire        writer_abort,

    input  wire        rx_locked,
    input  wire        peer_training,
    input  wire        ready_ok,
    input  wire        cleared_ok,
    input  wire [1:0]  clear_done,
    output reg  [1:0]  clear_request,
    input  wire [3:0]  restart_count,
    input  wire [3:0]  fresh_count,
    input  wire [7:0]  peer_ready_seq,
    input  wire [7:0]  peer_ack,
    input  wire [3:0]  peer_nak_count,
    input  wire [7:0]  peer_nak_seq,
    input  wire [7:0]  expected,
    input  wire [3:0]  nak_count,

    input  wire                     grant_valid,
    input  wire [12*GRANT_COUNT-1:0] grant,
    input  wire                     force_train,

    output reg  [39:0] beat_out,
    output wire        link_up,
    output reg  [15:0] retrain_count,
    output reg  [3:0]  fresh_starts,
    output wire [39:0] delivered           // RX_SEGMENT packets acknowledged by the peer, 10 bits a port
);

    // Compares with a constant are made as plain logic, because a compare
    // otherwise takes a carry chain of its own.
    function reached;
        input [9:0]   value;
        input integer limit;
        integer i;
        reg greater;
        reg equal;
        begin
            greater = 1'b0;
            equal   = 1'b1;
            for (i = 9; i >= 0; i = i - 1) begin
                greater = greater | (equal & value[i] & ~limit[i]);
                equal   = equal & (value[i] ~^ limit[i]);
            end
            reached = greater | equal;
        end
    endfunction

    localparam [39:0] TS_FILL   = 40'h1111111111;
    localparam [39:0] TS_MARKER = 40'hEEEEEEEEEE;

    localparam [1:0] TRAIN = 2'd0,
                     READY = 2'd1,
                     RUN   = 2'd2;

    localparam [1:0] NONE    = 2'd0,
                     PREPARE = 2'd1,
                     PAYLOAD = 2'd2,
                     TRAILER = 2'd3;

    reg  [1:0] link_state;
    reg  [1:0] send_state;
    reg  [7:0] una;                    // oldest unacknowledged packet
    reg  [7:0] snd;                    // next packet to send
    reg  [7:0] next_seq;               // next packet to be stored

    assign link_up = link_state == RUN;

    // RETRY BUFFER
    reg         writing;
    reg  [9:0]  write_pointer;
    reg  [9:0]  packet_start;
    reg  [6:0]  words_left;
    reg  [9:0]  used;
    reg  [9:0]  oldest_start;
    reg  [9:0]  send_start_q;
    wire [9:0]  table_start;
    reg         table_phase;
    wire        fetch;
    wire [9:0]  fetch_address;
    wire [63:0] fetch_data;

    wire [8:0]  in_length  = packet_data[24:16];
    wire [7:0]  span       = next_seq - una;
    reg  [7:0]  tally;                 // next packet whose tag is counted
    wire [7:0]  backlog    = next_seq - tally;
    wire        take       = packet_valid && packet_ready;

    // The word count and the space check are registered from the head of the
    // crossing, so a new header is taken only after it has been waiting for two
    // cycles. The head does not change while it waits.
    reg  [6:0]  in_words;
    reg         fits;
    reg         waiting;
    reg         settled;
    reg  [10:0] free;                 // words a new packet may take

    always @(posedge clk)
        in_words <= 7'd1 + in_length[8:3] + {6'd0, in_length[2:0] != 3'd0};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fits    <= 1'b0;
            waiting <= 1'b0;
            settled <= 1'b0;
        end else begin
            fits    <= packet_valid && {4'd0, in_words} <= free && !reached({2'd0, backlog}, 63);
            waiting <= packet_valid && !take && !writing;
            settled <= waiting && packet_valid && !take && !writing;
        end
    end

    wire        last_word  = take && (writing ? words_left == 7'd1 : in_words == 7'd1);
    wire        clear;

    // A packet is committed to the sequence table a cycle after its last word.
    reg         commit;
    reg  [9:0]  commit_start;
    wire [5:0]  commit_slot = clear ? 6'd0 : next_seq[5:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            commit       <= 1'b0;
            commit_start <= 10'd0;
        end else begin
            commit       <= last_word && !writer_abort;
            commit_start <= writing ? packet_start : write_pointer;
        end
    end

    // Nothing is taken between an engine reset and our own clear, since the clear
    // would drop it.
    reg         self_pending;

    assign packet_ready = !writer_abort && (writing || (fits && settled && !self_pending));

    ram_sdp #(.WIDTH(64), .DEPTH_LOG2(10), .OLD_DATA_ON_COLLISION(0)) retry_ram (
        .wr_clk(clk), .wr_en(take), .wr_addr(write_pointer), .wr_data(packet_data),
        .rd_clk(clk), .rd_en(fetch), .rd_addr(fetch_address), .rd_data(fetch_data)
    );

    // SEQUENCE TABLE
    // One table gives the start of packet snd and of packet una on alternate
    // cycles. A packet starts only after snd has held for a cycle, so the copy of
    // its start is current. The copy for una can be two cycles old, which only
    // makes the space check more cautious, except just after a commit into an
    // empty buffer, where any value leaves room for the next packet.
    ram_sdp_lut #(.WIDTH(10), .DEPTH_LOG2(6)) sequence_table (
        .clk(clk), .wr_en(commit), .wr_addr(commit_slot), .wr_data(commit_start),
        .rd_addr(table_phase ? una[5:0] : snd[5:0]), .rd_data(table_start)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            table_phase <= 1'b0;
        else
            table_phase <= !table_phase;
    end

    always @(posedge clk) begin
        if (table_phase)
            oldest_start <= table_start;
        else
            send_start_q <= table_start;
    end

    // The space check runs three cycles behind the write pointer, so three words
    // of margin are kept below the full 1024.
    always @(posedge clk) begin
        used <= write_pointer - ((una != next_seq) ? oldest_start : (writing ? packet_start : write_pointer));
        free <= reached(used, 1021) ? 11'd0 : 11'd1020 - {1'b0, used};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            writing       <= 1'b0;
            write_pointer <= 10'd0;
            packet_start  <= 10'd0;
            words_left    <= 7'd0;
        end else if (writer_abort) begin
            if (writing)
                write_pointer <= packet_start;
            writing <= 1'b0;
        end else if (take) begin
            write_pointer <= write_pointer + 10'd1;
            if (!writing) begin
                packet_start <= write_pointer;
                words_left   <= in_words - 7'd1;
                writing      <= in_words != 7'd1;
            end else begin
                words_left <= words_left - 7'd1;
                if (words_left == 7'd1)
                    writing <= 1'b0;
            end
        end
    end

    // PACKET FETCH
    // The header and the first two payload words are read during a fixed five-cycle
    // preparation, and the RAM output register then holds the next word, so a
    // packet once started goes out without a gap.
    reg  [2:0]  prepare_step;
    reg  [9:0]  next_address;
    reg  [7:0]  head_type;
    reg  [1:0]  head_port;
    reg  [8:0]  head_length;
    reg  [63:0] window0;
    reg  [63:0] window1;
    reg  [2:0]  offset;
    reg  [8:0]  bytes_left;           // payload bytes of this beat and those after it
    reg  [7:0]  current_seq;
    reg  [2:0]  head_pad;
    reg         head_empty;           // zero length, decoded before the header slot
    reg  [2:0]  s1_pad;

    wire       last_beat = !reached({1'b0, bytes_left}, 6);
    wire       start_packet;
    wire       leave_run;
    wire       self_clear;
    reg        peer_left;             // registered in RUN only, never stale at RUN entry
    wire [2:0] length_pad;

    hl_pad head_pad_of (.length(head_length), .pad(length_pad));

    wire       header_slot  = send_state == PREPARE && prepare_step == 3'd4;
    wire       payload_slot = send_state == PAYLOAD;
    wire       pop          = payload_slot && offset >= 3'd3;
    wire       shift_in     = send_state == PREPARE && (prepare_step == 3'd2 || prepare_step == 3'd3);

    assign fetch = pop || (send_state == PREPARE && prepare_step <= 3'd3);
    assign fetch_address = (send_state == PREPARE && prepare_step == 3'd0) ? send_start_q : next_address;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            prepare_step    <= 3'd0;
            next_address    <= 10'd0;
            head_type       <= 8'd0;
            head_port       <= 2'd0;
            head_length     <= 9'd0;
            head_pad        <= 3'd0;
            head_empty      <= 1'b0;
        end else begin
            if (fetch)
                next_address <= fetch_address + 10'd1;
            if (start_packet)
                prepare_step <= 3'd0;
            else if (send_state == PREPARE && prepare_step != 3'd4)
                prepare_step <= prepare_step + 3'd1;
            if (send_state == PREPARE && prepare_step == 3'd1) begin
                head_type   <= fetch_data[7:0];
                head_port   <= fetch_data[9:8];
                head_length <= fetch_data[24:16];
            end
            if (send_state == PREPARE && prepare_step == 3'd2) begin
                head_pad        <= length_pad;
                head_empty      <= head_length == 9'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (shift_in || pop) begin
            window0 <= window1;
            window1 <= fetch_data;
        end
    end

    // PAYLOAD BEAT
    function [4:0] mask_of;
        input [8:0] remaining;
        begin
            if (reached({1'b0, remaining}, 5))
                mask_of = 5'b11111;
            else
                mask_of = ~(5'b11111 << remaining[2:0]);
        end
    endfunction

    // Each payload beat is cut from the two window words in its own cycle by a
    // three-stage byte shifter, and enters the slot register through the last
    // multiplexer only.
    wire [4:0]  beat_mask = mask_of(bytes_left);
    reg  [39:0] payload_beat;
    wire [95:0] window   = {window1[31:0], window0};
    wire [63:0] shift_4  = offset[2] ? window[95:32] : window[63:0];
    wire [47:0] shift_2  = offset[1] ? shift_4[63:16] : shift_4[47:0];
    wire [39:0] shift_1  = offset[0] ? shift_2[47:8] : shift_2[39:0];

    integer k;

    always @(*)
        for (k = 0; k < 5; k = k + 1)
            payload_beat[8*k +: 8] = beat_mask[k] ? shift_1[8*k +: 8] : 8'd0;

    // CONTROL BEATS
    // Ready, NAK and idle beats are formed ahead with their check bytes. An idle
    // beat may therefore repeat a counter after a gap, which the receiver does
    // not mind.
    reg  [3:0]  grant_index;
    reg  [3:0]  ts_phase;
    reg         fresh;                // own state cleared, the peer not yet
    reg         cleared;              // state cleared for a fresh peer
    reg  [3:0]  nak_sent;
    reg         nak_wanted;           // registered, low in the cycle after its beat
    wire        control_slot;
    wire        nak_now;

    always @(posedge clk or posedge rst) begin
        if (rst)
            nak_wanted <= 1'b0;
        else
            nak_wanted <= link_state == RUN && nak_sent != nak_count && !nak_now;
    end

    reg  [3:0]  idle_index;
    reg  [11:0] idle_value;

    // Grants are formed only in RUN. The fresh-start count steps at RUN entry, so
    // in READY a snapshot from before a fresh start still looks current, and the
    // beats formed there are the first to leave in RUN.
    wire grant_now = grant_valid && link_state == RUN && !self_pending;

    always @(posedge clk) begin
        idle_index <= grant_now ? grant_index : 4'hF;
        idle_value <= grant_now ? grant[12*grant_index +: 12] : 12'd0;
    end

    wire [31:0] ready_word = {13'd0, cleared, 1'b1, fresh, expected, 8'hA5};
    wire [31:0] nak_word   = {16'd0, expected, 8'h5A};
    wire [31:0] idle_word  = {expected, idle_value, idle_index, 8'h3C};
    reg  [39:0] ready_beat;
    reg  [39:0] nak_beat;
    reg  [39:0] idle_beat;

    // The check byte is a function here rather than a module, so that the
    // constant bytes of each word fold away in synthesis.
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

    always @(posedge clk) begin
        ready_beat <= {crc8(ready_word), ready_word};
        nak_beat   <= {crc8(nak_word), nak_word};
        idle_beat  <= {crc8(idle_word), idle_word};
    end

    // SLOT SELECTION
    reg  [39:0] s1_beat;
    reg         s1_first;
    reg         s1_packet;
    reg         s1_trailer;
    reg  [39:0] s2_beat;
    reg         s2_trailer;
    wire [31:0] crc;

    assign control_slot = link_state != TRAIN && !(link_state == RUN && (header_slot || payload_slot
                                                                         || send_state == TRAILER));
    assign nak_now      = link_state == RUN && !leave_run && control_slot && nak_wanted;
    // Whether a packet waits is registered, and used only if snd was not written
    // in the cycle before. A stale compare could otherwise start a packet that is
    // not stored yet. No packet starts in a cycle that leaves RUN, because the
    // link-state change to NONE would be overridden and the prepared header sent
    // on the next entry to RUN, after a clear.
    reg unsent;
    reg snd_steady;

    assign start_packet = link_state == RUN && !leave_run && !peer_left && !self_clear && send_state == NONE
                          && !nak_wanted && unsent && snd_steady && !self_pending;

    reg  [39:0] other_beat;

    always @(*) begin
        if (link_state == TRAIN)
            other_beat = (ts_phase == 4'd15) ? TS_MARKER : TS_FILL;
        else if (link_state == RUN && header_slot)
            other_beat = {5'd0, head_port, head_length, expected, current_seq, head_type};
        else if (link_state == RUN && send_state == TRAILER)
            other_beat = 40'd0;
        else if (link_state == READY)
            other_beat = ready_beat;
        else if (nak_wanted)
            other_beat = nak_beat;
        else
            other_beat = idle_beat;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_beat    <= TS_FILL;
            s1_pad     <= 3'd0;
            s1_first   <= 1'b0;
            s1_packet  <= 1'b0;
            s1_trailer <= 1'b0;
            s2_beat    <= TS_FILL;
            s2_trailer <= 1'b0;
            beat_out   <= TS_FILL;
        end else begin
            s1_first   <= 1'b0;
            s1_packet  <= 1'b0;
            s1_trailer <= 1'b0;
            s1_beat    <= (link_state == RUN && payload_slot) ? payload_beat : other_beat;
            if (link_state == RUN && header_slot) begin
                s1_pad    <= head_pad;
                s1_first  <= 1'b1;
                s1_packet <= 1'b1;
            end else if (link_state == RUN && payload_slot) begin
                s1_packet <= 1'b1;
            end else if (link_state == RUN && send_state == TRAILER) begin
                s1_trailer <= 1'b1;
            end

            s2_beat    <= s1_beat;
            s2_trailer <= s1_trailer;
            beat_out   <= s2_trailer ? {8'hC3, crc} : s2_beat;
        end
    end

    hl_crc32 packet_crc (
        .clk(clk), .first(s1_first), .valid(s1_packet), .pad(s1_pad), .beat(s1_beat), .crc(crc)
    );

    // LINK STATES
    localparam [16:0] WAIT_LIMIT = 2 * TS_HOLD;

    reg  [16:0] wait_count;           // training beats sent in TRAIN, peer training beats in READY
    reg  [4:0]  ready_sent;
    reg  [3:0]  restart_seen;
    reg  [3:0]  fresh_seen;
    reg  [3:0]  peer_nak_seen;
    reg  [12:0] replay_timer;
    reg         replay_due;           // timer expiry, registered and acted on a cycle later

    // FRESH STARTS
    // A fresh peer is answered by clearing our sequence state outside RUN. An
    // engine reset clears it too, once the receive side has confirmed its own
    // clear, and we then start fresh ourselves. Both decisions are registered
    // and never taken twice in a row, because a second clear would drop a packet
    // committed in between.
    reg        self_requested;
    reg        peer_clear;
    reg        self_ready;

    wire peer_fresh = fresh_count != fresh_seen;
    assign self_clear = self_ready;
    assign clear    = peer_clear || self_clear;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            peer_clear <= 1'b0;
            self_ready <= 1'b0;
            peer_left  <= 1'b0;
        end else begin
            peer_left  <= link_state == RUN && (restart_count != restart_seen || peer_fresh);
            peer_clear <= peer_fresh && link_state != RUN && !peer_clear;
            self_ready <= self_pending && self_requested && !writer_abort && clear_done == clear_request
                          && send_state == NONE && !self_ready;
        end
    end

    assign leave_run = !rx_locked || peer_training || force_train;
    wire go_ready   = peer_left && (send_state == NONE || (send_state == PREPARE && !header_slot));

    reg       ready_hit;
    reg [7:0] ready_value;

    // RUN is entered only once the registered ready decision has caught up with
    // the peer's last RDY sequence, so the replay starts where that RDY asks.
    wire enter_run  = link_state == READY && rx_locked && !force_train && !peer_training
                      && ready_ok && ready_sent >= 5'd16 && !peer_fresh && !self_pending
                      && (!fresh || cleared_ok) && ready_value == peer_ready_seq;

    wire [7:0] ack_ahead   = peer_ack - una;
    wire       ack_valid   = ack_ahead != 8'd0 && ack_ahead <= span;
    wire [7:0] nak_ahead   = peer_nak_seq - una;
    wire       nak_new     = peer_nak_count != peer_nak_seen;
    wire [7:0] ready_ahead = peer_ready_seq - una;

    // Acknowledge, NAK and ready decisions are registered and applied a cycle
    // later, and only while una still has the value they were made against
    // (una_steady, low in the cycle after una was written).
    reg       ack_hit;
    reg       ack_moves_send;
    reg [7:0] ack_value;
    reg       nak_hit;
    reg [7:0] nak_value;
    reg       una_steady;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ack_hit        <= 1'b0;
            ack_moves_send <= 1'b0;
            ack_value      <= 8'd0;
            nak_hit        <= 1'b0;
            nak_value      <= 8'd0;
            ready_hit      <= 1'b0;
            ready_value    <= 8'd0;
        end else begin
            ack_hit        <= ack_valid && link_state == RUN;
            ack_moves_send <= (snd - una) < ack_ahead;
            ack_value      <= peer_ack;
            nak_hit        <= link_state == RUN && nak_new && nak_ahead <= span;
            nak_value      <= peer_nak_seq;
            ready_hit      <= ready_ahead <= span;
            ready_value    <= peer_ready_seq;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_state    <= TRAIN;
            send_state    <= NONE;
            wait_count    <= 17'd0;
            ts_phase      <= 4'd0;
            ready_sent    <= 5'd0;
            restart_seen  <= 4'd0;
            fresh_seen    <= 4'd0;
            peer_nak_seen <= 4'd0;
            nak_sent      <= 4'd0;
            fresh         <= 1'b1;
            cleared       <= 1'b0;
            self_pending  <= 1'b0;
            self_requested <= 1'b0;
            clear_request <= 2'd0;
            retrain_count <= 16'd0;
            fresh_starts  <= 4'd0;
            grant_index   <= 4'd0;
            una           <= 8'd0;
            snd           <= 8'd0;
            una_steady    <= 1'b0;
            snd_steady    <= 1'b0;
            unsent        <= 1'b0;
            next_seq      <= 8'd0;
            current_seq   <= 8'd0;
            offset        <= 3'd0;
            bytes_left    <= 9'd0;
            replay_timer  <= 13'd0;
            replay_due    <= 1'b0;
        end else begin

            // STORE
            if (commit)
                next_seq <= (clear ? 8'd0 : next_seq) + 8'd1;
            else if (clear)
                next_seq <= 8'd0;

            // TRAINING AND READY
            case (link_state)
                TRAIN: begin
                    ts_phase <= ts_phase + 4'd1;
                    if (wait_count < TS_HOLD)
                        wait_count <= wait_count + 17'd1;
                    if (rx_locked && !force_train && wait_count >= TS_HOLD && ts_phase == 4'd15) begin
                        link_state <= READY;
                        ready_sent <= 5'd0;
                        wait_count <= 17'd0;
                    end
                end

                READY: begin
                    if (ready_sent < 5'd16)
                        ready_sent <= ready_sent + 5'd1;
                    if (!rx_locked || force_train) begin
                        link_state <= TRAIN;
                        wait_count <= 17'd0;
                        ts_phase   <= 4'd0;
                    end else if (peer_training) begin
                        wait_count <= wait_count + 17'd1;
                        if (wait_count >= WAIT_LIMIT) begin
                            link_state <= TRAIN;
                            wait_count <= 17'd0;
                            ts_phase   <= 4'd0;
                        end
                    end else begin
                        wait_count <= 17'd0;
                    end
                    if (enter_run) begin
                        link_state <= RUN;
                        fresh      <= 1'b0;
                        cleared    <= 1'b0;
                        if (fresh || cleared)
                            fresh_starts <= fresh_starts + 4'd1;
                    end
                end

                default: begin
                    if (leave_run) begin
                        link_state    <= TRAIN;
                        wait_count    <= 17'd0;
                        ts_phase      <= 4'd0;
                        send_state    <= NONE;
                        retrain_count <= retrain_count + 16'd1;
                    end else if (go_ready || self_clear) begin
                        link_state    <= READY;
                        ready_sent    <= 5'd0;
                        wait_count    <= 17'd0;
                        send_state    <= NONE;
                        retrain_count <= retrain_count + 16'd1;
                    end
                end
            endcase

            // An engine reset that arrives with the clear keeps a clear pending.
            if (self_clear) begin
                self_pending <= 1'b0;
                fresh        <= 1'b1;
            end

            if (writer_abort) begin
                self_pending   <= 1'b1;
                self_requested <= 1'b0;
            end else if (self_pending && !self_requested) begin
                clear_request  <= clear_request + 2'd1;
                self_requested <= 1'b1;
            end

            if (peer_clear) begin
                fresh_seen <= fresh_count;
                cleared    <= 1'b1;
            end

            if (clear && link_state != TRAIN)
                ready_sent <= 5'd0;

            if (link_state != RUN) begin
                restart_seen  <= restart_count;
                peer_nak_seen <= peer_nak_count;
                nak_sent      <= nak_count;
            end else if (nak_new) begin
                peer_nak_seen <= peer_nak_count;
            end

            // SENDING
            if (link_state == RUN && !leave_run) begin
                // The idle beat lags the counter index by two cycles, so the index
                // moves on only once its own beat goes out. Moving it on every idle
                // beat starves some counters under steady traffic.
                if (control_slot) begin
                    if (nak_now)
                        nak_sent <= nak_count;
                    else if (grant_valid && idle_beat[11:8] == grant_index)
                        grant_index <= (grant_index == GRANT_COUNT - 1) ? 4'd0 : grant_index + 4'd1;
                end

                if (start_packet) begin
                    current_seq <= snd;
                    send_state  <= PREPARE;
                end else if (header_slot) begin
                    offset      <= 3'd0;
                    bytes_left  <= head_length;
                    send_state  <= head_empty ? TRAILER : PAYLOAD;
                end else if (payload_slot) begin
                    offset      <= offset + 3'd5;
                    bytes_left  <= bytes_left - 9'd5;
                    if (last_beat)
                        send_state <= TRAILER;
                end else if (send_state == TRAILER) begin
                    send_state <= NONE;
                end
            end

            // ACKNOWLEDGE AND REPLAY
            // After a fresh start of either side the peer's ready sequence is not
            // used, because it may be from before the peer cleared.
            una_steady <= !(clear || enter_run || (nak_hit && una_steady) || (ack_hit && una_steady));
            snd_steady <= !(clear || enter_run || nak_hit || ack_hit || replay_due || start_packet);
            unsent     <= snd != next_seq;
            replay_due <= link_state == RUN && una != next_seq && replay_timer == REPLAY_CYCLES - 1;
            if (clear) begin
                una          <= 8'd0;
                snd          <= 8'd0;
                replay_timer <= 13'd0;
            end else if (enter_run) begin
                if (fresh || cleared) begin
                    una <= 8'd0;
                    snd <= 8'd0;
                end else if (ready_hit && una_steady) begin
                    una <= ready_value;
                    snd <= ready_value;
                end else begin
                    snd <= una;
                end
                replay_timer <= 13'd0;
            end else if (nak_hit && una_steady) begin
                una          <= nak_value;
                snd          <= nak_value;
                replay_timer <= 13'd0;
            end else begin
                if (ack_hit && una_steady) begin
                    una <= ack_value;
                    if (ack_moves_send)
                        snd <= ack_value;
                    else if (start_packet)
                        snd <= snd + 8'd1;
                end else if (replay_due) begin
                    snd <= una;
                end else if (start_packet) begin
                    snd <= snd + 8'd1;
                end

                if (link_state != RUN || una == next_seq || (ack_hit && una_steady)
                    || replay_timer == REPLAY_CYCLES - 1)
                    replay_timer <= 13'd0;
                else
                    replay_timer <= replay_timer + 13'd1;
            end
        end
    end

    // DELIVERED SEGMENTS
    // Every stored packet leaves a tag (RX_SEGMENT, port) in the slot of its
    // sequence number, and the tags are counted one a cycle as una passes them.
    // Nothing is counted from an engine reset until our own clear, because the
    // engine's counts restart with the reset and the packets still held are
    // from before it. A clear for a fresh peer drops the held packets, and they
    // are counted as delivered so that the target engines' counts stay aligned.
    reg  [2:0]  packet_tag;
    wire [2:0]  tally_tag;
    reg         walk_valid;
    reg  [2:0]  walk_tag;
    wire        quiet = writer_abort || self_pending;

    always @(posedge clk)
        if (take && !writing)
            packet_tag <= {packet_data[7:0] == 8'h61, packet_data[9:8]};

    ram_sdp_lut #(.WIDTH(3), .DEPTH_LOG2(6)) tag_table (
        .clk(clk), .wr_en(commit), .wr_addr(commit_slot), .wr_data(packet_tag),
        .rd_addr(tally[5:0]), .rd_data(tally_tag)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tally      <= 8'd0;
            walk_valid <= 1'b0;
            walk_tag   <= 3'd0;
        end else begin
            walk_valid <= !clear && tally != una;
            walk_tag   <= tally_tag;
            if (clear)
                tally <= 8'd0;
            else if (tally != una)
                tally <= tally + 8'd1;
        end
    end

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_port
            reg  [9:0] stored;
            reg  [9:0] acked;
            wire [2:0] own_tag = {1'b1, n[1:0]};

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    stored <= 10'd0;
                    acked  <= 10'd0;
                end else if (writer_abort) begin
                    stored <= 10'd0;
                    acked  <= 10'd0;
                end else begin
                    if (commit && !quiet && packet_tag == own_tag)
                        stored <= stored + 10'd1;
                    if (clear)
                        acked <= stored;
                    else if (walk_valid && !quiet && walk_tag == own_tag)
                        acked <= acked + 10'd1;
                end
            end

            assign delivered[10*n +: 10] = acked;
        end
    endgenerate

endmodule
