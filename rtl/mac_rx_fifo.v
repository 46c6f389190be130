// Receive frame FIFO from clk_rx to clk_engine with commit and rewind of whole frames.
module mac_rx_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst,
    input  wire        wr_en,
    input  wire [63:0] wr_data,
    input  wire        commit,
    input  wire        rewind,
    output wire [9:0]  wr_free,
    output wire        wr_blocked,

    input  wire        rd_clk,
    input  wire        rd_rst,
    output wire [9:0]  rd_visible,
    input  wire        rd_en,
    output wire [63:0] rd_data,
    output reg         flush_request,
    input  wire        flush
);

    function [9:0] to_gray;
        input [9:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // Each binary bit is the XOR of the Gray bits above it, written as a
    // reduction so that synthesis builds a tree and not a chain.
    function [9:0] from_gray;
        input [9:0] gray;
        integer i;
        begin
            for (i = 0; i < 10; i = i + 1)
                from_gray[i] = ^(gray >> i);
        end
    endfunction

    // JOINT RESET
    // rst_rx alone never clears the pointers, because the clock behind it may
    // have stopped. The read side finishes the frame it is delivering, then
    // flushes, and the flush resets the write side.
    /* verilator lint_off SYNCASYNCNET */
    reg  in_flush;
    /* verilator lint_on SYNCASYNCNET */
    wire peer_rst;
    wire wr_side_rst;

    reset_sync rd_peer_sync (.clk(rd_clk), .rst_async(wr_rst),   .rst(peer_rst));
    reset_sync wr_peer_sync (.clk(wr_clk), .rst_async(in_flush), .rst(wr_side_rst));

    assign wr_blocked = wr_side_rst;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            in_flush      <= 1'b1;
            flush_request <= 1'b0;
        end else begin
            if (flush)
                in_flush <= 1'b1;
            else if (!peer_rst)
                in_flush <= 1'b0;
            flush_request <= (flush_request || peer_rst) && !in_flush && !flush;
        end
    end

    // WRITE SIDE
    reg  [9:0] rd_ptr;
    reg  [9:0] rd_gray;
    reg  [9:0] spec_ptr;
    reg  [9:0] commit_ptr;
    reg  [9:0] publish_ptr;
    reg  [9:0] publish_gray;
    (* async_reg = "true" *) reg [9:0] rd_gray_meta, rd_gray_sync;
    wire [9:0] rd_ptr_seen = from_gray(rd_gray_sync);
    wire       write = wr_en && !wr_side_rst;

    reg  [9:0] free_count;

    assign wr_free = free_count;

    // The published pointer steps by one entry a cycle, so its Gray code
    // changes one bit at a time even when a whole frame is committed at once.
    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            spec_ptr     <= 10'd0;
            commit_ptr   <= 10'd0;
            publish_ptr  <= 10'd0;
            publish_gray <= 10'd0;
            rd_gray_meta <= 10'd0;
            rd_gray_sync <= 10'd0;
            free_count   <= 10'd0;
        end else begin
            free_count <= {~rd_ptr_seen[9], rd_ptr_seen[8:0]} - spec_ptr;

            if (wr_rst || rewind)
                spec_ptr <= commit_ptr;
            else if (write)
                spec_ptr <= spec_ptr + 10'd1;

            if (commit && !wr_rst)
                commit_ptr <= spec_ptr;

            if (publish_ptr != commit_ptr) begin
                publish_ptr  <= publish_ptr + 10'd1;
                publish_gray <= to_gray(publish_ptr + 10'd1);
            end

            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
        end
    end

    // READ SIDE
    (* async_reg = "true" *) reg [9:0] wr_gray_meta, wr_gray_sync;

    // The visible count is registered against the pointer after this cycle's
    // read, so it is at most one cycle behind and never too high. These flops
    // take rd_rst and the flush as one synchronous clear, which costs no logic,
    // and rd_visible is held at zero by in_flush meanwhile.
    reg  [9:0] visible;
    wire [9:0] rd_ptr_after = rd_ptr + {9'd0, rd_en};

    assign rd_visible = in_flush ? 10'd0 : visible;

    always @(posedge rd_clk) begin
        if (rd_rst || in_flush) begin
            visible      <= 10'd0;
            rd_ptr       <= 10'd0;
            rd_gray      <= 10'd0;
            wr_gray_meta <= 10'd0;
            wr_gray_sync <= 10'd0;
        end else begin
            if (rd_en) begin
                rd_ptr  <= rd_ptr + 10'd1;
                rd_gray <= to_gray(rd_ptr + 10'd1);
            end
            wr_gray_meta <= publish_gray;
            wr_gray_sync <= wr_gray_meta;
            visible      <= from_gray(wr_gray_sync) - rd_ptr_after;
        end
    end

    // STORAGE
    ram_sdp #(.WIDTH(64), .DEPTH_LOG2(9)) memory (
        .wr_clk(wr_clk), .wr_en(write), .wr_addr(spec_ptr[8:0]), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_ptr[8:0]), .rd_data(rd_data)
    );

endmodule
