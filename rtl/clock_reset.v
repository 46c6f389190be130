// Clock generation, per-domain reset synchronizers and receive-clock supervision.
module clock_reset #(
    parameter SRAM_CLOCK_PHASE = 0,      // CLKOS3 coarse phase in VCO cycles (2 ns)
    parameter SRAM_CLOCK_FINE_PHASE = 0  // CLKOS3 fine phase in eighths of a VCO cycle
) (
    input  wire       ref_clk,
    input  wire       board_rst_n,

    output wire       eclk_htx_src,
    output wire       clk_core,
    output wire       clk_sram,
    output wire       clk_engine,
    output wire       pll_lock,

    output wire       rst_core,
    output wire       rst_sram,
    output wire       rst_sram_sync,     // for flops with a synchronous reset
    output wire       rst_engine,
    output wire       rst_engine_board,  // board reset and PLL lock only
    output wire       rst_link_async,
    output wire [3:0] rst_rx,

    input  wire [3:0] clk_rx,
    output wire [3:0] rx_present,        // clk_engine view

    input  wire       soft_reset_core,   // clk_engine pulses
    input  wire       soft_reset_sram,
    input  wire       soft_reset_engine,
    input  wire [3:0] soft_reset_rx
);

    // PLL
    // VCO at 500 MHz with CLKOP feedback: 250 MHz edge clock, 125 MHz core,
    // 83.33 MHz engine and 125 MHz SRAM on its own output for its phase.
    wire clkop;
    wire lock;
    wire clk_sram_pll;

    (* FREQUENCY_PIN_CLKI = "125.000000" *)
    (* FREQUENCY_PIN_CLKOP = "250.000000" *)
    (* FREQUENCY_PIN_CLKOS = "125.000000" *)
    (* FREQUENCY_PIN_CLKOS2 = "83.333333" *)
    (* FREQUENCY_PIN_CLKOS3 = "125.000000" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(2),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(4),
        .CLKOS3_CPHASE(3 + SRAM_CLOCK_PHASE),
        .CLKOS3_FPHASE(SRAM_CLOCK_FINE_PHASE)
    ) pll (
        .CLKI(ref_clk),
        .CLKFB(clkop),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clkop),
        .CLKOS(clk_core),
        .CLKOS2(clk_engine),
        .CLKOS3(clk_sram_pll),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // SRAM CLOCK BUFFER
    // nextpnr routes the clocks that it buffers itself first, and gives a global
    // that can reach fabric inputs (0 to 7) to whichever comes first. Eight clocks
    // drive block RAM clock pins, which count as fabric inputs, so clk_sram, which
    // drives flops only, is buffered here to be routed last and take global 8.
    DCCA sram_buffer (.CLKI(clk_sram_pll), .CE(1'b1), .CLKO(clk_sram));

    assign eclk_htx_src = clkop;
    assign pll_lock = lock;

    // BOARD RESET
    wire rst_board = !board_rst_n || !lock;

    assign rst_link_async = rst_board;

    // SOFT RESET STRETCH
    // The requests are held for 16 engine cycles by flops outside the engine's
    // own reset, so an engine reset requested by the engine still completes.
    reset_sync engine_board_sync (.clk(clk_engine), .rst_async(rst_board), .rst(rst_engine_board));

    wire [6:0] soft_pulse = {soft_reset_rx, soft_reset_engine, soft_reset_sram, soft_reset_core};
    reg  [6:0] soft_level;
    reg  [3:0] soft_count [0:6];
    integer request;

    always @(posedge clk_engine or posedge rst_engine_board) begin
        if (rst_engine_board) begin
            soft_level <= 7'd0;
            for (request = 0; request < 7; request = request + 1)
                soft_count[request] <= 4'd0;
        end else begin
            for (request = 0; request < 7; request = request + 1) begin
                if (soft_pulse[request]) begin
                    soft_level[request] <= 1'b1;
                    soft_count[request] <= 4'd15;
                end else if (soft_count[request] != 4'd0) begin
                    soft_count[request] <= soft_count[request] - 1'b1;
                end else begin
                    soft_level[request] <= 1'b0;
                end
            end
        end
    end

    // DOMAIN RESETS
    reset_sync core_sync   (.clk(clk_core),   .rst_async(rst_board | soft_level[0]), .rst(rst_core));
    reset_sync engine_sync (.clk(clk_engine), .rst_async(rst_board | soft_level[2]), .rst(rst_engine));

    // SRAM SIDE RESET
    // Flops with a synchronous reset (the controller and its pad registers)
    // take a copy that is asserted as well as released through two flops of
    // clk_sram, because the asynchronous assertion could leave them
    // metastable. The asynchronous reset is held until that copy releases, so
    // both kinds of flop leave reset on the same clk_sram edge.
    wire rst_sram_first;
    reset_sync sram_sync (.clk(clk_sram), .rst_async(rst_board | soft_level[1]), .rst(rst_sram_first));

    (* async_reg = "true" *) reg [1:0] sram_sync_stage;

    always @(posedge clk_sram)
        sram_sync_stage <= {sram_sync_stage[0], rst_sram_first};

    assign rst_sram_sync = sram_sync_stage[1];
    assign rst_sram      = rst_sram_first | rst_sram_sync;

    // RECEIVE CLOCK SUPERVISION
    // Each RXC divides itself by eight and clk_core watches the result. No edge
    // for 125 cycles (1 us) marks the clock lost, and it counts as present again
    // after 32 edges (about 1 us) without a gap.
    wire rst_core_board;
    reset_sync core_board_sync (.clk(clk_core), .rst_async(rst_board), .rst(rst_core_board));

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : supervision
            // The divider has no reset, so it keeps running while its own
            // domain is held in reset. The initial value only serves simulation.
            /* verilator lint_off PROCASSINIT */
            reg  [2:0] divider = 3'd0;
            /* verilator lint_on PROCASSINIT */
            wire       divided_sync;
            reg        divided_last;
            reg  [6:0] gap;
            reg  [5:0] alive;
            reg        present;

            always @(posedge clk_rx[port])
                divider <= divider + 1'b1;

            sync_bit #(.STAGES(2)) divided_synchronizer (
                .clk(clk_core), .rst(rst_core_board), .d(divider[2]), .q(divided_sync)
            );

            always @(posedge clk_core or posedge rst_core_board) begin
                if (rst_core_board) begin
                    divided_last <= 1'b0;
                    gap          <= 7'd0;
                    alive        <= 6'd0;
                    present      <= 1'b0;
                end else begin
                    divided_last <= divided_sync;
                    if (divided_sync != divided_last) begin
                        gap <= 7'd0;
                        if (alive != 6'd32)
                            alive <= alive + 1'b1;
                        else
                            present <= 1'b1;
                    end else begin
                        if (gap != 7'd127)
                            gap <= gap + 1'b1;
                        if (gap >= 7'd16)
                            alive <= 6'd0;
                        if (gap >= 7'd124)
                            present <= 1'b0;
                    end
                end
            end

            wire rx_hold = rst_board || !present || soft_level[3 + port];

            reset_sync rx_sync (.clk(clk_rx[port]), .rst_async(rx_hold), .rst(rst_rx[port]));

            sync_bit #(.STAGES(2)) present_synchronizer (
                .clk(clk_engine), .rst(rst_engine_board), .d(present), .q(rx_present[port])
            );
        end
    endgenerate

endmodule
