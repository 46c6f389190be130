`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */

// Behavioural FD1S3BX: fabric flop with asynchronous preset.
module FD1S3BX (
    input  PD,
    input  D,
    input  CK,
    output Q
);
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    reg q_out = 1'b1;

    always @(posedge CK or posedge PD) begin
        if (PD) q_out <= 1'b1;
        else q_out <= D;
    end

    assign Q = q_out;

endmodule
