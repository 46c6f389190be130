`timescale 1ns/1ps
module tb_regs_cpl;

    reg clk_engine = 1'b0;
    reg clk_core   = 1'b0;
    reg rst_engine = 1'b1;
    reg rst_core   = 1'b1;
    always #6 clk_engine = ~clk_engine;
    always #4 clk_core   = ~clk_core;

    // DUT SIGNALS
    reg          reg_valid = 0;
    wire         reg_ready;
    reg          reg_write = 0;
    reg  [15:0]  reg_addr = 0;
    reg  [31:0]  reg_wdata = 0;
    reg  [7:0]   reg_tag = 0;
    wire         rsp_valid;
    reg          rsp_ready = 0;
    wire [7:0]   rsp_tag;
    wire [31:0]  rsp_data;
    wire         rsp_status;
    wire [191:0] port_mac;
    wire [127:0] port_ip;
    wire [63:0]  port_udp;
    wire [7:0]   first_window;
    wire [23:0]  retx_timeout_cycles;
    wire [3:0]   retry_limit;
    wire [7:0]   send_idle_limit;
    wire [7:0]   recv_idle_limit;
    wire [7:0]   coarse_time;
    wire         soft_rst_core, soft_rst_sram, soft_rst_engine, soft_rst_tx_phy, soft_rst_rx_phy;
    wire [3:0]   soft_rst_rx;
    reg          pll_lock = 1;
    reg          link_up = 1;
    reg  [3:0]   rxc_present = 4'b1111;
    reg          scrub_done = 1;
    reg  [127:0] cnt_tx_frames, cnt_rx_frames, cnt_rx_dropped, cnt_rx_fcs_err;
    reg  [127:0] cnt_acks, cnt_rejects, cnt_replays;
    wire         ctx_op_valid;
    reg          ctx_op_ready = 0;
    wire [2:0]   ctx_op_code;
    wire [15:0]  ctx_op_target;
    wire [255:0] ctx_op_args;
    reg          ctx_res_valid = 0;
    reg  [3:0]   ctx_res_status = 0;
    reg  [255:0] ctx_res_ctx = 0;
    wire [1:0]   mdc, mdio_o, mdio_oe;
    reg  [1:0]   mdio_i = 2'b11;
    reg  [3:0]   cpl_valid = 0;
    wire [3:0]   cpl_ready;
    reg  [127:0] cpl_msgid = 0;
    reg  [63:0]  cpl_target = 0;
    reg  [63:0]  cpl_len = 0;
    reg  [3:0]   cpl_status = 0;
    reg  [31:0]  cpl_reason = 0;
    reg          evt_valid = 0;
    reg  [7:0]   evt_code = 0;
    reg  [15:0]  evt_index = 0;
    reg  [31:0]  evt_detail = 0;
    reg          bad_desc_valid = 0;
    reg  [1:0]   bad_desc_port = 0;
    reg  [15:0]  bad_desc_target = 0;
    reg  [31:0]  bad_desc_msgid = 0;
    reg          link_fresh_evt = 0;
    reg  [3:0]   tgt_evt_valid = 0;
    reg  [63:0]  tgt_evt_index = 0;
    reg          miss_overflow = 0;
    reg  [3:0]   miss_peak = 0;
    wire         rec_valid;
    reg          rec_ready = 0;
    wire [63:0]  rec_data;
    wire         rec_last;
    wire [31:0]  lost_count;

    regs_cpl dut (
        .clk_engine(clk_engine), .rst_engine(rst_engine), .rst_config(rst_engine),
        .clk_core(clk_core), .rst_core(rst_core),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write),
        .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_tag(reg_tag),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_tag(rsp_tag),
        .rsp_data(rsp_data), .rsp_status(rsp_status),
        .port_mac(port_mac), .port_ip(port_ip), .port_udp(port_udp),
        .first_window(first_window), .retx_timeout_cycles(retx_timeout_cycles),
        .retry_limit(retry_limit), .send_idle_limit(send_idle_limit),
        .recv_idle_limit(recv_idle_limit), .coarse_time(coarse_time),
        .soft_rst_core(soft_rst_core), .soft_rst_sram(soft_rst_sram),
        .soft_rst_engine(soft_rst_engine), .soft_rst_tx_phy(soft_rst_tx_phy),
        .soft_rst_rx_phy(soft_rst_rx_phy), .soft_rst_rx(soft_rst_rx),
        .pll_lock(pll_lock), .link_up(link_up), .rxc_present(rxc_present), .scrub_done(scrub_done),
        .cnt_tx_frames(cnt_tx_frames), .cnt_rx_frames(cnt_rx_frames),
        .cnt_rx_dropped(cnt_rx_dropped), .cnt_rx_fcs_err(cnt_rx_fcs_err),
        .cnt_acks(cnt_acks), .cnt_rejects(cnt_rejects), .cnt_replays(cnt_replays),
        .ctx_op_valid(ctx_op_valid), .ctx_op_ready(ctx_op_ready), .ctx_op_code(ctx_op_code),
        .ctx_op_target(ctx_op_target), .ctx_op_args(ctx_op_args),
        .ctx_res_valid(ctx_res_valid), .ctx_res_status(ctx_res_status), .ctx_res_ctx(ctx_res_ctx),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_msgid(cpl_msgid),
        .cpl_target(cpl_target), .cpl_len(cpl_len), .cpl_status(cpl_status),
        .cpl_reason(cpl_reason),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_index(evt_index), .evt_detail(evt_detail),
        .bad_desc_valid(bad_desc_valid), .bad_desc_port(bad_desc_port),
        .bad_desc_target(bad_desc_target), .bad_desc_msgid(bad_desc_msgid),
        .link_fresh_evt(link_fresh_evt), .tgt_evt_valid(tgt_evt_valid),
        .tgt_evt_index(tgt_evt_index),
        .miss_overflow(miss_overflow), .miss_peak(miss_peak),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_last(rec_last),
        .lost_count(lost_count)
    );

    // CHECKING
    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    task tick;
        begin
            @(posedge clk_engine);
            #1;
        end
    endtask

    // REGISTER BUS MASTER
    reg [31:0] read_value;
    reg        read_status;

    task access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            reg_valid = 1; reg_write = write; reg_addr = address; reg_wdata = data;
            reg_tag = reg_tag + 1;
            @(negedge clk_engine);
            while (!reg_ready) @(negedge clk_engine);
            @(posedge clk_engine);
            #1;
            reg_valid = 0;
            rsp_ready = 1;
            @(negedge clk_engine);
            while (!rsp_valid) @(negedge clk_engine);
            read_value  = rsp_data;
            read_status = rsp_status;
            if (rsp_tag != reg_tag) failed = failed + 1;
            @(posedge clk_engine);
            #1;
            rsp_ready = 0;
        end
    endtask

    task write_reg;
        input [15:0] address;
        input [31:0] data;
        access(1'b1, address, data);
    endtask

    task read_reg;
        input [15:0] address;
        access(1'b0, address, 32'd0);
    endtask

    // SOFT RESET MONITOR
    integer soft_pulses [0:8];
    integer soft_long = 0;
    reg [8:0] soft_previous = 0;
    wire [8:0] soft_now = {soft_rst_rx, soft_rst_rx_phy, soft_rst_tx_phy, soft_rst_engine,
                           soft_rst_sram, soft_rst_core};
    integer i;

    always @(posedge clk_engine) begin
        for (i = 0; i < 9; i = i + 1)
            if (soft_now[i] === 1'b1) begin
                soft_pulses[i] = soft_pulses[i] + 1;
                if (soft_previous[i]) soft_long = soft_long + 1;
            end
        soft_previous <= soft_now;
    end

    // TIME COUNTER MONITOR (clk_core)
    reg [47:0] previous_seconds;
    reg [26:0] previous_cycles;
    integer    wraps = 0;
    integer    time_errors = 0;
    integer    max_cycles = 0;
    reg        monitor_on = 0;

    always @(posedge clk_core) begin
        if (monitor_on && !dut.time_counter.load) begin
            if (dut.time_counter.core_cycles > max_cycles)
                max_cycles = dut.time_counter.core_cycles;
            if (previous_cycles == 27'd124999999) begin
                if (dut.time_counter.core_cycles != 0 ||
                    dut.time_counter.core_seconds != previous_seconds + 1)
                    time_errors = time_errors + 1;
                wraps = wraps + 1;
            end else if (dut.time_counter.core_cycles != previous_cycles + 1 ||
                         dut.time_counter.core_seconds != previous_seconds) begin
                time_errors = time_errors + 1;
            end
        end
        monitor_on       <= !rst_core;
        previous_seconds <= dut.time_counter.core_seconds;
        previous_cycles  <= dut.time_counter.core_cycles;
        if (dut.time_counter.load) monitor_on <= 0;
    end

    // snapshot age in engine cycles, measured against the core counter
    integer max_age = 0;
    integer age;
    always @(posedge clk_engine) begin
        if (!rst_engine && dut.time_counter.seconds == dut.time_counter.core_seconds) begin
            age = dut.time_counter.core_cycles - dut.time_counter.cycles;
            if (age > max_age && age < 1000) max_age = age;
        end
    end

    // STEADY-STATE SNAPSHOT LAG
    // The lag is taken in whole counts across the seconds, so a wrap inside
    // the window is measured like any other edge.
    localparam LAG_LIMIT = 14;                  // counts, interface specification
    localparam [63:0] CYCLES_PER_SECOND = 64'd125000000;
    reg         steady_on = 0;
    reg  [63:0] copy_total;
    reg  [63:0] counter_total;
    reg  [63:0] lag;
    reg  [26:0] copy_previous;
    integer     steady_samples = 0;
    integer     steady_snapshots = 0;
    integer     steady_over = 0;
    integer     steady_max = 0;
    integer     steady_min = 1000;

    always @(posedge clk_engine) begin
        if (steady_on) begin
            copy_total    = dut.time_counter.seconds * CYCLES_PER_SECOND + dut.time_counter.cycles;
            counter_total = dut.time_counter.core_seconds * CYCLES_PER_SECOND + dut.time_counter.core_cycles;
            lag = counter_total - copy_total;
            if (lag[63] || lag > LAG_LIMIT) begin
                steady_over = steady_over + 1;
                if (steady_over <= 4)
                    $display("%t snapshot lag %0d counts", $time, $signed(lag));
            end
            if (!lag[63] && lag < 1000 && lag > steady_max) steady_max = lag;
            if (!lag[63] && lag < steady_min) steady_min = lag;
            if (dut.time_counter.cycles != copy_previous)
                steady_snapshots = steady_snapshots + 1;
            steady_samples = steady_samples + 1;
        end
        copy_previous <= dut.time_counter.cycles;
    end

    // CONTEXT CACHE MODEL
    reg [2:0]   seen_code;
    reg [15:0]  seen_target;
    reg [255:0] seen_args;
    integer     ctx_delay = -1;

    always @(posedge clk_engine) begin
        ctx_res_valid <= 0;
        ctx_op_ready  <= ctx_op_valid && !ctx_op_ready && ctx_delay < 0;
        if (ctx_op_valid && ctx_op_ready) begin
            seen_code   <= ctx_op_code;
            seen_target <= ctx_op_target;
            seen_args   <= ctx_op_args;
            ctx_delay   <= 8;
        end else if (ctx_delay > 0) begin
            ctx_delay <= ctx_delay - 1;
        end else if (ctx_delay == 0) begin
            ctx_res_valid  <= 1;
            ctx_res_status <= (seen_code == 3'd7) ? 4'd11 : 4'd0;
            ctx_res_ctx    <= {8{32'h600D0000}} ^ {32'd7, 32'd6, 32'd5, 32'd4, 32'd3, 32'd2, 32'd1, 32'd0};
            ctx_delay      <= -1;
        end
    end

    // MDIO PHY MODEL ON BOTH BUSES
    reg [63:0] phy_bits [0:1];
    integer    phy_edges [0:1];
    real       last_rise [0:1];
    real       min_period = 1.0e9;
    reg [15:0] phy_read_value = 16'hBEEF;
    reg [1:0]  phy_read = 2'b00;
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_phy
            always @(posedge mdc[b]) begin
                if (last_rise[b] > 0 && $realtime - last_rise[b] < min_period)
                    min_period = $realtime - last_rise[b];
                last_rise[b] = $realtime;
                phy_bits[b] = {phy_bits[b][62:0], mdio_oe[b] ? mdio_o[b] : mdio_i[b]};
                phy_edges[b] = phy_edges[b] + 1;
                // read frame: PHY drives TA bit 47 and data bits 48..63
                if (phy_edges[b] == 36)
                    phy_read[b] = phy_bits[b][1:0] == 2'b10;
                if (phy_edges[b] >= 47 && phy_edges[b] <= 63 && phy_read[b]) begin
                    #150;
                    mdio_i[b] = (phy_edges[b] == 47) ? 1'b0 : phy_read_value[63 - phy_edges[b]];
                end else if (phy_edges[b] == 64) begin
                    #150;
                    mdio_i[b] = 1'b1;
                end
            end
        end
    endgenerate

    // RECORD MONITOR
    reg        hold_records = 0;
    reg [63:0] records [0:1023];
    integer    record_words = 0;

    always @(posedge clk_engine) begin
        rec_ready <= !hold_records && ($random % 4) != 0;
        if (rec_valid && rec_ready) begin
            records[record_words] = rec_data;
            record_words = record_words + 1;
        end
    end

    // TEST SEQUENCE
    integer    k, n, start_words;
    reg [31:0] expected;
    integer    errors;
    reg [3:0]  taken;
    reg [31:0] seconds_now;

    initial begin
        for (i = 0; i < 9; i = i + 1) soft_pulses[i] = 0;
        phy_edges[0] = 0; phy_edges[1] = 0;
        last_rise[0] = 0; last_rise[1] = 0;
        for (n = 0; n < 4; n = n + 1)
            for (k = 0; k < 7; k = k + 1) begin
                expected = 32'h00C0_0000 + n * 16 + k;
                case (k)
                    0: cnt_tx_frames[32*n +: 32]  = expected;
                    1: cnt_rx_frames[32*n +: 32]  = expected;
                    2: cnt_rx_dropped[32*n +: 32] = expected;
                    3: cnt_rx_fcs_err[32*n +: 32] = expected;
                    4: cnt_acks[32*n +: 32]       = expected;
                    5: cnt_rejects[32*n +: 32]    = expected;
                    default: cnt_replays[32*n +: 32] = expected;
                endcase
            end

        repeat (4) tick;
        rst_core = 0;
        rst_engine = 0;
        repeat (10) tick;

        // NO UNKNOWN CONTROL OUTPUT AFTER RESET
        check((^{reg_ready, rsp_valid, rec_valid, cpl_ready, ctx_op_valid, mdc, mdio_oe, soft_now,
                 first_window, retx_timeout_cycles, retry_limit, send_idle_limit, recv_idle_limit,
                 coarse_time, port_mac, port_ip, port_udp}) !== 1'bx, "controls known after reset");

        // IDENTITY AND DEFAULTS
        read_reg(16'h0000);
        check(read_value == 32'h524E4943 && !read_status, "ID");
        read_reg(16'h0001);
        check(read_value == 32'h00010000, "VERSION");
        read_reg(16'h0020);
        check(read_value == 8, "FIRST_WINDOW default");
        read_reg(16'h0021);
        check(read_value == 83333, "RETX_TIMEOUT default");
        read_reg(16'h0022);
        check(read_value == 8, "RETRY_LIMIT default");
        read_reg(16'h0023);
        check(read_value == 8333333, "COARSE_TICK default");
        read_reg(16'h0024);
        check(read_value == 50, "SEND_IDLE_LIMIT default");
        read_reg(16'h0025);
        check(read_value == 100, "RECV_IDLE_LIMIT default");
        read_reg(16'h0163);
        check(read_value == 32'h4D52, "PORT_UDP default");
        check(first_window == 8 && retx_timeout_cycles == 83333 && retry_limit == 8 &&
              send_idle_limit == 50 && recv_idle_limit == 100, "default outputs");

        // UNMAPPED ADDRESSES
        read_reg(16'h0005);
        check(read_value == 0 && read_status, "unmapped read");
        read_reg(16'h0115);
        check(read_value == 0 && read_status, "unmapped port offset");
        write_reg(16'h7000, 32'h1);
        check(read_status, "unmapped write");

        // STATUS
        rxc_present = 4'b1111;
        repeat (4) tick;
        read_reg(16'h0003);
        check(read_value == 32'h00001F03, "STATUS");

        // PORT CONFIGURATION
        write_reg(16'h0140, 32'h33445566);
        write_reg(16'h0141, 32'hFFFF1122);
        write_reg(16'h0142, 32'h0A000002);
        write_reg(16'h0143, 32'h00001234);
        check(port_mac[143:96] == 48'h112233445566 && port_ip[95:64] == 32'h0A000002 &&
              port_udp[47:32] == 16'h1234, "port 2 outputs");
        check(port_mac[47:0] == 0 && port_udp[15:0] == 16'h4D52, "port 0 untouched");
        read_reg(16'h0141);
        check(read_value == 32'h00001122, "MAC high readback");
        read_reg(16'h0142);
        check(read_value == 32'h0A000002, "IP readback");
        read_reg(16'h0140);
        check(read_value == 32'h33445566, "MAC low readback");
        read_reg(16'h0143);
        check(read_value == 32'h00001234, "UDP readback");
        read_reg(16'h0103);
        check(read_value == 32'h00004D52, "port 0 UDP still default");
        read_reg(16'h0144);
        check(read_value == 0 && read_status, "unmapped port offset 4");

        // CONFIGURATION WRITES
        write_reg(16'h0020, 32'h0000_0010);
        write_reg(16'h0022, 32'h0000_0003);
        check(first_window == 16 && retry_limit == 3, "config outputs");
        write_reg(16'h0020, 32'h0000_0000);
        read_reg(16'h0020);
        check(read_value == 1 && first_window == 1, "FIRST_WINDOW 0 stored as 1");
        write_reg(16'h0020, 32'h0000_0010);

        // PORT COUNTERS
        errors = 0;
        for (n = 0; n < 4; n = n + 1)
            for (k = 0; k < 7; k = k + 1) begin
                read_reg(16'h0108 + n * 32 + k);
                if (read_value != 32'h00C0_0000 + n * 16 + k || read_status) errors = errors + 1;
            end
        check(errors == 0, "port counters");

        // SOFT RESET PULSES
        write_reg(16'h0002, 32'h00000F1F);
        repeat (3) tick;
        errors = 0;
        for (i = 0; i < 9; i = i + 1)
            if (soft_pulses[i] != 1) errors = errors + 1;
        check(errors == 0 && soft_long == 0, "one pulse per bit");
        write_reg(16'h0002, 32'h00000004);
        repeat (3) tick;
        check(soft_pulses[2] == 2 && soft_pulses[0] == 1, "single bit pulse");

        // TIME SET AND READ
        // The read is issued right after TIME_SET and must see the new time.
        write_reg(16'h0010, 32'h00000005);
        write_reg(16'h0011, 32'h00000001);
        write_reg(16'h0012, 32'd124999900);
        write_reg(16'h0013, 32'h00000001);
        read_reg(16'h0010);
        expected = read_value;
        read_reg(16'h0011);
        check(read_value == 1, "seconds high after set");
        read_reg(16'h0012);
        check((expected == 5 && read_value >= 124999900 && read_value <= 124999999) ||
              (expected == 6 && read_value < 100), "time read after set");
        repeat (100) tick;
        read_reg(16'h0010);
        check(read_value == 6, "seconds after wrap");
        read_reg(16'h0012);
        check(read_value < 200, "cycles after wrap");
        check(wraps >= 1 && time_errors == 0 && max_cycles <= 124999999, "counter wraps at 124999999");
        $display("snapshot age at most %0d core cycles", max_age);
        check(max_age > 0 && max_age < 16, "snapshot age bounded");

        // OUT-OF-RANGE CYCLES CLAMP
        write_reg(16'h0012, 32'h07FFFFFF);
        write_reg(16'h0013, 32'h00000001);
        repeat (10) tick;
        read_reg(16'h0010);
        check(read_value == 6, "clamped set wraps to next second");
        read_reg(16'h0012);
        check(read_value < 100, "clamped cycles");

        // COMPLETIONS FROM FOUR INITIATORS
        read_reg(16'h0010);
        seconds_now = read_value;
        for (n = 0; n < 4; n = n + 1) begin
            cpl_msgid[32*n +: 32]  = 32'hC0DE0000 + n;
            cpl_target[16*n +: 16] = 16'h0100 + n;
            cpl_len[16*n +: 16]    = 16'd1000 + n;
            cpl_reason[8*n +: 8]   = (n == 2) ? 8'd5 : 8'd0;
        end
        cpl_status = 4'b0100;
        start_words = record_words;
        cpl_valid = 4'b1111;
        k = 0;
        while (cpl_valid != 0 && k < 50) begin
            @(negedge clk_engine);
            taken = cpl_ready;
            @(posedge clk_engine);
            #1;
            cpl_valid = cpl_valid & ~taken;
            k = k + 1;
        end
        repeat (60) tick;
        check(record_words - start_words == 16, "four completion packets");
        errors = 0;
        for (n = 0; n < 4; n = n + 1) begin
            if (records[start_words + 4*n] != {39'd0, 9'd24, 6'd0, n[1:0], 8'h62}) errors = errors + 1;
            if (records[start_words + 4*n + 1] != {7'd0, n == 2, 6'd0, n[1:0], 16'h0100 + n[15:0], 32'hC0DE0000 + n})
                errors = errors + 1;
            if (records[start_words + 4*n + 2][31:0] != {16'd1000 + n[15:0], 8'd0, (n == 2) ? 8'd5 : 8'd0})
                errors = errors + 1;
            if (records[start_words + 4*n + 2][63:32] != seconds_now || records[start_words + 4*n + 3][15:0] != 1 ||
                records[start_words + 4*n + 3][63:48] != 0 || records[start_words + 4*n + 3][47:16] > 124999999)
                errors = errors + 1;
        end
        check(errors == 0, "completion record format and round-robin order");
        read_reg(16'h012F);
        check(read_value == 1, "completions ok port 1");
        read_reg(16'h0150);
        check(read_value == 1, "completions failed port 2");

        // ERROR RECORDS
        start_words = record_words;
        evt_valid = 1; evt_code = 8'd1; evt_index = 16'h1234; evt_detail = 32'd2;
        bad_desc_valid = 1; bad_desc_port = 2'd3; bad_desc_target = 16'h0042; bad_desc_msgid = 32'hBADBAD01;
        link_fresh_evt = 1;
        tick;
        evt_valid = 0; bad_desc_valid = 0; link_fresh_evt = 0;
        rxc_present = 4'b1011;
        repeat (6) tick;
        rxc_present = 4'b1111;
        tgt_evt_valid = 4'b0010; tgt_evt_index = 64'h0000_0000_5555_0000;
        tick;
        tgt_evt_valid = 0;
        repeat (60) tick;
        check(record_words - start_words == 18, "six error records");
        errors = 0;
        if (records[start_words] != {39'd0, 9'd16, 6'd0, 2'd0, 8'h63}) errors = errors + 1;
        if (records[start_words + 1] != {32'd2, 16'h1234, 8'd0, 8'd1}) errors = errors + 1;
        if (records[start_words + 4] != {32'hBADBAD01, 16'h0042, 8'd3, 8'd3}) errors = errors + 1;
        if (records[start_words + 7][7:0] != 8'd4) errors = errors + 1;
        if (records[start_words + 10][15:0] != {8'd2, 8'd5}) errors = errors + 1;
        if (records[start_words + 13][31:0] != {16'h5555, 8'd1, 8'd8}) errors = errors + 1;
        if (records[start_words + 16][15:0] != {8'd2, 8'd6}) errors = errors + 1;
        if (records[start_words + 2][63:32] != seconds_now) errors = errors + 1;
        check(errors == 0, "error record fields");
        read_reg(16'h0060);
        check(read_value == 6, "ERR_COUNT");
        read_reg(16'h0061);
        check(read_value == 1, "ECC_CORRECTED");
        check(lost_count == 0, "no events lost");

        // MISS-QUEUE OVERFLOW
        // The sticky flag gives one record 9 however long it stays set.
        miss_peak = 4'd7;
        repeat (2) tick;
        read_reg(16'h0063);
        check(read_value == 32'h00000700 && !read_status, "MISS_QUEUE without overflow");
        start_words = record_words;
        miss_peak = 4'd12;
        miss_overflow = 1;
        repeat (60) tick;
        check(record_words - start_words == 3 && records[start_words + 1][31:0] == {16'd0, 8'd0, 8'd9},
              "one overflow record");
        read_reg(16'h0063);
        check(read_value == 32'h00000C01, "MISS_QUEUE after overflow");
        read_reg(16'h0060);
        check(read_value == 7, "ERR_COUNT with the overflow record");
        miss_overflow = 0;
        miss_peak = 4'd0;

        // ERROR LOG OVERFLOW
        // Forty events against a stopped record sink: each is either logged or counted lost.
        read_reg(16'h0060);
        k = read_value;
        hold_records = 1;
        repeat (2) tick;
        for (n = 0; n < 40; n = n + 1) begin
            evt_valid = 1; evt_code = 8'd2; evt_index = n;
            tick;
        end
        evt_valid = 0;
        repeat (5) tick;
        check(lost_count > 0, "events lost while the log is full");
        hold_records = 0;
        repeat (400) tick;
        read_reg(16'h0060);
        check(read_value - k + lost_count == 40, "every event logged or counted lost");
        read_reg(16'h0062);
        check(read_value == 40, "ECC_UNCORRECTABLE counts every event");

        // CONTEXT WRITE AND READ
        for (k = 0; k < 8; k = k + 1)
            write_reg(16'h0040 + k, 32'hA0000000 + k);
        write_reg(16'h0048, 32'h00000042);
        write_reg(16'h0049, 32'h00000002);
        read_reg(16'h004A);
        check(read_value[0] == 1'b1, "CTX busy");
        repeat (20) tick;
        read_reg(16'h004A);
        check(read_value == 0, "CTX done ok");
        check(seen_code == 3'd6 && seen_target == 16'h0042 &&
              seen_args[63:0] == 64'hA0000001A0000000 && seen_args[255:224] == 32'hA0000007,
              "CONFIG_WRITE operands");
        write_reg(16'h0049, 32'h00000001);
        repeat (20) tick;
        read_reg(16'h004A);
        check(read_value == 32'h000000B0, "CTX status of read");
        read_reg(16'h0043);
        check(read_value == 32'h600D0003, "CONFIG_READ data");

        // MDIO WRITE ON BUS 1
        write_reg(16'h0050, {1'b1, 1'b0, 4'd0, 5'd3, 5'd4, 16'hA5A5});
        read_reg(16'h0051);
        check(read_value[31], "MDIO busy");
        repeat (34 * 66) tick;
        read_reg(16'h0051);
        check(!read_value[31], "MDIO done");
        check(phy_edges[1] == 64 && phy_bits[1] == {32'hFFFFFFFF, 2'b01, 2'b01, 5'd3, 5'd4, 2'b10, 16'hA5A5},
              "MDIO write frame");

        // MDIO READ ON BUS 0
        write_reg(16'h0050, {1'b0, 1'b1, 4'd0, 5'd1, 5'd2, 16'h0000});
        repeat (34 * 66) tick;
        read_reg(16'h0051);
        check(read_value == 32'h0000BEEF, "MDIO read data");
        check(phy_edges[0] == 64 && phy_bits[0][63:18] == {32'hFFFFFFFF, 2'b01, 2'b10, 5'd1, 5'd2},
              "MDIO read frame");
        $display("MDC period %0.1f ns", min_period);
        check(min_period >= 400.0, "MDC at most 2.5 MHz");

        // COARSE TIME
        write_reg(16'h0023, 32'd10);
        @(posedge coarse_time[0] or negedge coarse_time[0]);
        k = $time;
        @(posedge coarse_time[0] or negedge coarse_time[0]);
        check($time - k == 120, "coarse tick of 10 cycles");

        // TIME READ WITH CLK_CORE HELD IN RESET
        write_reg(16'h0013, 32'h00000001);
        rst_core = 1;
        k = $time;
        read_reg(16'h0010);
        check($time - k > 250 * 12 && $time - k < 280 * 12 && !read_status, "time read gives up");
        rst_core = 0;
        repeat (20) tick;
        read_reg(16'h0000);
        check(read_value == 32'h524E4943, "bus free after core reset");

        // ACCESS IN THE FIRST CYCLE AFTER AN ENGINE RESET
        rst_engine = 1;
        repeat (3) tick;
        rst_engine = 0;
        read_reg(16'h0001);
        check(read_value == 32'h00010000 && first_window == 8, "access right after engine reset");

        // COMPLETION COUNT READ DURING THE CLEAR AFTER RESET
        repeat (10) tick;
        cpl_status = 4'b0100;
        cpl_valid  = 4'b0100;
        @(negedge clk_engine);
        while (!cpl_ready[2]) @(negedge clk_engine);
        @(posedge clk_engine);
        #1;
        cpl_valid = 4'b0000;
        repeat (4) tick;
        read_reg(16'h0150);
        check(read_value == 1, "completions failed port 2 before reset");
        rst_engine = 1;
        repeat (3) tick;
        rst_engine = 0;
        read_reg(16'h0150);
        check(read_value == 0, "completion count cleared by engine reset");
        repeat (10) tick;
        read_reg(16'h0150);
        check(read_value == 0, "completion count after the clear");

        // SNAPSHOT LAG LONG AFTER RESET
        // The time is set 8 us before a wrap, and the lag is then sampled at
        // every engine edge for 60 us from 2 us after the set.
        write_reg(16'h0010, 32'h00000005);
        write_reg(16'h0011, 32'h00000001);
        write_reg(16'h0012, 32'd124999000);
        write_reg(16'h0013, 32'h00000001);
        repeat (170) tick;
        steady_on = 1;
        repeat (5000) tick;
        steady_on = 0;
        $display("steady-state snapshot lag %0d to %0d counts over %0d snapshots, %0d samples above %0d",
                 steady_min, steady_max, steady_snapshots, steady_over, LAG_LIMIT);
        check(steady_over == 0 && steady_snapshots >= 400 && steady_samples == 5000,
              "snapshot lag within the bound long after reset");
        read_reg(16'h0010);
        check(read_value == 6, "steady-state window crossed a wrap");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
