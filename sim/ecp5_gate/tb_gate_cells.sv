`timescale 1ns / 1ps

module tb_gate_cells;

    parameter int CYCLES = 20000;

    // CLOCKS AND RESULTS
    reg clk = 1'b0;
    reg clk_read = 1'b0;
    reg rst = 1'b1;
    reg rst_read = 1'b1;

    always #5.0 clk = ~clk;
    always #3.7 clk_read = ~clk_read;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Narrow address windows make reads land on words written a cycle earlier or in
    // the same cycle, which is where a RAM model goes wrong first.
    function automatic int pick_address(input int depth_log2);
        int value;
        value = $urandom;
        return (value[1:0] == 2'd0) ? (value >>> 2) % (1 << depth_log2) : (value >>> 2) % 8;
    endfunction

    // BLOCK RAM CONFIGURATIONS
    `define RAM_CHECK(name, width, depth_log2) \
        reg  [width-1:0]      name``_wr_data = '0; \
        reg  [depth_log2-1:0] name``_wr_addr = '0; \
        reg  [depth_log2-1:0] name``_rd_addr = '0; \
        reg                   name``_wr_en = 1'b0; \
        reg                   name``_rd_en = 1'b0; \
        wire [width-1:0]      name``_rtl_q; \
        wire [width-1:0]      name``_gate_q; \
        int                   name``_reads = 0; \
        int                   name``_errors = 0; \
        reg                   name``_read_done = 1'b0; \
        ram_sdp #(.WIDTH(width), .DEPTH_LOG2(depth_log2)) name``_rtl ( \
            .wr_clk(clk), .wr_en(name``_wr_en), .wr_addr(name``_wr_addr), .wr_data(name``_wr_data), \
            .rd_clk(clk), .rd_en(name``_rd_en), .rd_addr(name``_rd_addr), .rd_data(name``_rtl_q)); \
        gate_``name name``_gate ( \
            .wr_clk(clk), .wr_en(name``_wr_en), .wr_addr(name``_wr_addr), .wr_data(name``_wr_data), \
            .rd_clk(clk), .rd_en(name``_rd_en), .rd_addr(name``_rd_addr), .rd_data(name``_gate_q)); \
        always @(negedge clk) begin \
            name``_wr_en <= ($urandom % 3) != 0; \
            name``_rd_en <= ($urandom % 3) != 0; \
            name``_wr_addr <= depth_log2'(pick_address(depth_log2)); \
            name``_rd_addr <= depth_log2'(pick_address(depth_log2)); \
            name``_wr_data <= width'({$urandom, $urandom, $urandom}); \
        end \
        always @(posedge clk) name``_read_done <= name``_rd_en; \
        always @(negedge clk) if (name``_read_done && !rst) begin \
            name``_reads++; \
            if (name``_rtl_q !== name``_gate_q) begin \
                if (name``_errors < 4) $display("%t %s read 0x%0h, gate 0x%0h", $realtime, `"name`", name``_rtl_q, name``_gate_q); \
                name``_errors++; \
            end \
        end

    `RAM_CHECK(ram_x36, 72, 9)
    `RAM_CHECK(ram_x18, 18, 10)
    `RAM_CHECK(ram_x9, 9, 11)
    `RAM_CHECK(ram_x4, 8, 12)
    `RAM_CHECK(ram_x1, 1, 14)

    // DISTRIBUTED RAM
    reg  [7:0] lut_wr_data = 8'd0;
    reg  [6:0] lut_wr_addr = 7'd0;
    reg  [6:0] lut_rd_addr = 7'd0;
    reg        lut_wr_en = 1'b0;
    wire [7:0] lut_rtl_q, lut_gate_q;
    int        lut_reads = 0;
    int        lut_errors = 0;

    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(7)) lut_rtl (
        .clk(clk), .wr_en(lut_wr_en), .wr_addr(lut_wr_addr), .wr_data(lut_wr_data),
        .rd_addr(lut_rd_addr), .rd_data(lut_rtl_q));
    gate_lut_ram lut_gate (
        .clk(clk), .wr_en(lut_wr_en), .wr_addr(lut_wr_addr), .wr_data(lut_wr_data),
        .rd_addr(lut_rd_addr), .rd_data(lut_gate_q));

    always @(negedge clk) begin
        lut_wr_en <= ($urandom % 2) != 0;
        lut_wr_addr <= 7'(pick_address(7));
        lut_rd_addr <= 7'(pick_address(7));
        lut_wr_data <= 8'($urandom);
    end

    always @(posedge clk) begin
        #1;
        if (!rst) begin
            lut_reads++;
            if (lut_rtl_q !== lut_gate_q) begin
                if (lut_errors < 4) $display("%t lut_ram read 0x%0h, gate 0x%0h", $realtime, lut_rtl_q, lut_gate_q);
                lut_errors++;
            end
        end
    end

    // FIFOS ACROSS TWO CLOCKS
    `define FIFO_CHECK(name, width, depth_log2) \
        reg                   name``_wr_valid = 1'b0; \
        reg                   name``_rd_ready = 1'b0; \
        reg  [width-1:0]      name``_wr_data = '0; \
        wire                  name``_rtl_wr_ready, name``_gate_wr_ready, name``_rtl_rd_valid, name``_gate_rd_valid; \
        wire [width-1:0]      name``_rtl_rd_data, name``_gate_rd_data; \
        wire [depth_log2:0]   name``_rtl_wr_level, name``_gate_wr_level; \
        wire [depth_log2+1:0] name``_rtl_rd_level, name``_gate_rd_level; \
        int                   name``_words = 0; \
        int                   name``_errors = 0; \
        async_fifo #(.WIDTH(width), .DEPTH_LOG2(depth_log2)) name``_rtl ( \
            .wr_clk(clk), .wr_rst(rst), .wr_valid(name``_wr_valid), .wr_ready(name``_rtl_wr_ready), \
            .wr_data(name``_wr_data), .wr_level(name``_rtl_wr_level), \
            .rd_clk(clk_read), .rd_rst(rst_read), .rd_valid(name``_rtl_rd_valid), .rd_ready(name``_rd_ready), \
            .rd_data(name``_rtl_rd_data), .rd_level(name``_rtl_rd_level)); \
        gate_``name name``_gate ( \
            .wr_clk(clk), .wr_rst(rst), .wr_valid(name``_wr_valid), .wr_ready(name``_gate_wr_ready), \
            .wr_data(name``_wr_data), .wr_level(name``_gate_wr_level), \
            .rd_clk(clk_read), .rd_rst(rst_read), .rd_valid(name``_gate_rd_valid), .rd_ready(name``_rd_ready), \
            .rd_data(name``_gate_rd_data), .rd_level(name``_gate_rd_level)); \
        always @(negedge clk) begin \
            name``_wr_valid <= ($urandom % 4) != 0; \
            name``_wr_data <= width'({$urandom, $urandom}); \
        end \
        always @(negedge clk_read) name``_rd_ready <= ($urandom % 3) == 0 ? 1'b0 : 1'b1; \
        always @(posedge clk) begin \
            #1; \
            if (!rst && {name``_rtl_wr_ready, name``_rtl_wr_level} !== {name``_gate_wr_ready, name``_gate_wr_level}) begin \
                if (name``_errors < 4) $display("%t %s write side differs", $realtime, `"name`"); \
                name``_errors++; \
            end \
        end \
        always @(posedge clk_read) begin \
            #1; \
            if (!rst_read && {name``_rtl_rd_valid, name``_rtl_rd_level} !== {name``_gate_rd_valid, name``_gate_rd_level}) begin \
                if (name``_errors < 4) $display("%t %s read side differs", $realtime, `"name`"); \
                name``_errors++; \
            end \
            if (!rst_read && name``_rtl_rd_valid && name``_rtl_rd_data !== name``_gate_rd_data) begin \
                if (name``_errors < 4) $display("%t %s head 0x%0h, gate 0x%0h", $realtime, `"name`", \
                                                name``_rtl_rd_data, name``_gate_rd_data); \
                name``_errors++; \
            end \
            if (!rst_read && name``_rtl_rd_valid && name``_rd_ready) name``_words++; \
        end

    `FIFO_CHECK(fifo_block, 20, 10)
    `FIFO_CHECK(fifo_lut, 20, 4)

    // HOST LINK FIFOS
    // clk_engine and clk_htx come from one PLL, so their edges meet every 24 ns, and
    // clk_hrx is forwarded by the host and drifts against both.
    localparam int HL_RESETS = 12;

    reg clk_engine = 1'b0;
    reg clk_htx = 1'b0;
    reg clk_hrx = 1'b0;
    reg heavy_writes = 1'b1;

    always #6.0 clk_engine = ~clk_engine;
    always #4.0 clk_htx = ~clk_htx;
    always #4.003 clk_hrx = ~clk_hrx;

    /* verilator lint_off ZERODLY */
    // Traffic alternates between filling and draining
    initial forever begin
        #($urandom_range(5000, 25000));
        heavy_writes = ~heavy_writes;
    end

    // Resets go through reset_sync as in hl_core and cycle through the read side alone,
    // the write side alone and both together, although hl_core resets the link side
    // only with the board. After a reset each side offers a transfer until one is taken.
    // Outputs are compared at each edge and again 1 ns later, because a reset asserted
    // between the two is seen only at the edge.
    `define HL_FIFO_CHECK(name, width, depth_log2, write_clock, read_clock) \
        reg                 name``_wr_request = 1'b0; \
        reg                 name``_rd_request = 1'b0; \
        wire                name``_wr_rst, name``_rd_rst; \
        reg                 name``_wr_first = 1'b1; \
        reg                 name``_rd_first = 1'b1; \
        reg                 name``_wr_valid = 1'b0; \
        reg                 name``_rd_ready = 1'b0; \
        reg  [width-1:0]    name``_wr_data = '0; \
        wire                name``_rtl_wr_ready, name``_gate_wr_ready, name``_rtl_rd_valid, name``_gate_rd_valid; \
        wire [width-1:0]    name``_rtl_rd_data, name``_gate_rd_data; \
        wire [depth_log2:0] name``_rtl_wr_level, name``_gate_wr_level; \
        int                 name``_words = 0; \
        int                 name``_full = 0; \
        int                 name``_resets = 0; \
        int                 name``_errors = 0; \
        reset_sync name``_wr_sync (.clk(write_clock), .rst_async(name``_wr_request), .rst(name``_wr_rst)); \
        reset_sync name``_rd_sync (.clk(read_clock), .rst_async(name``_rd_request), .rst(name``_rd_rst)); \
        hl_fifo #(.WIDTH(width), .DEPTH_LOG2(depth_log2)) name``_rtl ( \
            .wr_clk(write_clock), .wr_rst(name``_wr_rst), .wr_valid(name``_wr_valid), .wr_ready(name``_rtl_wr_ready), \
            .wr_data(name``_wr_data), .wr_level(name``_rtl_wr_level), \
            .rd_clk(read_clock), .rd_rst(name``_rd_rst), .rd_valid(name``_rtl_rd_valid), .rd_ready(name``_rd_ready), \
            .rd_data(name``_rtl_rd_data)); \
        gate_``name name``_gate ( \
            .wr_clk(write_clock), .wr_rst(name``_wr_rst), .wr_valid(name``_wr_valid), .wr_ready(name``_gate_wr_ready), \
            .wr_data(name``_wr_data), .wr_level(name``_gate_wr_level), \
            .rd_clk(read_clock), .rd_rst(name``_rd_rst), .rd_valid(name``_gate_rd_valid), .rd_ready(name``_rd_ready), \
            .rd_data(name``_gate_rd_data)); \
        always @(negedge write_clock) begin \
            if (name``_wr_rst || name``_rd_rst) name``_wr_first <= 1'b1; \
            else if (name``_rtl_wr_ready) name``_wr_first <= 1'b0; \
            name``_wr_valid <= name``_wr_first || ($urandom % 4) < (heavy_writes ? 3 : 1); \
            name``_wr_data <= width'({$urandom, $urandom, $urandom}); \
        end \
        always @(negedge read_clock) begin \
            if (name``_rd_rst || name``_wr_rst) name``_rd_first <= 1'b1; \
            else if (name``_rtl_rd_valid) name``_rd_first <= 1'b0; \
            name``_rd_ready <= name``_rd_first || ($urandom % 4) < (heavy_writes ? 1 : 3); \
        end \
        always @(posedge write_clock) begin \
            if (name``_rtl_wr_level == (1 << depth_log2)) name``_full++; \
            repeat (2) begin \
                if ({name``_rtl_wr_ready, name``_rtl_wr_level} !== {name``_gate_wr_ready, name``_gate_wr_level}) begin \
                    if (name``_errors < 4) $display("%t %s write side differs", $realtime, `"name`"); \
                    name``_errors++; \
                end \
                #1; \
            end \
        end \
        always @(posedge read_clock) begin \
            if (name``_rtl_rd_valid && name``_rd_ready) name``_words++; \
            repeat (2) begin \
                if ({name``_rtl_rd_valid, name``_rtl_rd_data} !== {name``_gate_rd_valid, name``_gate_rd_data}) begin \
                    if (name``_errors < 4) $display("%t %s read side differs, head 0x%0h, gate 0x%0h", $realtime, `"name`", \
                                                    name``_rtl_rd_data, name``_gate_rd_data); \
                    name``_errors++; \
                end \
                #1; \
            end \
        end \
        initial begin \
            name``_wr_request = 1'b1; \
            name``_rd_request = 1'b1; \
            #100; \
            name``_wr_request = 1'b0; \
            name``_rd_request = 1'b0; \
            for (int round = 0; round < HL_RESETS; round++) begin \
                #($urandom_range(7000, 14000)); \
                wait (name``_rtl_wr_level > 1); \
                #($urandom_range(1, 7999) / 1000.0); \
                name``_rd_request = (round % 3) != 1; \
                name``_wr_request = (round % 3) != 0; \
                #($urandom_range(20, 200)); \
                name``_wr_request = 1'b0; \
                name``_rd_request = 1'b0; \
                name``_resets++; \
            end \
        end

    `HL_FIFO_CHECK(hl_fifo_block, 66, 10, clk_hrx, clk_engine)
    `HL_FIFO_CHECK(hl_fifo_lut, 64, 4, clk_engine, clk_htx)
    /* verilator lint_on ZERODLY */

    // RUN
    initial begin
        #100;
        rst = 1'b0;
        rst_read = 1'b0;
        repeat (CYCLES / 2) @(posedge clk);

        // A reset of the read side alone in mid-traffic
        rst_read = 1'b1;
        repeat (20) @(posedge clk_read);
        rst_read = 1'b0;
        repeat (CYCLES / 2) @(posedge clk);

        check(ram_x36_errors == 0 && ram_x36_reads > 1000, $sformatf("ram_sdp 72x512: %0d reads, %0d differ", ram_x36_reads, ram_x36_errors));
        check(ram_x18_errors == 0 && ram_x18_reads > 1000, $sformatf("ram_sdp 18x1024: %0d reads, %0d differ", ram_x18_reads, ram_x18_errors));
        check(ram_x9_errors == 0 && ram_x9_reads > 1000, $sformatf("ram_sdp 9x2048: %0d reads, %0d differ", ram_x9_reads, ram_x9_errors));
        check(ram_x4_errors == 0 && ram_x4_reads > 1000, $sformatf("ram_sdp 8x4096: %0d reads, %0d differ", ram_x4_reads, ram_x4_errors));
        check(ram_x1_errors == 0 && ram_x1_reads > 1000, $sformatf("ram_sdp 1x16384: %0d reads, %0d differ", ram_x1_reads, ram_x1_errors));
        check(lut_errors == 0 && lut_reads > 1000, $sformatf("ram_sdp_lut 8x128: %0d reads, %0d differ", lut_reads, lut_errors));
        check(fifo_block_errors == 0 && fifo_block_words > 1000,
              $sformatf("async_fifo 20x1024: %0d words, %0d differences", fifo_block_words, fifo_block_errors));
        check(fifo_lut_errors == 0 && fifo_lut_words > 1000,
              $sformatf("async_fifo 20x16: %0d words, %0d differences", fifo_lut_words, fifo_lut_errors));
        check(hl_fifo_block_errors == 0 && hl_fifo_block_words > 1000 && hl_fifo_block_resets == HL_RESETS && hl_fifo_block_full > 0,
              $sformatf("hl_fifo 66x1024: %0d words, %0d differences, %0d resets, full for %0d cycles",
                        hl_fifo_block_words, hl_fifo_block_errors, hl_fifo_block_resets, hl_fifo_block_full));
        check(hl_fifo_lut_errors == 0 && hl_fifo_lut_words > 1000 && hl_fifo_lut_resets == HL_RESETS && hl_fifo_lut_full > 0,
              $sformatf("hl_fifo 64x16: %0d words, %0d differences, %0d resets, full for %0d cycles",
                        hl_fifo_lut_words, hl_fifo_lut_errors, hl_fifo_lut_resets, hl_fifo_lut_full));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
