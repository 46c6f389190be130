// SRAM pad registers and forwarded clock.
module ctx_sram_io #(
    parameter IO_CELLS = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clk_forward,

    input  wire [18:0] cmd_addr,
    input  wire        cmd_ce_n,
    input  wire        cmd_we_n,
    input  wire [35:0] cmd_dq,
    input  wire        cmd_dq_drive,
    input  wire        cmd_oe_n,
    output wire [35:0] dq_in,

    output wire [18:0] sram_a,
    inout  wire [35:0] sram_dq,
    output wire        sram_clk,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire [3:0]  sram_bw_n
);

    genvar g;

    // PAD RESET
    // rst is asserted asynchronously, so the pad registers clear and preset
    // synchronously from a copy made on clk, and the pins change only on a clock
    // edge. The copy releases one edge late, while the command registers still
    // hold their reset values.
    reg pad_reset;

    always @(posedge clk)
        pad_reset <= rst;

    generate
        if (IO_CELLS) begin : pads

            // I/O cell registers are instantiated, one per pad. Registers
            // inferred with syn_useioff were merged by synthesis where their
            // inputs were equal (all 36 data enables), and one register
            // cannot sit in 36 IOLOGIC sites. Every register of one data pad
            // uses the same clock, clock enable and synchronous reset, as the
            // IOLOGIC requires, and the enable register holds BB.T (high = off).
            wire [35:0] dq_out_q;
            wire [35:0] dq_off_q;
            wire [35:0] dq_pad;

            for (g = 0; g < 36; g = g + 1) begin : dq_pads
                OFS1P3IX data_reg (.SCLK(clk), .SP(1'b1), .CD(pad_reset), .D(cmd_dq[g]), .Q(dq_out_q[g]));
                OFS1P3JX enable_reg (.SCLK(clk), .SP(1'b1), .PD(pad_reset), .D(!cmd_dq_drive), .Q(dq_off_q[g]));
                IFS1P3IX capture_reg (.SCLK(clk), .SP(1'b1), .CD(pad_reset), .D(dq_pad[g]), .Q(dq_in[g]));
                BB dq_buffer (.I(dq_out_q[g]), .T(dq_off_q[g]), .O(dq_pad[g]), .B(sram_dq[g]));
            end

            for (g = 0; g < 19; g = g + 1) begin : address_pads
                OFS1P3DX address_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(cmd_addr[g]), .Q(sram_a[g]));
            end

            for (g = 0; g < 4; g = g + 1) begin : byte_write_pads
                OFS1P3JX byte_write_reg (.SCLK(clk), .SP(1'b1), .PD(pad_reset), .D(1'b0), .Q(sram_bw_n[g]));
            end

            OFS1P3JX chip_enable_reg (.SCLK(clk), .SP(1'b1), .PD(pad_reset), .D(cmd_ce_n), .Q(sram_ce_n));
            OFS1P3JX write_enable_reg (.SCLK(clk), .SP(1'b1), .PD(pad_reset), .D(cmd_we_n), .Q(sram_we_n));
            OFS1P3JX output_enable_reg (.SCLK(clk), .SP(1'b1), .PD(pad_reset), .D(cmd_oe_n), .Q(sram_oe_n));
            OFS1P3IX advance_reg (.SCLK(clk), .SP(1'b1), .CD(pad_reset), .D(1'b0), .Q(sram_adv_ld_n));

            // sram_clk leaves on clk_forward, which leads clk by the PLL's fine
            // phase, so each command is stable at the SRAM well before the edge
            // that takes it. The cell has constant inputs, so no path crosses.
            ODDRX1F clock_out (.SCLK(clk_forward), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

        end else begin : fabric

            // Out-of-context build: the same registers in the fabric.
            reg [18:0] a_q;
            reg        ce_q, we_q, oe_q;
            reg        clock_q;
            reg [3:0]  bw_q;
            reg [35:0] dq_out_q;
            reg [35:0] dq_drive_q;
            reg [35:0] dq_in_q;

            always @(posedge clk) begin
                if (pad_reset) begin
                    ce_q <= 1'b1;
                    we_q <= 1'b1;
                    oe_q <= 1'b1;
                    bw_q <= 4'hf;
                    dq_drive_q <= 36'd0;
                end else begin
                    ce_q <= cmd_ce_n;
                    we_q <= cmd_we_n;
                    oe_q <= cmd_oe_n;
                    bw_q <= 4'h0;
                    dq_drive_q <= {36{cmd_dq_drive}};
                end
                a_q <= cmd_addr;
                dq_out_q <= cmd_dq;
                dq_in_q <= sram_dq;
            end

            always @(posedge clk_forward)
                clock_q <= !clock_q;

            // nextpnr has no tristate buffer out of context, so the data
            // and enable registers are merged into a plain output here.
            assign sram_dq = dq_out_q & dq_drive_q;

            assign sram_clk = clock_q;
            assign sram_a = a_q;
            assign sram_ce_n = ce_q;
            assign sram_we_n = we_q;
            assign sram_oe_n = oe_q;
            assign sram_adv_ld_n = 1'b0;
            assign sram_bw_n = bw_q;
            assign dq_in = dq_in_q;

        end
    endgenerate

endmodule
