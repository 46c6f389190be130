// RX_SEGMENT packet builder that reads staged blocks in order and frees them.
module tgt_segment #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         record_valid,
    output wire         record_take,
    input  wire [102:0] record,

    output wire         stage_rd_en,
    output wire [9:0]   stage_rd_addr,
    input  wire [63:0]  stage_rd_data,
    output wire         release_block,

    output wire         seg_valid,
    input  wire         seg_ready,
    output wire [63:0]  seg_data,
    output wire         seg_last
);

    localparam [1:0] PORT_ID = PORT;

    // RECORD FIELDS
    reg  [102:0] held;
    wire [15:0]  index   = held[15:0];
    wire [1:0]   flags   = held[17:16];
    wire [31:0]  msg_id  = held[49:18];
    wire [15:0]  offset  = held[65:50];
    wire [8:0]   seg_len = held[74:66];
    wire [23:0]  seq     = held[98:75];
    wire [3:0]   conn    = held[102:99];

    wire [63:0]  header_word = {39'd0, 9'd16 + seg_len, 6'd0, PORT_ID, 8'h61};
    wire [63:0]  record_lo   = {msg_id, 6'd0, flags, 6'd0, PORT_ID, index};
    wire [63:0]  record_hi   = {4'd0, conn, seq, 7'd0, seg_len, offset};

    // WORD SEQUENCE
    // Every word passes one register stage, so staging reads and fixed words
    // reach the output queue in issue order. A fixed word is formed from the
    // held record in the cycle after its issue, which is safe because a new
    // record is taken only after the last data word has been issued.
    reg          busy;
    reg  [5:0]   item;           // 0 header, 1 and 2 record, 3 on data
    reg  [4:0]   read_block;
    wire [5:0]   data_words = seg_len[8:3] + {5'd0, |seg_len[2:0]};
    wire [5:0]   last_item  = data_words + 6'd2;

    reg  [63:0]  out_word [0:3];
    reg  [2:0]   out_count;
    reg  [1:0]   out_head;
    reg          stage_valid;
    reg  [1:0]   stage_kind;     // 0 header, 1 and 2 record, 3 data
    reg          stage_last;

    wire         pop   = seg_valid && seg_ready;
    wire         issue = busy && ({1'b0, out_count} + {3'd0, stage_valid} < 4'd4);
    wire         final_item = item == last_item;

    assign record_take   = !busy && record_valid;
    assign stage_rd_en   = issue && (item >= 6'd3);
    assign stage_rd_addr = {read_block, item[4:0] - 5'd3};
    assign release_block = issue && final_item;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy        <= 1'b0;
            item        <= 6'd0;
            read_block  <= 5'd0;
            stage_valid <= 1'b0;
        end else begin
            if (record_take) begin
                held <= record;
                busy <= 1'b1;
                item <= 6'd0;
            end

            stage_valid <= issue;
            if (issue) begin
                stage_kind <= (item >= 6'd3) ? 2'd3 : item[1:0];
                stage_last <= final_item;
                item <= item + 6'd1;
                if (final_item) begin
                    busy       <= 1'b0;
                    read_block <= read_block + 5'd1;
                end
            end
        end
    end

    // OUTPUT QUEUE
    reg  [3:0]  out_last;
    wire [1:0]  out_tail = out_head + out_count[1:0];

    assign seg_valid = out_count != 3'd0;
    assign seg_data  = out_word[out_head];
    assign seg_last  = out_last[out_head];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_count <= 3'd0;
            out_head  <= 2'd0;
            out_last  <= 4'd0;
        end else begin
            out_count <= out_count + {2'd0, stage_valid} - {2'd0, pop};
            if (pop)
                out_head <= out_head + 2'd1;
            if (stage_valid)
                out_last[out_tail] <= stage_last;
        end
    end

    reg  [63:0] stage_word;

    always @* begin
        case (stage_kind)
            2'd0:    stage_word = header_word;
            2'd1:    stage_word = record_lo;
            2'd2:    stage_word = record_hi;
            default: stage_word = stage_rd_data;
        endcase
    end

    always @(posedge clk) begin
        if (stage_valid)
            out_word[out_tail] <= stage_word;
    end

endmodule
