// Receive frame parser: preamble, field checks, checksums, FCS and writes into the receive FIFO.
module mac_rx_parse (
    input  wire        clk,
    input  wire        rst,

    input  wire [7:0]  rx_byte,
    input  wire        rx_dv,
    input  wire        rx_er,

    input  wire        cfg_valid,
    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,
    input  wire [15:0] cfg_udp,

    output reg         wr_en,
    output wire [63:0] wr_data,
    output reg         commit,
    output reg         rewind,
    input  wire [9:0]  wr_free,
    input  wire        wr_blocked,

    output reg         evt_good,
    output reg         evt_drop,
    output reg         evt_fcs
);

    localparam S_WAIT  = 2'd0;
    localparam S_HUNT  = 2'd1;
    localparam S_PRE   = 2'd2;
    localparam S_FRAME = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // The byte count runs from the total length minus 20, loaded at byte 18,
    // so the last UDP byte sees LAST_UDP and the cycle after the last FCS
    // byte sees FRAME_END. The start value cannot reach either before byte 18.
    localparam [10:0] COUNT_START = 11'd1024;
    localparam [10:0] LAST_UDP    = 11'h7F2;
    localparam [10:0] FRAME_END   = 11'h7ED;

    reg  [1:0]  state;
    reg  [62:0] token;        // one-hot position of the current byte, 0 to 62
    reg  [2:0]  lane;         // FIFO byte lane of the next captured byte
    reg         odd;
    reg  [10:0] remaining;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    reg  [15:0] ip_total;
    reg  [10:0] udp_expect;   // UDP length the IP total length implies
    reg  [10:0] pay_len;
    reg  [7:0]  need;         // FIFO entries of the frame
    wire [10:0] total_low    = ip_total[10:0];
    wire [10:0] total_less20 = total_low - 11'd20;
    wire        length_sane  = (ip_total[15:11] == 5'd0) &&
                               (!pay_len[10] || pay_len[9:8] == 2'd0 || (pay_len[9:8] == 2'd1 && pay_len[7:0] == 8'd0));

    mac_crc32 fcs_check (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

    wire        pre    = state == S_PRE;
    wire        taking = (state == S_FRAME) && rx_dv;
    wire        at_last = remaining == LAST_UDP;
    wire        at_end  = remaining == FRAME_END;
    wire        byte_zero = rx_byte == 8'd0;

    // POSITION
    // The position flops need no reset, because every use is qualified by
    // taking, and S_PRE clears them before a frame.
    always @(posedge clk) begin
        if (pre) begin
            token     <= 63'd1;
            odd       <= 1'b0;
            remaining <= COUNT_START;
            crc       <= 32'hFFFFFFFF;
        end else if (taking) begin
            token     <= {token[61:0], 1'b0};
            odd       <= !odd;
            remaining <= token[18] ? total_less20 : remaining - 11'd1;
            crc       <= crc_next;
        end
    end

    // LENGTHS
    always @(posedge clk) begin
        if (taking) begin
            if (token[16]) ip_total[15:8] <= rx_byte;
            if (token[17]) ip_total[7:0]  <= rx_byte;
            if (token[18]) begin
                udp_expect <= total_less20;
                need       <= total_low[10:3] - {7'd0, total_low[2:0] < 3'd5};
            end
            if (token[19])
                pay_len <= {udp_expect[10:5] - 6'd1, udp_expect[4:0]};
        end
    end

    // FIELD CHECKS
    // The expected value and mask of the next byte are chosen one byte ahead,
    // so every byte meets one registered compare. A mismatch reaches field_bad
    // one byte after the byte that failed.
    reg  [7:0]  expect_byte;
    reg  [7:0]  expect_mask;
    reg         mismatch;

    wire [7:0]  next_byte =
        ({8{token[0]}}  & cfg_mac[39:32])           | ({8{token[1]}}  & cfg_mac[31:24]) |
        ({8{token[2]}}  & cfg_mac[23:16])           | ({8{token[3]}}  & cfg_mac[15:8])  |
        ({8{token[4]}}  & cfg_mac[7:0])             | ({8{token[11]}} & 8'h08)          |
        ({8{token[13]}} & 8'h45)                    | ({8{token[22]}} & 8'h11)          |
        ({8{token[29]}} & cfg_ip[31:24])            | ({8{token[30]}} & cfg_ip[23:16])  |
        ({8{token[31]}} & cfg_ip[15:8])             | ({8{token[32]}} & cfg_ip[7:0])    |
        ({8{token[35]}} & cfg_udp[15:8])            | ({8{token[36]}} & cfg_udp[7:0])   |
        ({8{token[37]}} & {5'd0, udp_expect[10:8]}) | ({8{token[38]}} & udp_expect[7:0]) |
        ({8{token[41]}} & 8'h10)                    |
        ({8{token[61]}} & {5'd0, pay_len[10:8]})    | ({8{token[62]}} & pay_len[7:0]);
    wire        next_full =
        token[0]  || token[1]  || token[2]  || token[3]  || token[4]  || token[11] ||
        token[12] || token[13] || token[20] || token[22] || token[29] || token[30] ||
        token[31] || token[32] || token[35] || token[36] || token[37] || token[38] ||
        token[61] || token[62];
    wire [7:0]  next_mask = {8{next_full}} | ({8{token[19]}} & 8'h3F) | ({8{token[41]}} & 8'hF0);

    always @(posedge clk) begin
        if (pre) begin
            expect_byte <= cfg_mac[47:40];
            expect_mask <= 8'hFF;
        end else if (taking) begin
            expect_byte <= next_byte;
            expect_mask <= next_mask;
        end
    end

    // CHECKSUMS
    // Halfwords are summed with the carry added back one cycle later, so a sum
    // is correct when accumulator plus carry is 0xFFFF. The UDP sum starts at
    // the protocol number, and the UDP length term is added twice (header and
    // pseudo header) by holding it over byte 40.
    reg  [7:0]  high_byte;
    reg  [15:0] term;
    reg         term_ip;
    reg         term_udp;
    reg         pad_next;
    reg  [15:0] ip_acc;
    reg         ip_carry;
    reg  [15:0] udp_acc;
    reg         udp_carry;
    reg         in_ip_hdr;
    reg         in_udp_sum;
    reg         in_stream;
    reg         capture;      // byte goes to the FIFO lanes

    wire        load_term = taking && ((odd && (in_ip_hdr || in_udp_sum)) || pad_next);

    always @(posedge clk) begin
        if (taking && !odd)
            high_byte <= rx_byte;

        if (load_term)
            term[15:8] <= high_byte;
        if (load_term && pad_next)
            term[7:0] <= 8'd0;
        else if (load_term)
            term[7:0] <= rx_byte;

        term_ip  <= taking && odd && in_ip_hdr;
        term_udp <= taking && ((odd && in_udp_sum) || pad_next || token[40]);

        if (pre)
            {ip_carry, ip_acc} <= 17'd0;
        else if (term_ip)
            {ip_carry, ip_acc} <= {1'b0, ip_acc} + {1'b0, term} + {16'd0, ip_carry};

        if (pre)
            {udp_carry, udp_acc} <= 17'h00011;
        else if (term_udp)
            {udp_carry, udp_acc} <= {1'b0, udp_acc} + {1'b0, term} + {16'd0, udp_carry};
    end

    wire ip_sum_ok  = (&ip_acc[15:1])  && (ip_acc[0]  ^ ip_carry);
    wire udp_sum_ok = (&udp_acc[15:1]) && (udp_acc[0] ^ udp_carry);

    // FRAME PARSE
    reg         receive_error;
    reg         field_bad;
    reg         write_ok;
    reg         blocked_seen;
    reg         overrun;
    reg         udp_zero;
    reg  [3:0]  opcode;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_WAIT;
            receive_error <= 1'b0;
            field_bad     <= 1'b0;
            mismatch      <= 1'b0;
            write_ok      <= 1'b0;
            blocked_seen  <= 1'b0;
            overrun       <= 1'b0;
            udp_zero      <= 1'b0;
            opcode        <= 4'd0;
            in_ip_hdr     <= 1'b0;
            in_udp_sum    <= 1'b0;
            in_stream     <= 1'b0;
            capture       <= 1'b0;
            pad_next      <= 1'b0;
        end else begin
            mismatch <= taking && |((rx_byte ^ expect_byte) & expect_mask);
            if (mismatch)
                field_bad <= 1'b1;

            case (state)
                S_WAIT: if (!rx_dv) state <= S_HUNT;

                S_HUNT: if (rx_dv) state <= (rx_byte == 8'h55) ? S_PRE : S_WAIT;

                S_PRE: begin
                    if (!rx_dv)
                        state <= S_HUNT;
                    else if (rx_byte == 8'hD5)
                        state <= S_FRAME;
                    else if (rx_byte != 8'h55)
                        state <= S_WAIT;

                    receive_error <= 1'b0;
                    field_bad     <= !cfg_valid;
                    write_ok      <= 1'b0;
                    blocked_seen  <= wr_blocked;
                    overrun       <= 1'b0;
                    udp_zero      <= 1'b0;
                    opcode        <= 4'd0;
                    in_ip_hdr     <= 1'b0;
                    in_udp_sum    <= 1'b0;
                    in_stream     <= 1'b0;
                    capture       <= 1'b0;
                    pad_next      <= 1'b0;
                end

                default: begin
                    if (!rx_dv) begin
                        state <= S_HUNT;
                    end else begin
                        if (rx_er)
                            receive_error <= 1'b1;
                        if (wr_blocked)
                            blocked_seen <= 1'b1;
                        if (at_end)
                            overrun <= 1'b1;

                        // Region flags describe the next byte.
                        in_ip_hdr  <= (in_ip_hdr || token[13]) && !token[33];
                        in_udp_sum <= (in_udp_sum || token[25]) && !at_last;
                        in_stream  <= (in_stream || token[41]) && !at_last;
                        capture    <= ((in_stream || token[41]) && !at_last) || token[5] || token[6] ||
                                      token[7]  || token[8]  || token[9]  || token[10] || token[15] ||
                                      token[16] || token[25] || token[26] || token[27] || token[28] ||
                                      token[33] || token[34] || token[35] || token[36];
                        pad_next   <= at_last && in_udp_sum && !odd;

                        // The payload length is at most 1,280 for an IP total length in 52..1,332.
                        if (token[20] && !length_sane)
                            field_bad <= 1'b1;
                        if (token[20])
                            write_ok <= !field_bad && !mismatch && !blocked_seen && length_sane &&
                                        (wr_free >= {2'd0, need});
                        if (token[40])
                            udp_zero <= byte_zero;
                        if (token[41])
                            udp_zero <= udp_zero && byte_zero;
                        if (token[42])
                            opcode <= rx_byte[3:0];
                    end
                end
            endcase
        end
    end

    // FIFO WRITES
    // Captured bytes fill the lane registers in turn. The first metadata word
    // is bytes 6 to 11 and 16 to 17 (source MAC, IP total length), written at
    // byte 22 once the room check is done, and the second is bytes 26 to 29
    // and 34 to 37 (source IP, source port, destination port). The transport
    // header then starts in lane 0. Lanes 1 to 7 are cleared by every write,
    // so a short last word is zero padded.
    reg  [7:0]  lane_byte [0:7];

    wire        word_end = token[21] || token[37] || (in_stream && (lane == 3'd7 || at_last));

    always @(posedge clk) begin
        if (pre)
            lane <= 3'd0;
        else if (taking && capture)
            lane <= lane + 3'd1;
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : lanes
            always @(posedge clk) begin
                if (pre || (k != 0 && wr_en))
                    lane_byte[k] <= 8'd0;
                else if (taking && capture && lane == k)
                    lane_byte[k] <= rx_byte;
            end
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            wr_en <= 1'b0;
        else
            wr_en <= taking && write_ok && word_end;
    end

    assign wr_data = {lane_byte[7], lane_byte[6], lane_byte[5], lane_byte[4],
                      lane_byte[3], lane_byte[2], lane_byte[1], lane_byte[0]};

    // FRAME VERDICT
    // The next frame cannot write before its byte 22, so the commit or rewind
    // always lands first.
    wire frame_done = (state == S_FRAME) && !rx_dv;
    wire opcode_ok  = (opcode == 4'd1 && pay_len != 11'd0) || opcode == 4'd2 ||
                      ((opcode == 4'd3 || opcode == 4'd4) && pay_len == 11'd0);

    reg  check_valid;
    reg  fcs_bad;
    reg  other_bad;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            check_valid <= 1'b0;
            fcs_bad     <= 1'b0;
            other_bad   <= 1'b0;
            commit      <= 1'b0;
            rewind      <= 1'b0;
            evt_good    <= 1'b0;
            evt_drop    <= 1'b0;
            evt_fcs     <= 1'b0;
        end else begin
            check_valid <= frame_done;
            if (frame_done) begin
                fcs_bad   <= (crc != CRC_RESIDUE) || receive_error;
                // A DATA frame without payload is the initiator's window probe.
                other_bad <= field_bad || mismatch || !write_ok || blocked_seen || wr_blocked || !opcode_ok ||
                             !at_end || overrun || udp_zero || !ip_sum_ok || !udp_sum_ok;
            end

            commit   <= 1'b0;
            rewind   <= 1'b0;
            evt_good <= 1'b0;
            evt_drop <= 1'b0;
            evt_fcs  <= 1'b0;
            if (check_valid) begin
                if (fcs_bad) begin
                    rewind  <= 1'b1;
                    evt_fcs <= 1'b1;
                end else if (other_bad) begin
                    rewind   <= 1'b1;
                    evt_drop <= 1'b1;
                end else begin
                    commit   <= 1'b1;
                    evt_good <= 1'b1;
                end
            end
        end
    end

endmodule
