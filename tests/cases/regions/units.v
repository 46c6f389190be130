// Small units under the floorplan's hierarchy names, each with a flop and a LUT that sit alone in a slice.
module units (
    input  wire       clk,
    input  wire [9:0] a,
    input  wire [9:0] b,
    output wire [9:0] y,
    output wire [9:0] q,
    output wire [9:0] r
);
    region_unit cache (.clk(clk), .a(a[4]), .b(b[4]), .y(y[4]), .q(q[4]), .r(r[4]));

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : ports
            region_unit unit (.clk(clk), .a(a[i]), .b(b[i]), .y(y[i]), .q(q[i]), .r(r[i]));
        end
    endgenerate

    host_unit host_link (.clk(clk), .a(a[6:5]), .b(b[6:5]), .y(y[6:5]), .q(q[6:5]), .r(r[6:5]));
    region_unit work_queues (.clk(clk), .a(a[7]), .b(b[7]), .y(y[7]), .q(q[7]), .r(r[7]));
    region_unit registers (.clk(clk), .a(a[8]), .b(b[8]), .y(y[8]), .q(q[8]), .r(r[8]));
    region_unit clocks (.clk(clk), .a(a[9]), .b(b[9]), .y(y[9]), .q(q[9]), .r(r[9]));
endmodule

module host_unit (
    input  wire       clk,
    input  wire [1:0] a,
    input  wire [1:0] b,
    output wire [1:0] y,
    output wire [1:0] q,
    output wire [1:0] r
);
    link_pair core (.clk(clk), .a(a), .b(b), .y(y), .q(q), .r(r));
endmodule

module link_pair (
    input  wire       clk,
    input  wire [1:0] a,
    input  wire [1:0] b,
    output wire [1:0] y,
    output wire [1:0] q,
    output wire [1:0] r
);
    region_unit rx_link (.clk(clk), .a(a[0]), .b(b[0]), .y(y[0]), .q(q[0]), .r(r[0]));
    region_unit tx_link (.clk(clk), .a(a[1]), .b(b[1]), .y(y[1]), .q(q[1]), .r(r[1]));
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
