// Receive link layer: beat decode, packet checks, sequence, acknowledgement and credit tracking.
module hl_rx_link (
    input  wire        clk,
    input  wire        rst,
    input  wire        locked,
    input  wire [39:0] beat,
    output reg         restart,

    output reg         buffer_valid,
    input  wire        buffer_ready,
    output reg  [65:0] buffer_data,       // {ok, last, word}, registered
    input  wire [10:0] buffer_level,
    input  wire [1:0]  clear_request,     // serial from the transmit side after an engine reset

    output reg         rx_locked,
    output reg         peer_training,     // peer sends the training sequence
    output reg         ready_ok,          // two ready beats in a row since the last training beat
    output reg         cleared_ok,        // two ready beats with cleared set since our last clear
    output reg  [1:0]  clear_done,        // echo of clear_request
    output reg  [3:0]  restart_count,     // ready beats after run traffic
    output reg  [3:0]  fresh_count,       // fresh starts of the peer
    output reg  [7:0]  peer_ready_seq,
    output reg  [7:0]  peer_ack,
    output reg  [3:0]  peer_nak_count,
    output reg  [7:0]  peer_nak_seq,
    output reg  [7:0]  expected,
    output reg  [3:0]  nak_count,
    output reg  [35:0] host_credit,
    output reg  [2:0]  host_credit_valid,
    output reg  [15:0] crc_errors
);

    // Compares with a constant are made as plain logic, because a compare
    // otherwise takes a carry chain of its own.
    function reached;
        input [10:0]  value;
        input integer limit;
        integer i;
        reg greater;
        reg equal;
        begin
            greater = 1'b0;
            equal   = 1'b1;
            for (i = 10; i >= 0; i = i - 1) begin
                greater = greater | (equal & value[i] & ~limit[i]);
                equal   = equal & (value[i] ~^ limit[i]);
            end
            reached = greater | equal;
        end
    endfunction

    localparam [39:0] TS_FILL   = 40'h1111111111;
    localparam [39:0] TS_MARKER = 40'hEEEEEEEEEE;

    localparam [1:0] BETWEEN = 2'd0,
                     GAP     = 2'd1,       // the beat after a trailer, never a header
                     PAYLOAD = 2'd2,
                     TRAILER = 2'd3;

    localparam [1:0] IN_ORDER  = 2'd0,
                     AHEAD     = 2'd1,
                     DUPLICATE = 2'd2;

    // ROOM FOR ONE PACKET
    // A header is taken only if the buffer holds a packet of the largest length
    // (header word and 64 payload words) on top of what it has, with two words
    // of margin for the registered level check and the write register.
    localparam ROOM_LIMIT = 956;

    // BEAT DECODE
    // The beat is registered once on arrival and decoded into flags that are
    // registered with it, so the framing and write logic start from flip-flops.
    // The check byte is linear in the data (zero initial value), so the two
    // halves of the arriving beat are coded apart and joined at the compare.
    reg [39:0] early;
    reg        early_locked;
    reg        early_ts;
    reg [7:0]  check_low;             // code of bytes 0 and 1, bytes 2 and 3 taken as zero
    reg [7:0]  check_high;            // code of bytes 2 and 3, bytes 0 and 1 taken as zero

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

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            early        <= 40'd0;
            early_locked <= 1'b0;
            early_ts     <= 1'b0;
            check_low    <= 8'd0;
            check_high   <= 8'd0;
        end else begin
            early        <= beat;
            early_locked <= locked;
            early_ts     <= beat == TS_FILL || beat == TS_MARKER;
            check_low    <= crc8({16'd0, beat[15:0]});
            check_high   <= crc8({beat[31:16], 16'd0});
        end
    end

    wire [2:0] pad_in;

    hl_pad length_pad (.length(early[32:24]), .pad(pad_in));

    reg [39:0] b;
    reg        lk;
    reg        is_ts;
    reg        is_idle;
    reg        is_nak;
    reg        is_ready;
    reg        is_header;
    reg        is_control;            // training, idle, NAK or ready beat
    reg        trailer_mark;
    reg        seq_now;               // header seq equals expected
    reg        seq_after;             // header seq equals expected + 1
    reg        behind_now;            // header seq 128..255 behind expected
    reg        behind_after;          // header seq 128..255 behind expected + 1
    reg        seq_zero;
    reg        length_zero;
    reg        advanced;              // expected moved on at the last edge
    reg        cleared;               // expected cleared at the last edge

    wire [7:0] kind_in  = early[7:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] seq_lead       = early[15:8] - expected;
    wire [7:0] seq_lead_after = early[15:8] + ~expected;          // seq - (expected + 1)
    /* verilator lint_on UNUSEDSIGNAL */
    wire       check_in = (check_low ^ check_high) == early[39:32];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            b            <= 40'd0;
            lk           <= 1'b0;
            is_ts        <= 1'b0;
            is_idle      <= 1'b0;
            is_nak       <= 1'b0;
            is_ready     <= 1'b0;
            is_header    <= 1'b0;
            is_control   <= 1'b0;
            trailer_mark <= 1'b0;
            seq_now      <= 1'b0;
            seq_after    <= 1'b0;
            behind_now   <= 1'b0;
            behind_after <= 1'b0;
            seq_zero     <= 1'b0;
            length_zero  <= 1'b0;
        end else begin
            b            <= early;
            lk           <= early_locked;
            is_ts        <= early_ts;
            is_idle      <= kind_in == 8'h3C && check_in;
            is_nak       <= kind_in == 8'h5A && check_in;
            is_ready     <= kind_in == 8'hA5 && check_in;
            is_header    <= (kind_in[7:4] == 4'h4 || kind_in[7:4] == 4'h6) && kind_in[3:0] >= 4'h1
                            && kind_in[3:0] <= 4'h4 && early[39:35] == 5'd0;
            is_control   <= early_ts || ((kind_in == 8'h3C || kind_in == 8'h5A || kind_in == 8'hA5) && check_in);
            trailer_mark <= early[39:32] == 8'hC3;
            seq_now      <= early[15:8] == expected;
            seq_after    <= early[15:8] == expected + 8'd1;
            behind_now   <= seq_lead[7];
            behind_after <= seq_lead_after[7];
            seq_zero     <= early[15:8] == 8'd0;
            length_zero  <= early[32:24] == 9'd0;
        end
    end

    wire [7:0] kind = b[7:0];

    // FRAMING DECISIONS
    // The decisions are written out from the registered flags. Control and
    // header kinds never overlap, so a control beat outside a packet needs no
    // bad-beat term, which keeps the control actions off that logic.
    reg  [1:0] framing;
    wire       outside   = !framing[1];                // BETWEEN or GAP
    wire       in_packet = framing[1];                 // PAYLOAD or TRAILER
    wire       bad = lk && ((outside && !is_control && !is_header)
                            || (framing == GAP && is_header)
                            || (framing == TRAILER && !trailer_mark));
    wire       header_now  = lk && framing == BETWEEN && is_header;
    wire       payload_now = lk && framing == PAYLOAD;
    wire       trailer_now = lk && framing == TRAILER && trailer_mark;
    wire       cut_short   = in_packet && (!lk || (framing == TRAILER && !trailer_mark));   // bad, inside a packet

    wire       control_now = lk && outside && is_control;
    wire       ts_now      = lk && outside && is_ts;
    wire       idle_now    = lk && outside && is_idle;
    wire       nak_now     = lk && outside && is_nak;
    wire       ready_now   = lk && outside && is_ready;

    reg        ready_run;
    reg        cleared_run;
    reg        run_seen;
    reg        fresh_episode;
    wire       cleared_now = ready_now && b[18];

    // OWN CLEAR
    // Our state is cleared at a board reset or on request after an engine reset.
    // Packets and credits are then ignored until the peer sends a cleared ready
    // beat, because anything before it is numbered from the old sequence.
    reg        awaiting;
    wire       own_clear = clear_request != clear_done;

    // PEER STATE TRACKING
    // A ready beat that follows run traffic means the peer went back to training
    // without a training sequence, which it does only after seeing ours.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_run     <= 1'b0;
            cleared_run   <= 1'b0;
            run_seen      <= 1'b0;
            fresh_episode <= 1'b0;
        end else if (!lk) begin
            ready_run     <= 1'b0;
            cleared_run   <= 1'b0;
            run_seen      <= 1'b0;
            fresh_episode <= 1'b0;
        end else if (control_now || header_now) begin
            ready_run     <= ready_now;
            cleared_run   <= cleared_now;
            run_seen      <= header_now || (!is_ready && !is_ts && (run_seen || is_idle || is_nak));
            fresh_episode <= ready_now && b[16];
        end
    end

    // WORD PACKING
    // Five-byte beats are packed into eight-byte words. A beat is rotated by the
    // fill of the open word, its low bytes close that word and the rest open the next.
    // The open word holds the header word for a cycle and the packet's last word
    // until the check, so both are written from it.
    reg  [8:0]  bytes_after;          // payload bytes still due after this beat
    reg  [2:0]  fill;
    reg  [63:0] word;
    reg         header_write;         // the header word, now in word, goes to the buffer

    reg  [2:0]  take;                 // bytes of payload in this beat
    reg         last_beat;
    reg  [63:0] merged;
    reg  [63:0] word_next;
    reg  [2:0]  position;
    reg         valid_byte;
    // The sum of fill and take is kept in a register of its own, because the
    // word-close decision feeds the byte enables of the open word.
    reg  [3:0]  total;                // fill + take
    wire [2:0]  next_take   = reached({2'd0, bytes_after}, 5) ? 3'd5 : bytes_after[2:0];
    wire        closes = total >= 4'd8 && !(last_beat && total == 4'd8);   // word written, the rest opens the next

    // The rotation is made a stage early. Every payload beat but the last holds
    // five bytes, so the next beat's fill is 0 after a header and fill + 5 after
    // a payload beat, and the framing state alone decides which.
    wire [2:0]  fill_ahead = (framing == PAYLOAD) ? fill + 3'd5 : 3'd0;
    wire [63:0] early_wide = {24'd0, early};
    wire [63:0] rotate_1   = fill_ahead[0] ? {early_wide[55:0], early_wide[63:56]} : early_wide;
    wire [63:0] rotate_2   = fill_ahead[1] ? {rotate_1[47:0], rotate_1[63:48]} : rotate_1;
    reg  [63:0] b_rotated;

    always @(posedge clk)
        b_rotated <= fill_ahead[2] ? {rotate_2[31:0], rotate_2[63:32]} : rotate_2;

    integer k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            position   = k[2:0] - fill;
            valid_byte = position < take;
            merged[8*k +: 8]    = (framing == PAYLOAD && !header_write && k >= fill)
                                  ? (valid_byte ? b_rotated[8*k +: 8] : 8'd0) : word[8*k +: 8];
            if (k >= fill)
                word_next[8*k +: 8] = (valid_byte && !closes) ? b_rotated[8*k +: 8] : 8'd0;
            else
                word_next[8*k +: 8] = !closes ? word[8*k +: 8] : valid_byte ? b_rotated[8*k +: 8] : 8'd0;
        end
    end

    // PACKET CRC
    wire [31:0] crc;

    // First is taken from the framing state and the pad from a register that
    // holds the header's pad through the packet, which gives the same values on
    // every beat the CRC accumulates and keeps the decode off its path.
    reg [2:0] crc_pad;

    always @(posedge clk)
        if (!header_now && !(framing == PAYLOAD && !last_beat))
            crc_pad <= pad_in;

    hl_crc32 packet_crc (
        .clk(clk), .first(framing != PAYLOAD), .valid(header_now || payload_now),
        .pad(crc_pad), .beat(b), .crc(crc)
    );

    // PACKET STATE
    reg        accepting;
    reg        lost;
    reg [1:0]  disposition;
    reg [7:0]  header_ack;
    reg        check_pending;
    reg [31:0] trailer_value;
    reg        nak_outstanding;
    reg        crc_failed;
    reg        nak_requested;

    // The sequence compares are made in the decode stage against the expected
    // number of that cycle, and corrected here if a check or a fresh start
    // changed it at the edge in between. The duplicate test takes the same
    // correction, so a copy of the packet just taken is dropped without a NAK.
    wire       advance;
    wire       moved      = advance || advanced;
    wire       in_order   = !awaiting && (cleared ? seq_zero : (moved ? seq_after : seq_now));
    wire       behind     = cleared ? b[15] : (moved ? behind_after : behind_now);
    wire [8:0] length     = b[32:24];
    wire [2:0] header_take = reached({2'd0, length}, 5) ? 3'd5 : length[2:0];
    wire [63:0] header_word = {39'd0, length, 6'd0, b[34:33], kind};
    reg        room;                  // registered, two words of margin in the limit

    always @(posedge clk or posedge rst) begin
        if (rst)
            room <= 1'b0;
        else
            room <= !reached(buffer_level, ROOM_LIMIT) && buffer_ready;
    end

    // The CRC is compared at the cycle it is ready and acted on a cycle later.
    reg        crc_ok;
    reg        check_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            crc_ok    <= 1'b0;
            check_now <= 1'b0;
        end else begin
            crc_ok    <= crc == trailer_value;
            check_now <= check_pending;
        end
    end

    // Stream words pass a register before the buffer, which keeps the packing
    // logic off the buffer write. The header word goes a cycle after its beat,
    // during the first payload beat, which never closes a word. The final word
    // of a packet enters the register in the gap beat after its trailer, where
    // no stream word can be, and its ok bit is set on the way out at the check.
    // A word that ends a cut packet carries whatever the open word held, since
    // ok = 0 discards it.
    reg         stream_word;          // a word of the stream, the final word aside
    reg         stream_valid;
    reg  [65:0] stream_data;
    wire        final_stage = check_pending && accepting;
    reg         staged_valid;
    reg         staged_final;
    reg  [65:0] staged_data;

    // The word is chosen from the framing state alone (no decode is needed in
    // PAYLOAD, where no beat is bad), and the decode only decides the write.
    always @(*) begin
        stream_data  = {1'b0, framing != PAYLOAD || !lk, merged};
        stream_word  = header_write
                       || (payload_now && accepting && !lost && total >= 4'd8 && !(last_beat && total == 4'd8))
                       || (cut_short && accepting);
        stream_valid = stream_word || final_stage;
    end

    // The buffer refuses a write only while the engine side is in reset. A
    // refusal is seen a cycle late, which is soon enough because the reset lasts
    // several cycles and every later write of the packet is then dropped.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            staged_valid <= 1'b0;
            staged_final <= 1'b0;
            staged_data  <= 66'd0;
            buffer_valid <= 1'b0;
            buffer_data  <= 66'd0;
        end else begin
            staged_valid <= stream_valid;
            staged_final <= final_stage;
            staged_data  <= stream_data;
            buffer_valid <= staged_valid;
            buffer_data  <= {staged_final ? crc_ok && !lost : staged_data[65], staged_data[64:0]};
        end
    end

    wire write_refused = buffer_valid && !buffer_ready;
    assign advance     = check_now && accepting && !lost && crc_ok;
    wire want_nak      = check_now && (disposition == AHEAD || (disposition == IN_ORDER && !advance));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            restart           <= 1'b0;
            framing           <= BETWEEN;
            bytes_after       <= 9'd507;
            take              <= 3'd0;
            total             <= 4'd0;
            last_beat         <= 1'b0;
            fill              <= 3'd0;
            word              <= 64'd0;
            accepting         <= 1'b0;
            lost              <= 1'b0;
            disposition       <= DUPLICATE;
            header_ack        <= 8'd0;
            check_pending     <= 1'b0;
            trailer_value     <= 32'd0;
            nak_outstanding   <= 1'b0;
            rx_locked         <= 1'b0;
            peer_training     <= 1'b0;
            ready_ok          <= 1'b0;
            cleared_ok        <= 1'b0;
            clear_done        <= 2'd0;
            awaiting          <= 1'b1;
            restart_count     <= 4'd0;
            fresh_count       <= 4'd0;
            peer_ready_seq    <= 8'd0;
            peer_ack          <= 8'd0;
            peer_nak_count    <= 4'd0;
            peer_nak_seq      <= 8'd0;
            expected          <= 8'd0;
            nak_count         <= 4'd0;
            host_credit       <= 36'd0;
            host_credit_valid <= 3'd0;
            crc_errors        <= 16'd0;
            advanced          <= 1'b0;
            header_write      <= 1'b0;
            cleared           <= 1'b0;
            crc_failed        <= 1'b0;
            nak_requested     <= 1'b0;
        end else begin
            restart       <= bad;
            rx_locked     <= lk;
            advanced      <= advance;
            header_write  <= header_now && in_order && room && !length_zero;
            cleared       <= (ready_now && b[16]) || own_clear;
            check_pending <= 1'b0;

            // HEADER
            if (header_now) begin
                header_ack  <= b[23:16];
                bytes_after <= length - 9'd5;
                take        <= header_take;
                total       <= {1'b0, header_take};
                last_beat   <= !reached({2'd0, length}, 6);
                fill        <= 3'd0;
                word        <= header_word;
                lost        <= 1'b0;
                accepting   <= in_order && room;
                disposition <= in_order ? IN_ORDER : (behind || awaiting ? DUPLICATE : AHEAD);
                framing     <= length_zero ? TRAILER : PAYLOAD;
            end

            // PAYLOAD
            if (payload_now) begin
                bytes_after <= bytes_after - 9'd5;
                take        <= next_take;
                total       <= {1'b0, total[2:0]} + {1'b0, next_take};
                last_beat   <= !reached({2'd0, bytes_after}, 6);
                word        <= word_next;
                fill        <= total[2:0];
                if (last_beat)
                    framing <= TRAILER;
            end

            if (write_refused)
                lost <= 1'b1;

            if (header_now)
                peer_training <= 1'b0;

            // TRAILER AND CHECK
            if (trailer_now) begin
                trailer_value <= b[31:0];
                check_pending <= 1'b1;
                framing       <= GAP;
            end

            // Counters move a cycle after the check to keep them off its path.
            crc_failed    <= check_now && !crc_ok;
            nak_requested <= want_nak && !nak_outstanding;
            if (crc_failed)
                crc_errors <= crc_errors + 16'd1;
            if (nak_requested)
                nak_count <= nak_count + 4'd1;

            if (check_now) begin
                if (!header_now)
                    accepting <= 1'b0;
                if (crc_ok)
                    peer_ack <= header_ack;
                // A fresh RDY in the gap beat has just cleared expected, and the
                // packet it follows must not move it off zero.
                if (advance && !cleared) begin
                    expected        <= expected + 8'd1;
                    nak_outstanding <= 1'b0;
                end
                if (want_nak)
                    nak_outstanding <= 1'b1;
            end

            if (cut_short) begin
                accepting <= 1'b0;
                framing   <= BETWEEN;
            end else if (bad) begin
                framing <= BETWEEN;
            end

            // CONTROL BEATS
            if (control_now) begin
                if (framing == GAP)
                    framing <= BETWEEN;
                peer_training <= is_ts;
            end

            if (ts_now)
                ready_ok <= 1'b0;

            if (idle_now) begin
                peer_ack <= b[31:24];
                if (!awaiting) begin
                    case (b[11:8])
                        4'd0: begin host_credit[11:0]  <= b[23:12]; host_credit_valid[0] <= 1'b1; end
                        4'd1: begin host_credit[23:12] <= b[23:12]; host_credit_valid[1] <= 1'b1; end
                        4'd2: begin host_credit[35:24] <= b[23:12]; host_credit_valid[2] <= 1'b1; end
                        default: ;
                    endcase
                end
            end

            if (nak_now) begin
                peer_ack       <= b[15:8];
                peer_nak_seq   <= b[15:8];
                peer_nak_count <= peer_nak_count + 4'd1;
            end

            if (ready_now) begin
                peer_ready_seq <= b[15:8];
                peer_ack       <= b[15:8];
                if (ready_run)
                    ready_ok <= 1'b1;
                if (cleared_run && b[18])
                    cleared_ok <= 1'b1;
                if (b[18])
                    awaiting <= 1'b0;
                if (run_seen)
                    restart_count <= restart_count + 4'd1;
                if (b[16]) begin
                    expected          <= 8'd0;
                    nak_outstanding   <= 1'b0;
                    host_credit_valid <= 3'd0;
                    if (!fresh_episode)
                        fresh_count <= fresh_count + 4'd1;
                end
            end

            if (!lk) begin
                peer_training <= 1'b0;
                ready_ok      <= 1'b0;
            end

            if (own_clear) begin
                clear_done        <= clear_request;
                expected          <= 8'd0;
                nak_outstanding   <= 1'b0;
                host_credit_valid <= 3'd0;
                cleared_ok        <= 1'b0;
                awaiting          <= 1'b1;
                lost              <= 1'b1;
            end
        end
    end

endmodule
