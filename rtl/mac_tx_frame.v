// Transmit request arbitration and Ethernet, IPv4 and UDP header build into the transmit queues.
module mac_tx_frame (
    input  wire         clk,
    input  wire         rst,

    input  wire [47:0]  port_mac,
    input  wire [31:0]  port_ip,
    input  wire [15:0]  port_udp,
    input  wire         core_reset,    // clk_core side in reset, synchronized

    input  wire         txi_valid,
    output wire         txi_ready,
    input  wire [47:0]  txi_dst_mac,
    input  wire [31:0]  txi_dst_ip,
    input  wire [15:0]  txi_dst_port,
    input  wire [191:0] txi_thdr,
    input  wire [10:0]  txi_len,
    input  wire [15:0]  txi_sum,
    input  wire         txi_pay_valid,
    output wire         txi_pay_ready,
    input  wire [63:0]  txi_pay_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         txi_pay_last,  // the word count ends the payload
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         txa_valid,
    output wire         txa_ready,
    input  wire [47:0]  txa_dst_mac,
    input  wire [31:0]  txa_dst_ip,
    input  wire [15:0]  txa_dst_port,
    input  wire [191:0] txa_thdr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]  txa_len,       // acks and rejects carry no payload
    input  wire [15:0]  txa_sum,
    input  wire         txa_pay_valid,
    input  wire [63:0]  txa_pay_data,
    input  wire         txa_pay_last,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         txa_pay_ready,

    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [67:0]  fifo_data,     // {last, bytes - 1, data}
    output reg          fifo_control,  // entry belongs in the control queue
    input  wire         fifo_up,       // FIFO write side out of reset
    input  wire         data_room,     // room for a whole data frame
    input  wire         control_room,  // room for a whole control frame

    output reg  [31:0]  cnt_tx_frames
);

    localparam S_IDLE = 2'd0;
    localparam S_SUM  = 2'd1;
    localparam S_HDR  = 2'd2;
    localparam S_PAY  = 2'd3;

    reg  [1:0]   state;
    reg  [3:0]   word;
    reg  [7:0]   words_left;    // full payload words not yet taken
    reg          dropping;      // FIFO was reset under this frame

    reg          stage_valid;
    reg  [67:0]  stage_data;

    reg          from_ack;
    reg          ack_done;
    reg  [47:0]  dst_mac;
    reg  [31:0]  dst_ip;
    reg  [15:0]  dst_port;
    reg  [191:0] thdr;
    reg  [10:0]  len;
    reg  [15:0]  pay_sum;
    reg  [47:0]  src_mac;
    reg  [31:0]  src_ip;
    reg  [15:0]  src_port;
    reg  [15:0]  ident;
    reg  [15:0]  ip_csum;
    reg  [15:0]  udp_csum;

    // ARBITRATION
    // A data request is taken at once and its fields captured. An ack or
    // reject is read in place and taken only when its headers are built,
    // because the target engine holds it until then, and a selector on the
    // header words is cheaper than one on every captured bit. Either request
    // waits until its queue has room for the whole frame, so the builder never
    // stalls inside a frame and an ack waits for one data frame at most.
    wire pick_ack = txa_valid && control_room;
    wire accept   = (state == S_IDLE) && fifo_up && !ack_done && (pick_ack || (txi_valid && data_room));

    assign txa_ready     = ack_done;
    assign txi_ready     = accept && !pick_ack;
    assign txa_pay_ready = 1'b0;

    // REQUEST CAPTURE
    always @(posedge clk) begin
        if (accept) begin
            dst_mac  <= txi_dst_mac;
            dst_ip   <= txi_dst_ip;
            dst_port <= txi_dst_port;
            thdr     <= txi_thdr;
            len      <= pick_ack ? 11'd0 : txi_len;
            pay_sum  <= pick_ack ? 16'd0 : txi_sum;
            src_mac  <= port_mac;
            src_ip   <= port_ip;
            src_port <= port_udp;
        end
    end

    // HEADER WORDS
    // Byte lane k of an entry leaves k-th. The checksum pass reads words 2 to
    // 8 through the same selector, and word 5 then also offers the payload
    // sum, the UDP length and the protocol for the pseudo header.
    wire [11:0] total_sum = {1'b0, len} + 12'd52;
    wire [15:0] total_len = {4'd0, total_sum};
    wire [15:0] udp_len   = {4'd0, {1'b0, len[10:5]} + 7'd1, len[4:0]};

    function [15:0] swap;
        input [15:0] value;
        swap = {value[7:0], value[15:8]};
    endfunction

    wire [47:0]  hdr_dst_mac  = from_ack ? txa_dst_mac  : dst_mac;
    wire [31:0]  hdr_dst_ip   = from_ack ? txa_dst_ip   : dst_ip;
    wire [15:0]  hdr_dst_port = from_ack ? txa_dst_port : dst_port;
    wire [191:0] hdr_thdr     = from_ack ? txa_thdr     : thdr;

    reg [63:0] header_word;

    always @(*) begin
        case (word)
            4'd0: header_word = {swap(src_mac[47:32]), swap(hdr_dst_mac[15:0]), swap(hdr_dst_mac[31:16]), swap(hdr_dst_mac[47:32])};
            4'd1: header_word = {16'h0045, 16'h0008, swap(src_mac[15:0]), swap(src_mac[31:16])};
            4'd2: header_word = {16'h1140, 16'h0040, swap(ident), swap(total_len)};
            4'd3: header_word = {swap(hdr_dst_ip[31:16]), swap(src_ip[15:0]), swap(src_ip[31:16]), swap(ip_csum)};
            4'd4: header_word = {swap(udp_len), swap(hdr_dst_port), swap(src_port), swap(hdr_dst_ip[15:0])};
            4'd5: header_word = {16'h1100, swap(udp_len), swap(pay_sum), swap(udp_csum)};
            4'd6: header_word = hdr_thdr[63:0];
            4'd7: header_word = hdr_thdr[127:64];
            4'd8: header_word = hdr_thdr[191:128];
            default: header_word = txi_pay_data;
        endcase
    end

    // CHECKSUMS
    // The pair sums and the accumulators are one register stage each. The
    // IPv4 sum starts at 0x4500 for the word 1 term and takes only the first
    // half of word 4. Both checksum fields read as zero during the pass.
    reg  [63:0] sum_word;
    reg         pass_ip;
    reg         pass_udp;
    reg         pass_w4;
    reg         pair_ip;
    reg         pair_udp;
    reg         pair_w4;
    reg  [16:0] pair_low;
    reg  [16:0] pair_high;
    reg  [15:0] pair_first;
    wire [17:0] word_sum = {1'b0, pair_low} + {1'b0, pair_high};
    reg  [19:0] ip_acc;
    reg  [20:0] udp_acc;
    reg         ip_last;
    reg         udp_last;
    reg         ip_fold;
    reg         udp_fold;
    reg  [16:0] ip_once;
    reg  [16:0] udp_once;
    // A carry out of the first fold leaves at most 0x001E below it, so the
    // second fold adds into the low five bits only.
    wire [15:0] ip_twice  = {ip_once[15:5], ip_once[4:0] + {4'd0, ip_once[16]}};
    wire [15:0] udp_twice = {udp_once[15:5], udp_once[4:0] + {4'd0, udp_once[16]}};

    always @(posedge clk) begin
        sum_word   <= header_word;
        pass_ip    <= (state == S_SUM) && (word == 4'd2 || word == 4'd3 || word == 4'd4);
        pass_udp   <= (state == S_SUM) && (word >= 4'd3);
        pass_w4    <= word == 4'd4;
        pair_ip    <= pass_ip;
        pair_udp   <= pass_udp;
        pair_w4    <= pass_w4;
        pair_low   <= {1'b0, swap(sum_word[15:0])}  + {1'b0, swap(sum_word[31:16])};
        pair_high  <= {1'b0, swap(sum_word[47:32])} + {1'b0, swap(sum_word[63:48])};
        pair_first <= swap(sum_word[15:0]);

        if (accept)
            ip_acc <= 20'h04500;
        else if (pair_ip)
            ip_acc <= ip_acc + (pair_w4 ? {4'd0, pair_first} : {2'd0, word_sum});

        if (accept)
            udp_acc <= 21'd0;
        else if (pair_udp)
            udp_acc <= udp_acc + {3'd0, word_sum};

        ip_last  <= pair_ip && pair_w4;
        udp_last <= pair_udp && !pass_udp;
        ip_fold  <= ip_last;
        udp_fold <= udp_last;
        ip_once  <= {1'b0, ip_acc[15:0]} + {13'd0, ip_acc[19:16]};
        udp_once <= {1'b0, udp_acc[15:0]} + {12'd0, udp_acc[20:16]};

        if (accept)
            ip_csum <= 16'd0;
        else if (ip_fold)
            ip_csum <= ~ip_twice;

        // A computed UDP checksum of zero is sent as 0xFFFF.
        if (accept)
            udp_csum <= 16'd0;
        else if (udp_fold)
            udp_csum <= ~udp_twice | {16{udp_twice == 16'hFFFF}};
    end

    assign fifo_valid = stage_valid;
    assign fifo_data  = stage_data;

    // SEQUENCE
    wire        entry_written = fifo_valid && fifo_ready;
    wire        stage_free = !stage_valid || entry_written;
    wire        pay_take   = (state == S_PAY) && txi_pay_valid && (dropping || stage_free);
    wire [2:0]  tail_bytes = len[2:0] - 3'd1;
    wire        pay_last   = words_left[7:1] == 7'd0 && words_left[0] == (len[2:0] == 3'd0);
    wire        header_end = word == 4'd8;

    assign txi_pay_ready = pay_take;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_IDLE;
            word          <= 4'd0;
            words_left    <= 8'd0;
            dropping      <= 1'b0;
            from_ack      <= 1'b0;
            ack_done      <= 1'b0;
            ident         <= 16'd0;
            stage_valid   <= 1'b0;
            cnt_tx_frames <= 32'd0;
        end else begin
            ack_done <= 1'b0;
            if (entry_written)
                stage_valid <= 1'b0;

            // A clk_core reset empties the FIFO under a frame in progress. The
            // rest of the frame is consumed and not written, so no headless frame
            // reaches the wire.
            if (core_reset) begin
                stage_valid <= 1'b0;
                if (state != S_IDLE)
                    dropping <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    dropping <= 1'b0;
                    word     <= 4'd2;
                    if (accept) begin
                        from_ack   <= pick_ack;
                        state      <= S_SUM;
                        words_left <= txi_len[10:3];
                    end
                end

                S_SUM: begin
                    word <= word + 4'd1;
                    if (header_end) begin
                        state <= S_HDR;
                        word  <= 4'd0;
                    end
                end

                S_HDR: begin
                    if (dropping) begin
                        state    <= (len == 11'd0) ? S_IDLE : S_PAY;
                        word     <= 4'd9;
                        ack_done <= from_ack;
                    end else if (stage_free && !core_reset) begin
                        stage_valid <= 1'b1;
                        word        <= word + 4'd1;
                        if (header_end) begin
                            ack_done <= from_ack;
                            if (len == 11'd0) begin
                                state         <= S_IDLE;
                                ident         <= ident + 16'd1;
                                cnt_tx_frames <= cnt_tx_frames + 32'd1;
                            end else begin
                                state <= S_PAY;
                            end
                        end
                    end
                end

                default: begin
                    if (pay_take) begin
                        stage_valid <= !dropping && !core_reset;
                        words_left  <= words_left - 8'd1;
                        if (pay_last) begin
                            state <= S_IDLE;
                            ident <= ident + 16'd1;
                            if (!dropping)
                                cnt_tx_frames <= cnt_tx_frames + 32'd1;
                        end
                    end
                end
            endcase
        end
    end

    // STAGE DATA
    wire       word_last  = (state == S_HDR) ? (header_end && len == 11'd0) : pay_last;
    wire [2:0] word_bytes = (state == S_HDR) ? (word == 4'd5 ? 3'd1 : 3'd7) :
                            (pay_last ? tail_bytes : 3'd7);

    always @(posedge clk) begin
        if (stage_free) begin
            stage_data   <= {word_last, word_bytes, header_word};
            fifo_control <= from_ack;
        end
    end

endmodule
