// Free list of replay blocks with two return ports.
module rb_free_list (
    input  wire       clk,
    input  wire       rst,
    input  wire       enable,

    output wire       alloc_valid,
    output reg  [6:0] alloc_block,
    input  wire       alloc_take,

    input  wire       free_valid,
    input  wire [6:0] free_block,
    input  wire       abort_valid,
    input  wire [6:0] abort_block,

    output reg  [7:0] free_count,
    output wire [1:0] released       // committed blocks returned, one cycle after free_valid
);

    // RETURN STAGE
    // Returns are registered before they reach the queue and the count, so the
    // block table's free check ends at a flop.
    reg        return_free;
    reg  [6:0] return_free_block;
    reg        return_abort;
    reg  [6:0] return_abort_block;

    always @(posedge clk) begin
        if (rst) begin
            return_free  <= 1'b0;
            return_abort <= 1'b0;
        end else begin
            return_free  <= free_valid;
            return_abort <= abort_valid;
        end
        return_free_block  <= free_block;
        return_abort_block <= abort_block;
    end

    // A block returned by an abort gives no credit back, because the link
    // replays the packet without spending a new credit.
    assign released = {1'b0, return_free};

    // ALLOCATION STATE
    reg  [7:0] fresh_next;           // blocks never handed out since reset
    reg  [7:0] write_pos;
    reg  [7:0] read_pos;
    reg        head_valid;           // alloc_block holds a free block

    wire fresh_left = !fresh_next[7];
    wire queue_any  = write_pos != read_pos;
    wire take       = alloc_take && head_valid;
    wire load       = !head_valid || take;
    wire source_any = enable && (fresh_left || queue_any);

    wire [6:0] first_block = return_free ? return_free_block : return_abort_block;
    wire       second_push = return_free && return_abort;
    wire       any_push    = return_free || return_abort;

    wire [1:0] returned = {1'b0, return_free} + {1'b0, return_abort};

    // RETURN QUEUE
    // Even and odd queue positions sit in separate LUT RAMs, so two returns
    // can be written in one cycle.
    wire       even_we   = write_pos[0] ? second_push : any_push;
    wire [5:0] even_addr = write_pos[6:1] + {5'd0, write_pos[0]};
    wire [6:0] even_data = write_pos[0] ? return_abort_block : first_block;
    wire       odd_we    = write_pos[0] ? any_push : second_push;
    wire [6:0] odd_data  = write_pos[0] ? first_block : return_abort_block;

    wire [6:0] even_head;
    wire [6:0] odd_head;

    ram_sdp_lut #(.WIDTH(7), .DEPTH_LOG2(6)) even_ram (
        .clk(clk), .wr_en(even_we), .wr_addr(even_addr), .wr_data(even_data),
        .rd_addr(read_pos[6:1]), .rd_data(even_head)
    );

    ram_sdp_lut #(.WIDTH(7), .DEPTH_LOG2(6)) odd_ram (
        .clk(clk), .wr_en(odd_we), .wr_addr(write_pos[6:1]), .wr_data(odd_data),
        .rd_addr(read_pos[6:1]), .rd_data(odd_head)
    );

    wire [6:0] queue_head = read_pos[0] ? odd_head : even_head;

    // OUTPUT REGISTER
    // The next block is fetched into alloc_block ahead of the take, so the
    // work queues see a flop and alloc_take only steers enables.
    assign alloc_valid = head_valid && !rst;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            fresh_next <= 8'd0;
            read_pos   <= 8'd0;
        end else if (load) begin
            head_valid <= source_any;
            if (source_any) begin
                if (fresh_left)
                    fresh_next <= fresh_next + 8'd1;
                else
                    read_pos <= read_pos + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (load && source_any)
            alloc_block <= fresh_left ? fresh_next[6:0] : queue_head;
    end

    // WRITE POSITION AND COUNT
    // Both sums are formed from flops and alloc_take only selects one. A
    // return is counted in the cycle that released shows it, so a grant set
    // from free_count at a fresh start never holds a return twice. A take is
    // counted at once, so the count is never above the blocks really free.
    wire [7:0] count_returned = free_count + {6'd0, returned};
    wire [7:0] count_taken    = count_returned - 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            write_pos  <= 8'd0;
            free_count <= 8'd128;
        end else begin
            write_pos  <= write_pos + {6'd0, returned};
            free_count <= take ? count_taken : count_returned;
        end
    end

endmodule
