`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */

// Behavioural OFS1P3IX: output register in the I/O cell with clock enable and synchronous clear.
module OFS1P3IX (
    input  CD,
    input  D,
    input  SP,
    input  SCLK,
    output Q
);
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    reg q_out = 1'b0;

    // The clear overrides the clock enable
    always @(posedge SCLK) begin
        if (CD) q_out <= 1'b0;
        else if (SP) q_out <= D;
    end

    assign Q = q_out;

endmodule
