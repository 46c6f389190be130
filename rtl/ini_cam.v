// Target lookup in the in-flight table, eight entries per cycle.
module ini_cam (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire [15:0]  key,
    input  wire         valid_wr,
    input  wire [3:0]   valid_row,
    input  wire [7:0]   valid_data,
    input  wire [15:0]  rows_valid,     // row holds a valid entry
    output reg          busy,
    output reg          hit,
    output reg  [6:0]   hit_index,
    output reg  [6:0]   free_index,

    input  wire         wr_en,
    input  wire [6:0]   wr_index,
    input  wire [15:0]  wr_key
);

    reg  [15:0] key_q;
    reg  [3:0]  row;
    reg         compared;       // stage two holds a compared row
    reg  [3:0]  row_q;
    reg  [7:0]  match_q;
    reg  [7:0]  valid_q;
    reg         rest_empty_q;
    reg         free_found;

    wire [127:0] row_keys;
    wire [7:0]   row_valid;
    wire [7:0]   match;
    // Key bits are compared two to a LUT, and the pairs are kept as nets
    // because synthesis otherwise spreads each compare over twice the LUTs.
    (* keep *) wire [63:0] pair_equal;

    function [2:0] first_set;
        input [7:0] bits;
        integer i;
        begin
            first_set = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (bits[i])
                    first_set = i[2:0];
        end
    endfunction

    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(4)) valid_rows (
        .clk     (clk),
        .wr_en   (valid_wr),
        .wr_addr (valid_row),
        .wr_data (valid_data),
        .rd_addr (row),
        .rd_data (row_valid)
    );

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            ram_sdp_lut #(.WIDTH(16), .DEPTH_LOG2(4)) keys (
                .clk     (clk),
                .wr_en   (wr_en && wr_index[2:0] == b),
                .wr_addr (wr_index[6:3]),
                .wr_data (wr_key),
                .rd_addr (row),
                .rd_data (row_keys[16*b +: 16])
            );
            assign match[b] = row_valid[b] && &pair_equal[8*b +: 8];
        end
        for (b = 0; b < 64; b = b + 1) begin : pair
            assign pair_equal[b] = row_keys[2*b +: 2] == key_q[2*(b % 8) +: 2];
        end
    endgenerate

    // no valid entry in later rows
    wire rest_empty = (rows_valid & ~(16'hffff >> (4'd15 - row))) == 16'd0;

    // SEARCH
    // Stage one reads and compares a row, stage two decides. A miss ends once
    // no later row holds a valid entry and a free entry is known, which keeps
    // a lightly loaded table to a few cycles. A miss in a full table ends at
    // the last row with free_index stale, which only an ack or reject for an
    // unknown target can meet, since a descriptor for a new target needs a
    // free block and so a free entry.
    wire free_here = free_found || valid_q != 8'hff;

    always @(posedge clk) begin
        if (rst) begin
            busy         <= 1'b0;
            hit          <= 1'b0;
            hit_index    <= 7'd0;
            free_index   <= 7'd0;
            free_found   <= 1'b0;
            row          <= 4'd0;
            key_q        <= 16'd0;
            compared     <= 1'b0;
            row_q        <= 4'd0;
            match_q      <= 8'd0;
            valid_q      <= 8'd0;
            rest_empty_q <= 1'b0;
        end else if (start) begin
            busy       <= 1'b1;
            hit        <= 1'b0;
            free_found <= 1'b0;
            row        <= 4'd0;
            key_q      <= key;
            compared   <= 1'b0;
        end else if (busy) begin
            row          <= row + 4'd1;
            compared     <= 1'b1;
            row_q        <= row;
            match_q      <= match;
            valid_q      <= row_valid;
            rest_empty_q <= rest_empty;

            if (compared) begin
                if (!free_found && valid_q != 8'hff) begin
                    free_found <= 1'b1;
                    free_index <= {row_q, first_set(~valid_q)};
                end
                if (match_q != 8'd0) begin
                    busy      <= 1'b0;
                    hit       <= 1'b1;
                    hit_index <= {row_q, first_set(match_q)};
                end else if (row_q == 4'd15 || (rest_empty_q && free_here)) begin
                    busy <= 1'b0;
                end
            end
        end
    end

endmodule
