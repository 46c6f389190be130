// Reset replica for one unit, asserted with its source and released one cycle after it.
module reset_fanout (
    input  wire clk,
    input  wire rst_source,
    output wire rst
);

    // Instantiated with keep, because Yosys merges identical inferred flops and
    // would fold every replica back into one net.
    (* keep *) FD1S3BX replica (.D(1'b0), .CK(clk), .PD(rst_source), .Q(rst));

endmodule
