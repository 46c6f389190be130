// Host-link packet decode with payload steering into the replay buffers.
module wq_ingress (
    input  wire         clk,
    input  wire         rst,

    // HOST LINK
    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire [63:0]  rx_data,
    input  wire         rx_last,
    input  wire         rx_ok,
    input  wire         link_fresh_evt,

    // REPLAY BUFFERS
    input  wire [3:0]   rb_alloc_valid,
    input  wire [27:0]  rb_alloc_block,
    output reg  [3:0]   rb_alloc_take,
    output reg  [3:0]   rb_wr_en,
    output reg  [11:0]  rb_wr_addr,
    output reg  [63:0]  rb_wr_data,
    output reg  [3:0]   rb_abort_valid,
    output reg  [6:0]   rb_abort_block,
    output reg  [3:0]   rb_commit_valid,
    output reg  [6:0]   rb_commit_block,
    output reg  [8:0]   rb_commit_len,
    output reg  [15:0]  rb_commit_sum,
    output reg  [3:0]   rb_link_valid,
    output reg  [6:0]   rb_link_block,
    output reg  [6:0]   rb_link_next,
    output reg  [3:0]   rb_last_valid,
    output reg  [6:0]   rb_last_block,

    // DESCRIPTORS
    output reg  [3:0]   desc_push,
    output reg  [78:0]  desc_entry,
    input  wire [3:0]   desc_full,
    output reg          bad_desc_valid,
    output reg  [1:0]   bad_desc_port,
    output reg  [15:0]  bad_desc_target,
    output reg  [31:0]  bad_desc_msgid,

    // REGISTER REQUESTS
    output reg          reg_push,
    output reg  [56:0]  reg_entry,
    input  wire         reg_full,

    output reg          drop_evt
);

    localparam [7:0] TYPE_PAYLOAD    = 8'h41;
    localparam [7:0] TYPE_DESCRIPTOR = 8'h42;
    localparam [7:0] TYPE_REG_WRITE  = 8'h43;
    localparam [7:0] TYPE_REG_READ   = 8'h44;

    localparam S_HEAD    = 3'd0;
    localparam S_PAYLOAD = 3'd1;
    localparam S_DESC    = 3'd2;
    localparam S_REG     = 3'd3;
    localparam S_SKIP    = 3'd4;

    // INPUT SKID BUFFER
    // The header is split into four-bit compares as a word arrives, and the
    // parts travel with it, so the link's word passes one compare and the
    // buffer select before a flop. The ready returned to the link is a flop.
    wire [7:0] in_type   = rx_data[7:0];
    wire [8:0] in_length = rx_data[24:16];
    wire [9:0] in_parts  = {in_type[7:4] == TYPE_PAYLOAD[7:4],
                            in_type[3:0] == TYPE_PAYLOAD[3:0], in_type[3:0] == TYPE_DESCRIPTOR[3:0],
                            in_type[3:0] == TYPE_REG_WRITE[3:0], in_type[3:0] == TYPE_REG_READ[3:0],
                            in_length[8:5] == 4'h0, in_length[7:4] == 4'h0,
                            in_length[3:0] == 4'h0, in_length[3:0] == 4'h8,
                            in_length[3:0] == 4'h4};
    wire [75:0] in_word  = {in_parts, rx_ok, rx_last, rx_data};

    reg         word_valid;
    reg  [75:0] word_held;
    reg         spare_valid;
    reg  [75:0] spare_word;
    wire        accept;

    assign rx_ready = !rst && !spare_valid;

    wire take_in = rx_valid && rx_ready;
    wire advance = !word_valid || accept;

    always @(posedge clk) begin
        if (rst) begin
            word_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (advance) begin
            word_valid  <= spare_valid || take_in;
            spare_valid <= 1'b0;
        end else if (take_in) begin
            spare_valid <= 1'b1;
        end
        if (advance)
            word_held <= spare_valid ? spare_word : in_word;
        if (!spare_valid)
            spare_word <= in_word;
    end

    // HEADER COMPARES
    wire [63:0] data       = word_held[63:0];
    wire        last       = word_held[64];
    wire        ok         = word_held[65];
    wire        type_high  = word_held[75];
    wire        high_zero  = word_held[70];      // length bits 8:5
    wire        mid_zero   = word_held[69];      // length bits 7:4
    wire        low_zero   = word_held[68];
    wire        length_16  = high_zero && data[20] && low_zero;
    wire        length_8   = high_zero && !data[20] && word_held[67];
    wire        length_4   = high_zero && !data[20] && word_held[66];

    wire type_payload   = type_high && word_held[74];
    wire type_desc      = type_high && word_held[73];
    wire type_reg_write = type_high && word_held[72];
    wire type_reg_read  = type_high && word_held[71];

    // 1 to 256 bytes
    wire length_payload = data[24] ? mid_zero && low_zero : !(mid_zero && low_zero);

    // PACKET STATE
    reg  [2:0]  state;
    reg  [1:0]  port;
    reg  [6:0]  block;
    reg  [8:0]  length;
    reg  [4:0]  word;
    reg         overrun;         // words beyond the stated length
    reg         is_write;
    reg  [15:0] desc_target;
    reg  [15:0] desc_length;
    reg  [31:0] desc_msgid;
    reg         desc_word1;

    // HEADER FIELDS
    wire [1:0]  head_port       = data[9:8];
    wire [8:0]  head_length     = data[24:16];
    wire        head_payload_ok = type_payload && length_payload && !last;

    // COMMIT PIPELINE STAGES
    reg         s1_valid, s1_first, s1_last, s1_ok;
    reg  [63:0] s1_data;
    reg  [1:0]  s1_port;
    reg  [6:0]  s1_block;
    reg  [8:0]  s1_length;
    reg         s2_valid, s2_first, s2_last, s2_ok;
    reg  [17:0] s2_word_sum;
    reg  [1:0]  s2_port;
    reg  [6:0]  s2_block;
    reg  [8:0]  s2_length;
    reg         s3_valid, s3_ok;
    reg  [24:0] s3_sum;
    reg  [1:0]  s3_port;
    reg  [6:0]  s3_block;
    reg  [8:0]  s3_length;
    reg  [24:0] running_sum;

    // A descriptor waits until every payload packet ahead of it has been
    // committed, so that it sees the final pending chain of its port.
    wire commit_busy = (s1_valid && s1_last) || (s2_valid && s2_last) || s3_valid;

    // BLOCK ALLOCATION
    // The free-list valid is sampled a cycle late and the take leaves from a
    // flop, so a port is not offered again for three cycles after a take.
    // By then the new head has reached the sample, even if the free list
    // registers its output.
    reg  [3:0] alloc_seen;
    reg  [3:0] taken_1;
    reg  [3:0] taken_2;
    wire [3:0] alloc_open = alloc_seen & ~(rb_alloc_take | taken_1 | taken_2);

    // FLOW CONTROL
    reg stall;
    always @(*) begin
        case (state)
            S_HEAD:  stall = head_payload_ok && !alloc_open[head_port];
            S_DESC:  stall = last && (commit_busy || desc_full[port]);
            S_REG:   stall = last && reg_full;
            default: stall = 1'b0;
        endcase
    end

    assign accept = word_valid && !stall;

    // HEADER DECODE
    wire head_accept = accept && state == S_HEAD;
    wire head_drop   = head_accept && !last &&
                       !(head_payload_ok || (type_desc && length_16) ||
                         (type_reg_write && length_8) || (type_reg_read && length_4));

    // PAYLOAD WORD
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] length_less_one = length - 9'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       expected_last   = word == length_less_one[7:3];
    wire       payload_word    = accept && state == S_PAYLOAD;
    wire       word_bad        = overrun || (last != expected_last);
    wire [2:0] tail_bytes      = length[2:0];

    wire [7:0]  byte_keep = (expected_last && tail_bytes != 3'd0) ? ~(8'hFF << tail_bytes) : 8'hFF;
    wire [63:0] masked_data;
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_mask
            assign masked_data[8*b +: 8] = byte_keep[b] ? data[8*b +: 8] : 8'd0;
        end
    endgenerate

    // DESCRIPTOR AND REGISTER WORDS
    wire desc_done = accept && state == S_DESC && last;
    wire desc_good = desc_done && ok && desc_word1;
    wire reg_done  = accept && state == S_REG && last;

    // PACKET STATE MACHINE
    always @(posedge clk) begin
        if (rst) begin
            state      <= S_HEAD;
            port       <= 2'd0;
            block      <= 7'd0;
            length     <= 9'd0;
            word       <= 5'd0;
            overrun    <= 1'b0;
            is_write   <= 1'b0;
            desc_word1 <= 1'b0;
        end else if (accept) begin
            case (state)
                S_HEAD: begin
                    port    <= head_port;
                    length  <= head_length;
                    word    <= 5'd0;
                    overrun <= 1'b0;
                    block   <= rb_alloc_block[7*head_port +: 7];
                    is_write   <= type_reg_write;
                    desc_word1 <= 1'b0;
                    if (last)
                        state <= S_HEAD;
                    else if (head_payload_ok)
                        state <= S_PAYLOAD;
                    else if (head_drop)
                        state <= S_SKIP;
                    else if (type_desc)
                        state <= S_DESC;
                    else
                        state <= S_REG;
                end
                S_PAYLOAD: begin
                    word <= word + 5'd1;
                    if (expected_last)
                        overrun <= 1'b1;
                    if (last)
                        state <= S_HEAD;
                end
                S_DESC: begin
                    if (!desc_word1) begin
                        desc_target <= data[15:0];
                        desc_length <= data[31:16];
                        desc_msgid  <= data[63:32];
                    end
                    desc_word1 <= 1'b1;
                    if (last)
                        state <= S_HEAD;
                end
                default: begin
                    if (last)
                        state <= S_HEAD;
                end
            endcase
        end
    end

    // STAGE 1: DATA WRITE
    // The replay buffer write is registered here and the stage also carries
    // the word into the checksum.
    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            rb_wr_en <= 4'd0;
        end else begin
            s1_valid <= payload_word;
            rb_wr_en <= (payload_word && !overrun) ? (4'd1 << port) : 4'd0;
        end
        rb_wr_addr <= {block, word};
        rb_wr_data <= masked_data;
        s1_data    <= masked_data;
        s1_first   <= word == 5'd0;
        s1_last    <= last;
        s1_ok      <= ok && !word_bad;
        s1_port    <= port;
        s1_block   <= block;
        s1_length  <= length;
    end

    // STAGE 2: WORD SUM
    // Bytes pair up as big-endian 16-bit words (byte 0 is the high byte).
    wire [15:0] half0 = {s1_data[7:0],   s1_data[15:8]};
    wire [15:0] half1 = {s1_data[23:16], s1_data[31:24]};
    wire [15:0] half2 = {s1_data[39:32], s1_data[47:40]};
    wire [15:0] half3 = {s1_data[55:48], s1_data[63:56]};

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_word_sum <= ({2'd0, half0} + {2'd0, half1}) + ({2'd0, half2} + {2'd0, half3});
        s2_first    <= s1_first;
        s2_last     <= s1_last;
        s2_ok       <= s1_ok;
        s2_port     <= s1_port;
        s2_block    <= s1_block;
        s2_length   <= s1_length;
    end

    // STAGE 3: PACKET SUM
    wire [24:0] sum_with_word = (s2_first ? 25'd0 : running_sum) + {7'd0, s2_word_sum};

    always @(posedge clk) begin
        if (rst) begin
            s3_valid    <= 1'b0;
            running_sum <= 25'd0;
        end else begin
            s3_valid <= s2_valid && s2_last;
            if (s2_valid)
                running_sum <= sum_with_word;
        end
        s3_sum    <= sum_with_word;
        s3_ok     <= s2_ok;
        s3_port   <= s2_port;
        s3_block  <= s2_block;
        s3_length <= s2_length;
    end

    // PENDING CHAINS
    reg  [3:0]  pend_valid;
    reg  [3:0]  pend_bad;
    reg  [3:0]  pend_short;        // last block committed with fewer than 256 bytes
    reg  [6:0]  pend_first [0:3];
    reg  [6:0]  pend_last  [0:3];
    reg  [15:0] pend_length [0:3];

    // STAGE 4: COMMIT OR ABORT
    // The chain link is formed from the pending chain as it stood before
    // this commit, and leaves in the same cycle as the commit.
    wire [16:0] fold1 = {1'b0, s3_sum[15:0]} + {8'd0, s3_sum[24:16]};
    wire [15:0] fold2 = fold1[15:0] + {15'd0, fold1[16]};

    wire commit = s3_valid && s3_ok;
    wire abort  = s3_valid && !s3_ok;

    always @(posedge clk) begin
        if (rst) begin
            rb_commit_valid <= 4'd0;
            rb_abort_valid  <= 4'd0;
            rb_link_valid   <= 4'd0;
        end else begin
            rb_commit_valid <= commit ? (4'd1 << s3_port) : 4'd0;
            rb_abort_valid  <= abort ? (4'd1 << s3_port) : 4'd0;
            rb_link_valid   <= (commit && pend_valid[s3_port]) ? (4'd1 << s3_port) : 4'd0;
        end
        rb_commit_block <= s3_block;
        rb_commit_len   <= s3_length;
        rb_commit_sum   <= fold2;
        rb_abort_block  <= s3_block;
        rb_link_block   <= pend_last[s3_port];
        rb_link_next    <= s3_block;
    end

    // DESCRIPTOR CHECK
    wire has_blocks = pend_valid[port];
    wire length_bad = desc_length == 16'd0 || desc_length > 16'd16384 ||
                      desc_length != pend_length[port];
    wire desc_bad   = !has_blocks || pend_bad[port] || length_bad;

    // REQUEST AND EVENT OUTPUTS
    // A descriptor leaves at least one cycle after the commit of its last
    // block, so the block table sees the commit before the last flag.
    always @(posedge clk) begin
        if (rst) begin
            alloc_seen     <= 4'd0;
            rb_alloc_take  <= 4'd0;
            taken_1        <= 4'd0;
            taken_2        <= 4'd0;
            desc_push      <= 4'd0;
            rb_last_valid  <= 4'd0;
            bad_desc_valid <= 1'b0;
            reg_push       <= 1'b0;
            drop_evt       <= 1'b0;
        end else begin
            alloc_seen     <= rb_alloc_valid;
            rb_alloc_take  <= (head_accept && head_payload_ok) ? (4'd1 << head_port) : 4'd0;
            taken_1        <= rb_alloc_take;
            taken_2        <= taken_1;
            desc_push      <= desc_good ? (4'd1 << port) : 4'd0;
            rb_last_valid  <= (desc_good && has_blocks) ? (4'd1 << port) : 4'd0;
            bad_desc_valid <= desc_good && desc_bad;
            reg_push       <= reg_done && ok;
            drop_evt       <= head_drop || (desc_done && ok && !desc_word1);
        end
        desc_entry      <= {!has_blocks, desc_bad, desc_target, desc_length[14:0], desc_msgid,
                            pend_first[port], pend_last[port]};
        rb_last_block   <= pend_last[port];
        bad_desc_port   <= port;
        bad_desc_target <= desc_target;
        bad_desc_msgid  <= desc_msgid;
        reg_entry       <= is_write ? {1'b1, data[15:0], data[63:32], 8'd0}
                                    : {1'b0, data[15:0], 32'd0, data[23:16]};
    end

    // The fresh start event is taken a cycle late, as the words are, so it
    // keeps its place in the word stream.
    reg fresh_seen;

    always @(posedge clk)
        fresh_seen <= !rst && link_fresh_evt;

    integer p;
    always @(posedge clk) begin
        if (rst) begin
            pend_valid <= 4'd0;
            pend_bad   <= 4'd0;
            pend_short <= 4'd0;
            for (p = 0; p < 4; p = p + 1) begin
                pend_first[p]  <= 7'd0;
                pend_last[p]   <= 7'd0;
                pend_length[p] <= 16'd0;
            end
        end else begin
            // blocks pending across a peer fresh start go out with the next descriptor as bad
            if (fresh_seen)
                pend_bad <= pend_bad | pend_valid;

            if (commit) begin
                pend_valid[s3_port] <= 1'b1;
                pend_last[s3_port]  <= s3_block;
                pend_short[s3_port] <= s3_length != 9'd256;
                if (pend_valid[s3_port]) begin
                    pend_length[s3_port] <= pend_length[s3_port] + {7'd0, s3_length};
                    if (pend_short[s3_port])
                        pend_bad[s3_port] <= 1'b1;
                end else begin
                    pend_first[s3_port]  <= s3_block;
                    pend_length[s3_port] <= {7'd0, s3_length};
                    pend_bad[s3_port]    <= fresh_seen;
                end
            end

            // commit_busy keeps a commit and a descriptor of one port apart
            if (desc_good) begin
                pend_valid[port] <= 1'b0;
                pend_bad[port]   <= 1'b0;
                pend_short[port] <= 1'b0;
            end
        end
    end

endmodule
