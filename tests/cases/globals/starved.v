// Ten clocks on nextpnr's own buffers and a reset on a buffer of its own, which finds no fabric global left.
module starved (
    input  wire [9:0] clk,
    input  wire       rst_in,
    input  wire [9:0] d,
    output wire [9:0] q
);

    reg rst_meta, rst_sync;
    always @(posedge clk[0]) begin
        rst_meta <= rst_in;
        rst_sync <= rst_meta;
    end

    wire rst_global;
    DCCA reset_buffer (.CLKI(rst_sync), .CE(1'b1), .CLKO(rst_global));

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : lane
            reg [7:0] shift;
            always @(posedge clk[i])
                if (rst_global)
                    shift <= 8'd0;
                else
                    shift <= {shift[6:0], d[i] ^ shift[7]};
            assign q[i] = ^shift;
        end
    endgenerate

endmodule
