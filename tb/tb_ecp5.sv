`timescale 1ns / 1ps

module tb_ecp5;

    integer failures = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            failures = failures + 1;
            $display("FAIL %s", what);
        end
    endtask

    // REFERENCE AND PLL
    reg ref_clk = 1'b0;
    reg pll_rst = 1'b1;

    always #4 ref_clk = ~ref_clk;

    wire clk_250, clk_core, clk_engine, clk_sram, pll_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(1),
        .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_ENABLE("ENABLED")
    ) pll (
        .CLKI(ref_clk), .CLKFB(clk_250), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(clk_250), .CLKOS(clk_core), .CLKOS2(clk_engine), .CLKOS3(clk_sram),
        .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // GLOBAL BUFFER
    reg  buffer_enable = 1'b1;
    wire clk_sram_buffered;

    DCCA sram_buffer (.CLKI(clk_sram), .CE(buffer_enable), .CLKO(clk_sram_buffered));

    reg  [1:0] probe_select = 2'd0;
    wire       probe_clk = probe_select == 2'd0 ? clk_250 : probe_select == 2'd1 ? clk_core :
                           probe_select == 2'd2 ? clk_engine : clk_sram;

    task automatic measure(input [1:0] which, input real expected, input string name);
        realtime first, last;
        probe_select = which;
        @(posedge probe_clk);
        first = $realtime;
        repeat (100) @(posedge probe_clk);
        last = $realtime;
        check((last - first) / 100.0 > expected * 0.999 && (last - first) / 100.0 < expected * 1.001,
              $sformatf("%s period %0.4f ns, expected %0.4f", name, (last - first) / 100.0, expected));
    endtask

    // GEARED LINK: ODDRX2F, DELAYF, IDDRX2F
    wire eclk, sclk;
    reg  gear_rst = 1'b1;

    ECLKSYNCB eclk_sync (.ECLKI(clk_250), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

    reg  [3:0] tx_word = 4'd0;
    wire       line;
    wire       line_delayed;
    reg        loadn = 1'b1, move = 1'b0, direction = 1'b0;
    wire       cflag;
    reg        align = 1'b0;
    wire [3:0] rx_word;

    ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(gear_rst),
                        .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(line));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay_line (
        .A(line), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(line_delayed), .CFLAG(cflag));

    IDDRX2F deserializer (.D(line_delayed), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(align),
                          .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

    // Send a count in 4-bit words and look for it at the receiver
    reg [3:0] count = 4'd0;

    always @(posedge sclk) begin
        count <= count + 4'd1;
        tx_word <= count;
    end

    task automatic move_taps(input integer steps, input bit down);
        direction = down;
        repeat (steps) begin
            #2 move = 1'b1;
            #2 move = 1'b0;
        end
    endtask

    // X1 DDR LOOP
    reg  [1:0] ddr_out = 2'b00;
    wire       ddr_line;
    wire [1:0] ddr_in;

    wire       clk_core_delayed;

    ODDRX1F ddr_tx (.SCLK(clk_core), .RST(1'b0), .D0(ddr_out[0]), .D1(ddr_out[1]), .Q(ddr_line));

    // Clock delayed by 2 ns as an RGMII-ID PHY does
    IDDRX1F ddr_rx (.D(ddr_line), .SCLK(clk_core_delayed), .RST(1'b0), .Q0(ddr_in[0]), .Q1(ddr_in[1]));

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(80)) fixed_delay (.A(clk_core), .Z(clk_core_delayed));

    reg [1:0] ddr_history [0:3];

    always @(posedge clk_core) begin
        ddr_out <= ddr_out + 2'd1;
        ddr_history[0] <= ddr_out;
        ddr_history[1] <= ddr_history[0];
        ddr_history[2] <= ddr_history[1];
        ddr_history[3] <= ddr_history[2];
    end

    // I/O REGISTERS AND PAD
    reg  io_d = 1'b0, io_sp = 1'b1, io_rst = 1'b0;
    wire q_dx, q_bx, i_dx, i_bx, pad_o;
    wire pad;

    OFS1P3DX out_clear (.CD(io_rst), .D(io_d), .SP(io_sp), .SCLK(clk_core), .Q(q_dx));
    OFS1P3BX out_preset (.PD(io_rst), .D(io_d), .SP(io_sp), .SCLK(clk_core), .Q(q_bx));
    IFS1P3DX in_clear (.CD(io_rst), .D(io_d), .SP(io_sp), .SCLK(clk_core), .Q(i_dx));
    IFS1P3BX in_preset (.PD(io_rst), .D(io_d), .SP(io_sp), .SCLK(clk_core), .Q(i_bx));
    BB pad_buffer (.I(q_dx), .T(io_sp), .O(pad_o), .B(pad));

    // Synchronous clear and preset, with D inverted for the preset
    reg  sync_rst = 1'b0;
    wire q_ix, q_jx, i_ix;

    OFS1P3IX out_sync_clear (.CD(sync_rst), .D(io_d), .SP(io_sp), .SCLK(clk_core), .Q(q_ix));
    OFS1P3JX out_sync_preset (.PD(sync_rst), .D(!io_d), .SP(io_sp), .SCLK(clk_core), .Q(q_jx));
    IFS1P3IX in_sync_clear (.CD(sync_rst), .D(io_d), .SP(io_sp), .SCLK(clk_core), .Q(i_ix));

    // SEQUENCE
    realtime edge_in, edge_out;
    integer  slips;
    integer  matched;
    integer  offset_found;
    integer  k;
    reg [3:0] last_word;

    initial begin
        #100 pll_rst = 1'b0;
        wait (pll_lock);
        check($realtime < 600.0, "PLL locks within 600 ns");

        measure(2'd0, 4.0, "CLKOP");
        measure(2'd1, 8.0, "CLKOS");
        measure(2'd2, 12.0, "CLKOS2");
        measure(2'd3, 8.0, "CLKOS3");

        // Zero phase on CLKOP and CLKOS, CLKOS3 one VCO period (45 degrees) late
        @(posedge clk_core);
        edge_in = $realtime;
        @(posedge clk_sram);
        check($realtime - edge_in > 1.99 && $realtime - edge_in < 2.01, "CLKOS3 phase 2 ns after CLKOS");
        @(posedge ref_clk);
        edge_in = $realtime;
        @(posedge clk_core);
        check($realtime - edge_in < 0.01 || $realtime - edge_in > 7.99, "CLKOS aligned to CLKI");

        // Gearing comes up in some alignment, and ALIGNWD must reach the counting one
        #20 gear_rst = 1'b0;
        repeat (8) @(posedge sclk);
        move_taps(20, 1'b0);
        slips = 0;
        offset_found = 0;
        for (k = 0; k < 4 && offset_found == 0; k = k + 1) begin
            matched = 0;
            @(posedge sclk);
            #0.1;
            last_word = rx_word;
            repeat (10) begin
                @(posedge sclk);
                #0.1;
                if (rx_word == last_word + 4'd1) matched = matched + 1;
                last_word = rx_word;
            end
            if (matched == 10) offset_found = 1;
            else begin
                @(posedge sclk) align <= 1'b1;
                @(posedge sclk) align <= 1'b0;
                repeat (4) @(posedge sclk);
                slips = slips + 1;
            end
        end
        check(offset_found == 1, $sformatf("gearing word found after %0d slips", slips));

        // Whole taps move the edge 25 ps each
        @(posedge line);
        edge_in = $realtime;
        @(posedge line_delayed);
        edge_out = $realtime;
        check(edge_out - edge_in > 0.499 && edge_out - edge_in < 0.501,
              $sformatf("DELAYF 20 taps give %0.3f ns", edge_out - edge_in));
        move_taps(200, 1'b0);
        check(cflag == 1'b1, "CFLAG at the top tap");
        direction = 1'b1;
        #1 check(cflag == 1'b0, "CFLAG low when moving down from the top");
        loadn = 1'b0;
        #1 loadn = 1'b1;
        check(cflag == 1'b1, "CFLAG at tap 0 after LOADN");

        // X1 DDR loop with a 2 ns fixed delay
        repeat (8) @(posedge clk_core);
        matched = 0;
        for (k = 0; k < 4; k = k + 1) begin
            @(posedge clk_core_delayed);
            #0.1;
            if (ddr_in == ddr_history[2]) matched = matched + 1;
        end
        check(matched == 4, "ODDRX1F to IDDRX1F round trip, both bits in order");

        // I/O registers
        @(negedge clk_core) io_d = 1'b1;
        @(posedge clk_core) #0.1;
        check(q_dx && q_bx && i_dx && i_bx, "I/O registers load");
        check(pad === 1'bz && pad_o === 1'bz, "pad released with T high");
        io_sp = 1'b0;
        #0.1 check(pad === 1'b1 && pad_o === 1'b1, "pad driven with T low");
        io_rst = 1'b1;
        #0.1 check(!q_dx && q_bx && !i_dx && i_bx, "asynchronous clear and preset");
        io_rst = 1'b0;

        // Synchronous clear and preset act on the clock edge, even with SP low
        check(q_ix && !q_jx && i_ix, "synchronous clear and preset registers load");
        @(negedge clk_core) sync_rst = 1'b1;
        #0.1 check(q_ix && !q_jx && i_ix, "synchronous clear and preset wait for the clock");
        @(posedge clk_core) #0.1;
        check(!q_ix && !i_ix, "synchronous clear overrides SP");
        check(q_jx, "synchronous preset overrides SP");
        @(negedge clk_core) sync_rst = 1'b0;
        #0.1 check(!q_ix && q_jx && !i_ix, "synchronous clear and preset hold until the clock");
        @(posedge clk_core) #0.1;
        check(!q_ix && q_jx && !i_ix, "synchronous clear and preset registers hold with SP low");
        io_sp = 1'b1;
        @(posedge clk_core) #0.1;
        check(q_ix && !q_jx && i_ix, "synchronous clear and preset registers load after release");

        // Global buffer passes the clock and holds it low when disabled
        @(posedge clk_sram) #0.1;
        check(clk_sram_buffered === 1'b1, "DCCA passes a high clock");
        @(negedge clk_sram) #0.1;
        check(clk_sram_buffered === 1'b0, "DCCA passes a low clock");
        buffer_enable = 1'b0;
        @(posedge clk_sram) #0.1;
        check(clk_sram_buffered === 1'b0, "DCCA held low with CE low");
        buffer_enable = 1'b1;

        // Stopping the reference drops LOCK
        pll_rst = 1'b1;
        #20 check(!pll_lock, "LOCK low in reset");

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", checks - failures, failures + 1);
        $finish;
    end

endmodule
