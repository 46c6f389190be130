// Target engine: RECEIVE on each data frame, payload staging, acks and rejects for one port.
/* verilator lint_off UNUSEDSIGNAL */
module target_engine #(
    parameter PORT = 0
) (
    input  wire         clk_engine,
    input  wire         rst_engine,

    input  wire         rxd_valid,
    output wire         rxd_ready,
    input  wire [47:0]  rxd_src_mac,
    input  wire [31:0]  rxd_src_ip,
    input  wire [15:0]  rxd_src_port,
    input  wire [191:0] rxd_thdr,
    input  wire [10:0]  rxd_len,
    input  wire         rxd_pay_valid,
    output wire         rxd_pay_ready,
    input  wire [63:0]  rxd_pay_data,
    input  wire         rxd_pay_last,

    output wire         op_valid,
    input  wire         op_ready,
    output wire [2:0]   op_code,
    output wire [15:0]  op_target,
    output wire [255:0] op_args,
    input  wire         res_valid,
    input  wire [3:0]   res_status,
    input  wire [3:0]   res_flags,     // not needed here
    input  wire [31:0]  res_aux,
    input  wire [255:0] res_ctx,
    input  wire [7:0]   coarse_time,   // RECEIVE takes the time inside the cache
    input  wire [9:0]   seg_delivered, // RX_SEGMENT packets of this port acknowledged by the controller

    output wire         txa_valid,
    input  wire         txa_ready,
    output wire [47:0]  txa_dst_mac,
    output wire [31:0]  txa_dst_ip,
    output wire [15:0]  txa_dst_port,
    output wire [191:0] txa_thdr,
    output wire [10:0]  txa_len,
    output wire [15:0]  txa_sum,
    output wire         txa_pay_valid,
    input  wire         txa_pay_ready,
    output wire [63:0]  txa_pay_data,
    output wire         txa_pay_last,

    output wire         seg_valid,
    input  wire         seg_ready,
    output wire [63:0]  seg_data,
    output wire         seg_last,

    output reg          drop_evt,
    output reg  [15:0]  drop_evt_index,
    output reg  [31:0]  cnt_drops,
    output reg  [31:0]  cnt_acks,
    output reg  [31:0]  cnt_rejects,
    output reg  [31:0]  cnt_acks_dropped
);
/* verilator lint_on UNUSEDSIGNAL */

    localparam [3:0] ST_ACCEPT      = 4'd5;
    localparam [3:0] ST_DUPLICATE   = 4'd6;
    localparam [3:0] ST_ZERO_WINDOW = 4'd7;
    localparam [3:0] ST_REJECT      = 4'd8;
    localparam [3:0] ST_DROP        = 4'd9;

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_ISSUE   = 3'd1;
    localparam [2:0] S_RESULT  = 3'd2;
    localparam [2:0] S_COPY    = 3'd3;
    localparam [2:0] S_DISCARD = 3'd4;
    localparam [2:0] S_FINISH  = 3'd5;

    reg  [2:0]   state;

    // FRAME HEADER
    reg  [47:0]  src_mac;
    reg  [31:0]  src_ip;
    reg  [15:0]  src_port;
    reg  [191:0] thdr;
    reg  [10:0]  len;
    reg  [2:0]   blocks;
    reg  [7:0]   window;
    reg          room;

    function [7:0] hbyte;
        input [191:0] h;
        input integer i;
        hbyte = h[8*i +: 8];
    endfunction

    wire [3:0]  opcode       = thdr[3:0];
    wire [3:0]  conn         = thdr[11:8];
    wire        last_of_msg  = thdr[15];
    wire [15:0] our_index    = {hbyte(thdr, 2), hbyte(thdr, 3)};
    wire [15:0] sender_index = {hbyte(thdr, 4), hbyte(thdr, 5)};
    wire [15:0] frame_gen    = {hbyte(thdr, 6), hbyte(thdr, 7)};
    wire [23:0] frame_seq    = {hbyte(thdr, 8), hbyte(thdr, 9), hbyte(thdr, 10)};
    wire [7:0]  msg_block    = hbyte(thdr, 15);
    wire [31:0] msg_id       = {hbyte(thdr, 16), hbyte(thdr, 17), hbyte(thdr, 18), hbyte(thdr, 19)};

    // STAGING SPACE
    reg  [5:0]  free_blocks;
    wire        release_block;
    wire [2:0]  rxd_blocks = rxd_len[10:8] + {2'd0, |rxd_len[7:0]};
    wire        rxd_room   = free_blocks >= {3'd0, rxd_blocks};
    wire [5:0]  rxd_window = rxd_room ? free_blocks - {3'd0, rxd_blocks} : free_blocks;

    // CONTEXT REQUEST
    assign op_valid  = state == S_ISSUE;
    assign op_code   = 3'd5;
    assign op_target = our_index;
    assign op_args   = {96'd0, src_port, src_ip, src_mac,
                        2'd0, room, window, len, frame_seq, frame_gen[11:0], conn,
                        1'b0, (opcode != 4'd1)};

    // REPLY
    reg          reply_pending;
    reg          reply_is_reject;
    reg  [191:0] reply_thdr;
    reg  [47:0]  reply_mac;
    reg  [31:0]  reply_ip;
    reg  [15:0]  reply_port;

    assign txa_valid     = reply_pending;
    assign txa_dst_mac   = reply_mac;
    assign txa_dst_ip    = reply_ip;
    assign txa_dst_port  = reply_port;
    assign txa_thdr      = reply_thdr;
    assign txa_len       = 11'd0;
    assign txa_sum       = 16'd0;
    assign txa_pay_valid = 1'b0;
    assign txa_pay_data  = 64'd0;
    assign txa_pay_last  = 1'b0;

    wire [15:0] ctx_peer_index = res_ctx[64 + 47 : 64 + 32];
    wire [11:0] ctx_local_gen  = res_ctx[192 + 47 : 192 + 36];
    wire [47:0] ctx_peer_mac   = res_ctx[47:0];
    wire [15:0] ctx_peer_udp   = res_ctx[63:48];
    wire [31:0] ctx_peer_ip    = res_ctx[64 + 31 : 64];

    // A reject is formed from the frame registers, which hold until it has
    // been moved into the reply register.
    reg         reject_pending;
    reg  [11:0] reject_gen;

    wire [191:0] reject_thdr = {
        48'd0, frame_gen[7:0], frame_gen[15:8], 40'd0,
        frame_seq[7:0], frame_seq[15:8], frame_seq[23:16],
        reject_gen[7:0], 4'd0, reject_gen[11:8], our_index[7:0], our_index[15:8],
        sender_index[7:0], sender_index[15:8], 4'd0, conn, 8'h14
    };

    // HELD ACKS
    // An ack leaves only once the controller's link layer has acknowledged every
    // segment of the blocks accepted up to its frame. Each entry keeps that
    // segment count, and the window is filled in when the ack is released.
    localparam HELD_LOG2 = 4;

    reg  [9:0]   claimed;                // blocks accepted since the engine reset
    reg  [9:0]   claimed_after;          // with the frame in hand
    reg  [HELD_LOG2:0] held_wr;
    reg  [HELD_LOG2:0] held_rd;
    wire [HELD_LOG2:0] held_used = held_wr - held_rd;
    wire         held_full = held_used[HELD_LOG2];
    wire         ack_made  = state == S_RESULT && res_valid &&
                             (res_status == ST_ACCEPT || res_status == ST_DUPLICATE || res_status == ST_ZERO_WINDOW);
    wire [9:0]   ack_needs = (res_status == ST_ACCEPT) ? claimed_after : claimed;

    wire [177:0] ack_entry = {ack_needs, src_port, src_ip, src_mac, res_aux[23:0], ctx_local_gen, ctx_peer_index,
                              our_index, conn};
    wire [177:0] held_out;

    ram_sdp_lut #(.WIDTH(178), .DEPTH_LOG2(HELD_LOG2)) held_acks (
        .clk(clk_engine), .wr_en(ack_made && !held_full), .wr_addr(held_wr[HELD_LOG2-1:0]), .wr_data(ack_entry),
        .rd_addr(held_rd[HELD_LOG2-1:0]), .rd_data(held_out)
    );

    reg          head_valid;
    reg          head_due;
    reg  [177:0] head;

    wire [9:0]   head_needs    = head[177:168];
    wire         head_reached  = seg_delivered - head_needs < 10'd512;
    wire [15:0]  head_port     = head[167:152];
    wire [31:0]  head_ip       = head[151:120];
    wire [47:0]  head_mac      = head[119:72];
    wire [23:0]  head_expected = head[71:48];
    wire [11:0]  head_gen      = head[47:36];
    wire [15:0]  head_peer     = head[35:20];
    wire [15:0]  head_index    = head[19:4];
    wire [3:0]   head_conn     = head[3:0];
    wire         head_fill     = !head_valid && held_used != {(HELD_LOG2 + 1){1'b0}};
    wire         load_reject   = !reply_pending && reject_pending;
    wire         load_ack      = !reply_pending && !reject_pending && head_due;

    // Bytes 0 to 23 of the transport header, byte 0 in the low bits.
    wire [191:0] ack_thdr = {
        64'd0, 8'd0, 2'd0, free_blocks, head_expected[7:0], head_expected[15:8], head_expected[23:16], 24'd0,
        head_gen[7:0], 4'd0, head_gen[11:8], head_index[7:0], head_index[15:8],
        head_peer[7:0], head_peer[15:8], 4'd0, head_conn, 8'h13
    };

    // PAYLOAD COPY
    reg  [7:0]  copy_word;     // word within the frame
    reg  [4:0]  write_block;   // staging block of the frame's first block
    wire [2:0]  frame_block = copy_word[7:5];
    wire        copy_take   = (state == S_COPY) && rxd_pay_valid;
    wire        block_done  = copy_take && (copy_word[4:0] == 5'd31 || rxd_pay_last);
    wire [4:0]  copy_block  = write_block + {2'd0, frame_block};

    assign rxd_ready     = state == S_IDLE;
    assign rxd_pay_ready = (state == S_COPY) || (state == S_DISCARD);

    // SEGMENT RECORD
    // A block's record is written one step ahead of its last word, at the
    // result for block 0 and at the end of the previous block otherwise. The
    // record block RAM then never reads a record in the cycle it is written.
    wire [2:0]   record_block = frame_block + {2'd0, state == S_COPY};
    wire         record_we    = (state == S_RESULT && res_valid && res_status == ST_ACCEPT && len != 11'd0) ||
                                (block_done && !rxd_pay_last);
    wire [8:0]   tail_len  = len[8:0] - {record_block[0], 8'd0};
    wire [8:0]   block_len = (record_block == blocks - 3'd1) ? tail_len : 9'd256;
    wire [7:0]   block_msg = msg_block + {5'd0, record_block};
    wire         first_seg = block_msg == 8'd0;
    wire         last_seg  = last_of_msg && (record_block == blocks - 3'd1);
    wire [23:0]  block_seq = frame_seq + {13'd0, record_block, 8'd0};
    wire [102:0] record    = {conn, block_seq, block_len, block_msg, 8'd0, msg_id, last_seg, first_seg, our_index};

    // MAIN SEQUENCE
    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            state           <= S_IDLE;
            reply_pending   <= 1'b0;
            reply_is_reject <= 1'b0;
            reject_pending  <= 1'b0;
            free_blocks     <= 6'd32;
            copy_word       <= 8'd0;
            write_block     <= 5'd0;
            drop_evt        <= 1'b0;
            drop_evt_index  <= 16'd0;
            cnt_drops       <= 32'd0;
            cnt_acks        <= 32'd0;
            cnt_rejects     <= 32'd0;
        end else begin
            drop_evt <= 1'b0;

            if (txa_valid && txa_ready) begin
                reply_pending <= 1'b0;
                if (reply_is_reject)
                    cnt_rejects <= cnt_rejects + 32'd1;
                else
                    cnt_acks <= cnt_acks + 32'd1;
            end

            // Rejects claim no delivery and go ahead of held acks
            if (load_reject) begin
                reply_pending   <= 1'b1;
                reply_is_reject <= 1'b1;
                reply_thdr      <= reject_thdr;
                reply_mac       <= src_mac;
                reply_ip        <= src_ip;
                reply_port      <= src_port;
                reject_pending  <= 1'b0;
            end else if (load_ack) begin
                reply_pending   <= 1'b1;
                reply_is_reject <= 1'b0;
                reply_thdr      <= ack_thdr;
                reply_mac       <= head_mac;
                reply_ip        <= head_ip;
                reply_port      <= head_port;
            end

            free_blocks <= free_blocks + {5'd0, release_block} -
                           ((state == S_RESULT && res_valid && res_status == ST_ACCEPT) ? {3'd0, blocks} : 6'd0);

            case (state)
                S_IDLE: begin
                    if (rxd_valid) begin
                        src_mac  <= rxd_src_mac;
                        src_ip   <= rxd_src_ip;
                        src_port <= rxd_src_port;
                        thdr     <= rxd_thdr;
                        len      <= rxd_len;
                        blocks   <= rxd_blocks;
                        room     <= rxd_room;
                        window   <= {2'd0, rxd_window};
                        copy_word <= 8'd0;
                        state    <= S_ISSUE;
                    end
                end

                S_ISSUE: begin
                    if (op_ready)
                        state <= S_RESULT;
                end

                S_RESULT: begin
                    if (res_valid) begin
                        state     <= (len == 11'd0) ? S_FINISH : S_DISCARD;
                        case (res_status)
                            ST_ACCEPT, ST_DUPLICATE, ST_ZERO_WINDOW: begin
                                if (res_status == ST_ACCEPT && len != 11'd0)
                                    state <= S_COPY;
                            end
                            ST_REJECT: begin
                                reject_pending <= 1'b1;
                                reject_gen     <= ctx_local_gen;
                            end
                            default: begin
                                cnt_drops <= cnt_drops + 32'd1;
                                if (res_status == ST_DROP &&
                                    (ctx_peer_mac != src_mac || ctx_peer_ip != src_ip || ctx_peer_udp != src_port)) begin
                                    drop_evt       <= 1'b1;
                                    drop_evt_index <= our_index;
                                end
                            end
                        endcase
                    end
                end

                S_COPY: begin
                    if (copy_take) begin
                        copy_word <= copy_word + 8'd1;
                        if (rxd_pay_last) begin
                            write_block <= write_block + {2'd0, blocks};
                            state       <= S_FINISH;
                        end
                    end
                end

                S_DISCARD: begin
                    if (rxd_pay_valid && rxd_pay_last)
                        state <= S_FINISH;
                end

                default: begin
                    if (!reject_pending)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // HELD ACK QUEUE
    // The head is read into a register and its release compare is registered,
    // so the reply register loads only from flops.
    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            claimed          <= 10'd0;
            claimed_after    <= 10'd0;
            held_wr          <= {(HELD_LOG2 + 1){1'b0}};
            held_rd          <= {(HELD_LOG2 + 1){1'b0}};
            head_valid       <= 1'b0;
            head_due         <= 1'b0;
            cnt_acks_dropped <= 32'd0;
        end else begin
            if (state == S_ISSUE)
                claimed_after <= claimed + {7'd0, blocks};
            if (state == S_RESULT && res_valid && res_status == ST_ACCEPT)
                claimed <= claimed_after;

            if (ack_made) begin
                if (held_full)
                    cnt_acks_dropped <= cnt_acks_dropped + 32'd1;
                else
                    held_wr <= held_wr + 1'b1;
            end

            if (head_fill) begin
                head_valid <= 1'b1;
                held_rd    <= held_rd + 1'b1;
            end else if (load_ack) begin
                head_valid <= 1'b0;
            end
            head_due <= head_valid && !load_ack && head_reached;
        end
    end

    always @(posedge clk_engine)
        if (head_fill)
            head <= held_out;

    // STAGING AND RECORDS
    wire        stage_rd_en;
    wire [9:0]  stage_rd_addr;
    wire [63:0] stage_rd_data;

    ram_sdp #(.WIDTH(64), .DEPTH_LOG2(10), .OLD_DATA_ON_COLLISION(0)) staging (
        .wr_clk(clk_engine), .wr_en(copy_take), .wr_addr({copy_block, copy_word[4:0]}), .wr_data(rxd_pay_data),
        .rd_clk(clk_engine), .rd_en(stage_rd_en), .rd_addr(stage_rd_addr), .rd_data(stage_rd_data)
    );

    reg  [5:0]   record_wr;
    reg  [5:0]   record_rd;
    wire [102:0] record_head;
    wire         record_take;

    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            record_wr <= 6'd0;
            record_rd <= 6'd0;
        end else begin
            if (block_done)
                record_wr <= record_wr + 6'd1;
            if (record_take)
                record_rd <= record_rd + 6'd1;
        end
    end

    ram_sdp #(.WIDTH(103), .DEPTH_LOG2(5), .OLD_DATA_ON_COLLISION(0)) records (
        .wr_clk(clk_engine), .wr_en(record_we), .wr_addr(record_wr[4:0] + {4'd0, state == S_COPY}), .wr_data(record),
        .rd_clk(clk_engine), .rd_en(1'b1), .rd_addr(record_rd[4:0]), .rd_data(record_head)
    );

    // SEGMENTS
    tgt_segment #(.PORT(PORT)) segment (
        .clk(clk_engine), .rst(rst_engine),
        .record_valid(record_wr != record_rd), .record_take(record_take), .record(record_head),
        .stage_rd_en(stage_rd_en), .stage_rd_addr(stage_rd_addr), .stage_rd_data(stage_rd_data),
        .release_block(release_block),
        .seg_valid(seg_valid), .seg_ready(seg_ready), .seg_data(seg_data), .seg_last(seg_last)
    );

endmodule
