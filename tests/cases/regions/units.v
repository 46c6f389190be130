// Five small units under the floorplan's hierarchy names, each with a flop and a LUT that sit alone in a slice.
module units (
    input  wire       clk,
    input  wire [4:0] a,
    input  wire [4:0] b,
    output wire [4:0] y,
    output wire [4:0] q,
    output wire [4:0] r
);
    region_unit cache (.clk(clk), .a(a[4]), .b(b[4]), .y(y[4]), .q(q[4]), .r(r[4]));

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : ports
            region_unit unit (.clk(clk), .a(a[i]), .b(b[i]), .y(y[i]), .q(q[i]), .r(r[i]));
        end
    endgenerate
endmodule

module region_unit (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y,
    output reg  q,
    output reg  r
);
    assign y = a ^ b;

    always @(posedge clk) begin
        q <= a;
        r <= a & b;
    end
endmodule
