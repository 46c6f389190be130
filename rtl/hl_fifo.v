// Dual-clock FIFO of the host link, with a registered head on the read side.
module hl_fifo #(
    parameter WIDTH = 64,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                wr_clk,
    input  wire                wr_rst,
    input  wire                wr_valid,
    output wire                wr_ready,
    input  wire [WIDTH-1:0]    wr_data,
    output wire [DEPTH_LOG2:0] wr_level,

    input  wire                rd_clk,
    input  wire                rd_rst,
    output wire                rd_valid,
    input  wire                rd_ready,
    output wire [WIDTH-1:0]    rd_data
);

    localparam D = DEPTH_LOG2;

    // JOINT RESET
    // Either reset reaches the other side with asynchronous assertion, and the
    // write side is released last, so no side runs against stale pointers.
    wire rd_peer_rst;
    wire wr_peer_rst;
    wire rd_side_rst = rd_rst | rd_peer_rst;
    wire wr_side_rst = wr_rst | wr_peer_rst;

    reset_sync rd_peer_sync (.clk(rd_clk), .rst_async(wr_rst),      .rst(rd_peer_rst));
    reset_sync wr_peer_sync (.clk(wr_clk), .rst_async(rd_side_rst), .rst(wr_peer_rst));

    function [D:0] gray_to_bin;
        input [D:0] gray;
        integer i;
        begin
            for (i = 0; i <= D; i = i + 1)
                gray_to_bin[i] = ^(gray >> i);
        end
    endfunction

    // WRITE SIDE
    reg  [D:0] wr_bin;
    reg  [D:0] wr_gray;
    reg  [D:0] rd_gray;

    (* async_reg = "true" *) reg [D:0] wr_gray_meta, wr_gray_sync;
    reg  [D:0] rd_bin_sync;
    wire [D:0] wr_used = wr_bin - rd_bin_sync;
    wire       push    = wr_valid && wr_ready;

    (* async_reg = "true" *) reg [D:0] rd_gray_meta, rd_gray_sync;

    // Ready is registered and falls one word early, since it goes to another
    // unit's control. The count of the last cycle plus one push still fits.
    reg        wr_open;

    assign wr_ready = wr_open;
    assign wr_level = wr_used;

    always @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_bin       <= 0;
            wr_gray      <= 0;
            rd_gray_meta <= 0;
            rd_gray_sync <= 0;
            rd_bin_sync  <= 0;
            wr_open      <= 1'b0;
        end else begin
            if (push) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
            end
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_bin_sync  <= gray_to_bin(rd_gray_sync);
            wr_open      <= wr_used < (1 << D) - 1;
        end
    end

    // READ SIDE
    // A word is fetched into the memory's read register whenever that register
    // is empty or being taken, so it refills in the cycle it is read. Emptiness
    // needs no binary pointer, so the Gray codes are compared as they arrive.
    reg  [D:0] rd_bin;
    reg        fetched;               // the read register holds a word
    wire       fetched_taken;
    wire       fetch = rd_gray != wr_gray_sync && (!fetched || fetched_taken) && !rd_side_rst;

    always @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_bin       <= 0;
            rd_gray      <= 0;
            fetched      <= 1'b0;
            wr_gray_meta <= 0;
            wr_gray_sync <= 0;
        end else begin
            if (fetch) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
            end
            if (fetch)
                fetched <= 1'b1;
            else if (fetched_taken)
                fetched <= 1'b0;
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
        end
    end

    // STORAGE
    generate
        if (D >= 6) begin : block_memory
            // The block RAM's clock-to-out is too slow to leave the unit, so a
            // flop stage follows it. It loads whenever it is empty or taken,
            // which keeps one word a cycle.
            wire [WIDTH-1:0] ram_q;
            reg              head_valid;
            reg  [WIDTH-1:0] head;

            ram_sdp #(.WIDTH(WIDTH), .DEPTH_LOG2(D), .OLD_DATA_ON_COLLISION(0)) memory (
                .wr_clk(wr_clk), .wr_en(push), .wr_addr(wr_bin[D-1:0]), .wr_data(wr_data),
                .rd_clk(rd_clk), .rd_en(fetch), .rd_addr(rd_bin[D-1:0]), .rd_data(ram_q)
            );

            assign fetched_taken = !head_valid || rd_ready;

            always @(posedge rd_clk or posedge rd_side_rst) begin
                if (rd_side_rst)
                    head_valid <= 1'b0;
                else if (fetched_taken)
                    head_valid <= fetched;
            end

            always @(posedge rd_clk) begin
                if (fetched_taken)
                    head <= ram_q;
            end

            assign rd_valid = head_valid;
            assign rd_data  = head;
        end else begin : lut_memory
            wire [WIDTH-1:0] lut_q;
            reg  [WIDTH-1:0] head;

            ram_sdp_lut #(.WIDTH(WIDTH), .DEPTH_LOG2(D)) memory (
                .clk(wr_clk), .wr_en(push), .wr_addr(wr_bin[D-1:0]), .wr_data(wr_data),
                .rd_addr(rd_bin[D-1:0]), .rd_data(lut_q)
            );

            always @(posedge rd_clk) begin
                if (fetch)
                    head <= lut_q;
            end

            assign fetched_taken = rd_ready;
            assign rd_valid      = fetched;
            assign rd_data       = head;
        end
    endgenerate

endmodule
