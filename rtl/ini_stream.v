// Cut-through payload read from the replay buffer toward the MAC.
module ini_stream (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire [6:0]   start_entry,
    input  wire [34:0]  start_blocks,   // five blocks, first at [6:0]
    input  wire [10:0]  start_len,
    output reg          busy,
    output reg  [6:0]   entry,

    output wire         rd_en,
    output wire [11:0]  rd_addr,
    input  wire [63:0]  rd_data,

    output wire         pay_valid,
    input  wire         pay_ready,
    output wire [63:0]  pay_data,
    output wire         pay_last
);

    reg  [34:0] blocks;
    reg  [2:0]  block_pos;
    reg  [4:0]  word_pos;
    reg  [7:0]  words_left;
    reg  [2:0]  tail_bytes;

    reg         read_q;
    reg         read_last_q;

    reg  [63:0] fifo_data [0:3];
    reg  [3:0]  fifo_last;
    reg  [1:0]  wr_ptr;
    reg  [1:0]  rd_ptr;
    reg  [2:0]  count;

    // Only a message's last block can be short, and it ends the frame, so the
    // read moves to the next block after 32 words.
    wire [6:0]  cur_block = blocks[7*block_pos +: 7];

    // READ ISSUE
    // A read is issued only while at most two words are queued or in flight,
    // which keeps the four entries from overrunning.
    wire issue = busy && words_left != 8'd0 && ({1'b0, count} + {3'd0, read_q}) <= 4'd2;

    assign rd_en   = issue;
    assign rd_addr = {cur_block, word_pos};

    wire pop  = pay_valid && pay_ready;
    wire push = read_q;

    // LAST WORD MASK
    reg [63:0] mask;
    integer i;
    always @* begin
        for (i = 0; i < 8; i = i + 1)
            mask[8*i +: 8] = (tail_bytes == 3'd0 || i < tail_bytes) ? 8'hff : 8'h00;
    end

    always @(posedge clk) begin
        if (rst) begin
            busy        <= 1'b0;
            entry       <= 7'd0;
            blocks      <= 35'd0;
            block_pos   <= 3'd0;
            word_pos    <= 5'd0;
            words_left  <= 8'd0;
            tail_bytes  <= 3'd0;
            read_q      <= 1'b0;
            read_last_q <= 1'b0;
            fifo_last   <= 4'd0;
            wr_ptr      <= 2'd0;
            rd_ptr      <= 2'd0;
            count       <= 3'd0;
        end else begin
            if (start && !busy) begin
                busy       <= 1'b1;
                entry      <= start_entry;
                blocks     <= start_blocks;
                block_pos  <= 3'd0;
                word_pos   <= 5'd0;
                words_left <= start_len[10:3] + {7'd0, start_len[2:0] != 3'd0};
                tail_bytes <= start_len[2:0];
            end

            read_q      <= issue;
            read_last_q <= issue && words_left == 8'd1;

            if (issue) begin
                words_left <= words_left - 8'd1;
                word_pos   <= word_pos + 5'd1;
                if (word_pos == 5'd31)
                    block_pos <= block_pos + 3'd1;
            end

            if (push) begin
                fifo_data[wr_ptr] <= read_last_q ? (rd_data & mask) : rd_data;
                fifo_last[wr_ptr] <= read_last_q;
                wr_ptr            <= wr_ptr + 2'd1;
            end
            if (pop) begin
                rd_ptr <= rd_ptr + 2'd1;
                if (fifo_last[rd_ptr])
                    busy <= 1'b0;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    assign pay_valid = count != 3'd0;
    assign pay_data  = fifo_data[rd_ptr];
    assign pay_last  = fifo_last[rd_ptr];

endmodule
