// Eight clocks that drive block RAM and a ninth, buffered in the design, that drives flops only.
module buffered (
    input  wire [8:0] clk,
    input  wire [8:0] d,
    output wire [8:0] q
);

    wire [8:0] clock;
    assign clock[7:0] = clk[7:0];
    DCCA last_buffer (.CLKI(clk[8]), .CE(1'b1), .CLKO(clock[8]));

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : lane
            reg [31:0] shift;
            always @(posedge clock[i])
                shift <= {shift[30:0], d[i] ^ shift[31]};

            if (i < 8) begin : with_ram
                reg [15:0] memory [0:1023];
                reg [15:0] word;
                always @(posedge clock[i]) begin
                    memory[shift[9:0]] <= shift[31:16];
                    word <= memory[shift[19:10]];
                end
                assign q[i] = ^shift ^ ^word;
            end else begin : flops_only
                assign q[i] = ^shift;
            end
        end
    endgenerate

endmodule
