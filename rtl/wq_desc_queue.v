// Descriptor queue of one port in block RAM with a first-word-fall-through output.
module wq_desc_queue #(
    parameter WIDTH = 79
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             full,

    output reg              out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,
    output wire [5:0]       level
);

    reg  [5:0] write_pos;
    reg  [5:0] read_pos;
    reg  [5:0] count;            // entries in the RAM and the output register

    wire       pop      = out_valid && out_ready;
    wire [5:0] count_up   = count + 6'd1;
    wire [5:0] count_down = count - 6'd1;
    wire       fetch    = write_pos != read_pos && (!out_valid || pop);

    assign level = count;
    assign full  = count[5];

    ram_sdp #(.WIDTH(WIDTH), .DEPTH_LOG2(5), .OLD_DATA_ON_COLLISION(0)) entries (
        .wr_clk(clk), .wr_en(push && !full), .wr_addr(write_pos[4:0]), .wr_data(push_data),
        .rd_clk(clk), .rd_en(fetch), .rd_addr(read_pos[4:0]), .rd_data(out_data)
    );

    always @(posedge clk) begin
        if (rst) begin
            write_pos <= 6'd0;
            read_pos  <= 6'd0;
            count     <= 6'd0;
            out_valid <= 1'b0;
        end else begin
            // The pop from the initiator only selects between two prepared
            // counts, so it stays a short path into the count and full flag.
            case ({push && !full, pop})
                2'b10:   count <= count_up;
                2'b01:   count <= count_down;
                default: count <= count;
            endcase
            if (push && !full)
                write_pos <= write_pos + 6'd1;
            if (fetch) begin
                read_pos  <= read_pos + 6'd1;
                out_valid <= 1'b1;
            end else if (pop) begin
                out_valid <= 1'b0;
            end
        end
    end

endmodule
