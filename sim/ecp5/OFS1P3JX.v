`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */

// Behavioural OFS1P3JX: output register in the I/O cell with clock enable and synchronous preset.
module OFS1P3JX (
    input  PD,
    input  D,
    input  SP,
    input  SCLK,
    output Q
);
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    reg q_out = 1'b1;

    // The preset overrides the clock enable
    always @(posedge SCLK) begin
        if (PD) q_out <= 1'b1;
        else if (SP) q_out <= D;
    end

    assign Q = q_out;

endmodule
