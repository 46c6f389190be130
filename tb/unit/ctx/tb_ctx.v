`timescale 1ns / 1ps

module tb_ctx;

    localparam SCRUB_CONTEXTS = 16;
    localparam TARGETS = 80;
    localparam POOL_FIRST = 16;

    // CLOCKS AND RESETS
    reg clk_engine = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_forward = 1'b0;
    reg rst_engine = 1'b1;
    reg rst_sram = 1'b1;

    // clk_forward leads clk_sram by 1.75 ns, as clk_core leads CLKOS3 in the PLL.
    always #6.0 clk_engine = !clk_engine;
    initial begin
        #1.3;
        forever #4.0 clk_sram = !clk_sram;
    end
    initial begin
        #7.55;
        forever #4.0 clk_forward = !clk_forward;
    end

    // CLIENT SIGNALS
    reg  [8:0]   op_valid = 9'd0;
    wire [8:0]   op_ready;
    reg  [2:0]   op_code_c   [0:8];
    reg  [15:0]  op_target_c [0:8];
    reg  [255:0] op_args_c   [0:8];
    reg  [3:0]   op_prio = 4'd0;
    reg  [26:0]   op_code;
    reg  [143:0]  op_target;
    reg  [2303:0] op_args;
    integer n;

    always @(*) begin
        for (n = 0; n < 9; n = n + 1) begin
            op_code[3*n +: 3] = op_code_c[n];
            op_target[16*n +: 16] = op_target_c[n];
            op_args[256*n +: 256] = op_args_c[n];
        end
    end

    wire [8:0]   res_valid;
    wire [3:0]   res_status;
    wire [3:0]   res_flags;
    wire [31:0]  res_aux;
    wire [255:0] res_ctx;
    wire         evt_valid;
    wire [7:0]   evt_code;
    wire [15:0]  evt_index;
    wire [31:0]  evt_detail;
    wire         scrub_done;

    reg [7:0] coarse_time = 8'd100;
    reg [7:0] send_idle_limit = 8'd50;
    reg [7:0] recv_idle_limit = 8'd100;
    reg [7:0] first_window = 8'd8;

    // SRAM PINS
    wire [18:0] sram_a;
    wire [35:0] sram_dq;
    wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n;
    wire [3:0]  sram_bw_n;

    // SRAM SIDE RESET AS MADE IN CLOCK_RESET
    reg  [1:0] sram_sync_stage = 2'b11;
    wire       rst_sram_sync = sram_sync_stage[1];

    always @(posedge clk_sram)
        sram_sync_stage <= {sram_sync_stage[0], rst_sram};

    ctx_cache #(.SCRUB_CONTEXTS(SCRUB_CONTEXTS)) dut (
        .clk_engine(clk_engine), .rst_engine(rst_engine), .clk_sram(clk_sram),
        .rst_sram(rst_sram | rst_sram_sync), .rst_sram_sync(rst_sram_sync),
        .clk_forward(clk_forward), .op_valid(op_valid), .op_ready(op_ready), .op_code(op_code), .op_target(op_target),
        .op_args(op_args), .op_prio(op_prio),
        .res_valid(res_valid), .res_status(res_status), .res_flags(res_flags), .res_aux(res_aux),
        .res_ctx(res_ctx),
        .coarse_time(coarse_time), .send_idle_limit(send_idle_limit), .recv_idle_limit(recv_idle_limit),
        .first_window(first_window),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_index(evt_index), .evt_detail(evt_detail),
        .scrub_done(scrub_done),
        .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_bw_n(sram_bw_n)
    );

    // sram_clk reaches the SRAM 1 ns after the pins, and the FPGA data enable
    // reaches the pins 2.5 ns after its register.
    reg sram_clk_board = 1'b0;
    reg fpga_drive = 1'b0;
    always @(sram_clk) sram_clk_board <= #1.0 sram_clk;
    always @(dut.pads.pads.dq_off_q[0]) fpga_drive <= #2.5 !dut.pads.pads.dq_off_q[0];

    sram_model sram (
        .clk(sram_clk_board), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
        .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n), .bw_n(sram_bw_n), .fpga_drive(fpga_drive)
    );

    // SCORE
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    task check;
        input       condition;
        input [8*96-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s (%0t)", name, $time);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0t)", name, $time);
            end
        end
    endtask

    // ======================================================================
    // REFERENCE MODEL
    // ======================================================================

    reg [255:0] model_ctx    [0:TARGETS-1];
    reg         model_poison [0:TARGETS-1];
    reg         model_suspect [0:TARGETS-1];   // a result disagreed since the last resync
    reg [15:0]  target_list  [0:TARGETS-1];

    function integer target_slot;
        input [15:0] target;
        integer s;
        begin
            target_slot = -1;
            for (s = 0; s < TARGETS; s = s + 1)
                if (target_list[s] == target)
                    target_slot = s;
        end
    endfunction

    function seq_before;
        input [23:0] a;
        input [23:0] b;
        reg [23:0] d;
        begin
            d = b - a;
            seq_before = d != 24'd0 && d < 24'h800000;
        end
    endfunction

    reg [3:0]   m_status;
    reg [3:0]   m_flags;
    reg [31:0]  m_aux;
    reg [255:0] m_ctx;

    task model_apply;
        input [3:0]   client;
        input [2:0]   code;
        input [255:0] ctx;
        input         poison;
        input [255:0] args;
        reg [1:0]  port, send_state, recv_state;
        reg [3:0]  send_conn, recv_conn;
        reg        enabled, new_conn, reclaim, open_now;
        reg [23:0] una, nxt, expected, seq;
        reg [7:0]  tail, head, activity;
        reg [11:0] target_gen, local_gen, generation;
        reg [3:0]  conn, step;
        begin
            m_ctx = ctx;
            m_status = 4'd0;
            m_flags = 4'd0;
            m_aux = 32'd0;
            port = ctx[113:112];
            send_state = ctx[115:114];
            recv_state = ctx[117:116];
            send_conn = ctx[121:118];
            recv_conn = ctx[125:122];
            enabled = ctx[126];
            una = ctx[151:128];
            nxt = ctx[175:152];
            tail = ctx[183:176];
            activity = ctx[191:184];
            expected = ctx[215:192];
            target_gen = ctx[227:216];
            local_gen = ctx[239:228];
            head = ctx[255:248];
            if (poison && code != 3'd6) begin
                m_status = 4'd11;
            end else if (code >= 3'd1 && code <= 3'd5 && (!enabled || port != client[1:0])) begin
                m_status = 4'd10;
            end else begin
                case (code)
                    3'd1: begin
                        new_conn = send_state != 2'd1 || (!head[7] && (coarse_time - activity) > send_idle_limit);
                        if (new_conn) begin
                            m_ctx[121:118] = send_conn + 1;
                            m_ctx[115:114] = 2'd1;
                            m_ctx[247:240] = first_window;
                        end
                        if (!head[7]) begin
                            m_ctx[255:248] = {1'b1, args[22:16]};
                            m_ctx[151:128] = nxt;
                        end
                        m_flags = {2'b00, !head[7], new_conn};
                        m_aux = {tail, nxt};
                        m_ctx[175:152] = nxt + args[14:0];
                        m_ctx[183:176] = {1'b1, args[30:24]};
                        m_ctx[191:184] = coarse_time;
                    end
                    3'd2: begin
                        if (args[3:0] != send_conn || send_state != 2'd1 || (args[15:4] != target_gen && !args[63]))
                            m_status = 4'd1;
                        else if (args[15:4] != target_gen) begin
                            m_ctx[227:216] = args[15:4];
                            m_ctx[121:118] = send_conn + 1;
                            m_ctx[247:240] = first_window;
                            m_status = 4'd2;
                            m_flags = 4'd1;
                        end else if (args[63] ? args[63:56] != head : head[7])
                            m_status = 4'd12;
                        else if (args[39:16] == una) begin
                            m_ctx[247:240] = args[47:40];
                            m_status = 4'd3;
                        end else if (args[63] && seq_before(una, args[39:16]) && !seq_before(nxt, args[39:16])) begin
                            m_ctx[151:128] = args[39:16];
                            m_ctx[255:248] = args[55:48];
                            if (!args[55])
                                m_ctx[183:176] = 8'd0;
                            m_ctx[247:240] = args[47:40];
                            m_ctx[191:184] = coarse_time;
                        end else
                            m_status = 4'd1;
                    end
                    3'd3: begin
                        if (args[3:0] != send_conn || send_state != 2'd1 || args[15:4] != target_gen)
                            m_status = 4'd1;
                        else begin
                            m_ctx[227:216] = args[27:16];
                            m_ctx[121:118] = send_conn + 1;
                            m_ctx[247:240] = first_window;
                            m_status = 4'd2;
                            m_flags = 4'd1;
                        end
                    end
                    3'd4: begin
                        if (args[0]) begin
                            m_ctx[115:114] = 2'd0;
                            m_ctx[255:248] = 8'd0;
                            m_ctx[183:176] = 8'd0;
                            m_ctx[151:128] = nxt;
                            m_status = 4'd4;
                        end
                    end
                    3'd5: begin
                        conn = args[5:2];
                        generation = args[17:6];
                        seq = args[41:18];
                        if (args[111:64] != ctx[47:0] || args[143:112] != ctx[95:64] || args[159:144] != ctx[63:48]) begin
                            m_status = 4'd9;
                        end else begin
                            reclaim = recv_state == 2'd1 && (coarse_time - activity) > recv_idle_limit;
                            if (reclaim) begin
                                local_gen = local_gen + 1;
                                recv_state = 2'd0;
                                m_ctx[239:228] = local_gen;
                                m_ctx[117:116] = 2'd0;
                                m_flags = 4'b0100;
                            end
                            open_now = 1'b0;
                            step = conn - recv_conn;
                            if (generation != local_gen)
                                m_status = 4'd8;
                            else if (args[1:0] == 2'd0 && recv_state != 2'd1)
                                open_now = 1'b1;
                            else if (args[1:0] == 2'd0 && conn != recv_conn && step >= 4'd1 && step <= 4'd7)
                                open_now = 1'b1;
                            else if (recv_state != 2'd1 || conn != recv_conn)
                                m_status = 4'd8;
                            if (open_now) begin
                                m_ctx[117:116] = 2'd1;
                                m_ctx[125:122] = conn;
                                m_ctx[215:192] = seq;
                                expected = seq;
                            end
                            if (m_status != 4'd8) begin
                                if (seq == expected) begin
                                    if (args[61]) begin
                                        m_ctx[215:192] = expected + args[52:42];
                                        m_ctx[191:184] = coarse_time;
                                        m_status = 4'd5;
                                    end else
                                        m_status = 4'd7;
                                end else if (seq_before(seq, expected))
                                    m_status = 4'd6;
                                else
                                    m_status = 4'd9;
                            end
                        end
                        m_aux = {8'd0, m_ctx[215:192]};
                    end
                    3'd6: begin
                        m_ctx = args;
                        m_ctx[115:114] = 2'd0;
                        m_ctx[255:248] = 8'd0;
                        m_ctx[183:176] = 8'd0;
                        m_ctx[151:128] = args[175:152];
                    end
                    default: ;
                endcase
            end
        end
    endtask

    // ======================================================================
    // CLIENT DRIVERS
    // ======================================================================

    reg         pending     [0:8];
    reg [2:0]   issued_code   [0:8];
    reg [15:0]  issued_target [0:8];
    reg [255:0] issued_args   [0:8];
    integer     issued_order  [0:8];
    integer     last_order    [0:TARGETS-1];
    integer     order_errors = 0;

    reg [3:0]   got_status  [0:8];
    reg [3:0]   got_flags   [0:8];
    reg [31:0]  got_aux     [0:8];
    reg [255:0] got_ctx     [0:8];
    reg [31:0]  result_order [0:8];
    integer     result_count = 0;
    integer     model_errors = 0;
    integer     model_checked = 0;
    reg         model_on = 1'b1;
    reg         flag3_expected = 1'b0;

    initial begin
        for (n = 0; n < 9; n = n + 1) begin
            pending[n] = 1'b0;
            op_code_c[n] = 3'd0;
            op_target_c[n] = 16'd0;
            op_args_c[n] = 256'd0;
        end
    end

    // Result monitor
    integer r, slot;
    always @(posedge clk_engine) begin
        if (res_valid != 9'd0) begin
            if ((res_valid & (res_valid - 9'd1)) != 9'd0) begin
                $display("%t res_valid not one-hot %b", $time, res_valid);
                errors = errors + 1;
            end
            for (r = 0; r < 9; r = r + 1)
                if (res_valid[r]) begin
                    if (!pending[r]) begin
                        $display("%t result for idle client %0d", $time, r);
                        errors = errors + 1;
                    end
                    pending[r] <= 1'b0;
                    got_status[r] <= res_status;
                    got_flags[r] <= res_flags;
                    got_aux[r] <= res_aux;
                    got_ctx[r] <= res_ctx;
                    result_order[r] <= result_count;
                    result_count = result_count + 1;
                    slot = target_slot(issued_target[r]);
                    // Operations on one target complete in the order they were accepted.
                    if (slot >= 0) begin
                        if (issued_order[r] < last_order[slot]) begin
                            order_errors = order_errors + 1;
                            $display("%t ORDER client %0d target %h accepted %0d after %0d", $time, r,
                                     issued_target[r], issued_order[r], last_order[slot]);
                        end
                        last_order[slot] = issued_order[r];
                    end
                    if (model_on && slot >= 0) begin
                        model_apply(r, issued_code[r], model_ctx[slot], model_poison[slot], issued_args[r]);
                        model_checked = model_checked + 1;
                        if (res_status !== m_status || res_flags !== (m_flags | {flag3_expected, 3'b000}) ||
                            res_aux !== m_aux || (res_ctx !== m_ctx && !model_poison[slot])) begin
                            model_errors = model_errors + 1;
                            model_suspect[slot] = 1'b1;
                            if (model_errors < 10)
                                $display("%t MISMATCH client %0d code %0d target %h: status %0d/%0d flags %h/%h aux %h/%h ctx %h / %h",
                                         $time, r, issued_code[r], issued_target[r], res_status, m_status, res_flags, m_flags,
                                         res_aux, m_aux, res_ctx, m_ctx);
                        end
                        if (m_status != 4'd11) begin
                            model_ctx[slot] = m_ctx;
                            if (issued_code[r] == 3'd6)
                                model_poison[slot] = 1'b0;
                        end
                    end
                end
        end
    end

    // Issue one operation and wait for its result
    task automatic run_op;
        input integer     client;
        input [2:0]       code;
        input [15:0]      target;
        input [255:0]     args;
        begin
            @(negedge clk_engine);
            op_code_c[client] = code;
            op_target_c[client] = target;
            op_args_c[client] = args;
            op_valid[client] = 1'b1;
            @(posedge clk_engine);
            while (!op_ready[client])
                @(posedge clk_engine);
            pending[client] = 1'b1;
            @(negedge clk_engine);
            op_valid[client] = 1'b0;
            op_args_c[client] = {8{32'hdeadbeef}};
            while (pending[client])
                @(posedge clk_engine);
            op_args_c[client] = args;
        end
    endtask

    // Present an operation without waiting
    task post_op;
        input integer     client;
        input [2:0]       code;
        input [15:0]      target;
        input [255:0]     args;
        begin
            op_code_c[client] = code;
            op_target_c[client] = target;
            op_args_c[client] = args;
            op_valid[client] = 1'b1;
        end
    endtask

    // Accept handshake
    integer a;
    integer accept_count = 0;
    always @(posedge clk_engine) begin
        for (a = 0; a < 9; a = a + 1)
            if (op_valid[a] && op_ready[a]) begin
                issued_order[a] = accept_count;
                accept_count = accept_count + 1;
                pending[a] <= 1'b1;
                op_valid[a] <= 1'b0;
                issued_code[a] <= op_code_c[a];
                issued_target[a] <= op_target_c[a];
                issued_args[a] <= op_args_c[a];
            end
    end

    function [255:0] make_ctx;
        input [15:0] index;
        input [1:0]  port;
        input        enabled;
        begin
            make_ctx = 256'd0;
            make_ctx[47:0] = {32'h02000000, index};
            make_ctx[63:48] = 16'h4d52;
            make_ctx[95:64] = {16'h0a00, index};
            make_ctx[111:96] = index ^ 16'h8000;
            make_ctx[113:112] = port;
            make_ctx[126] = enabled;
            make_ctx[151:128] = 24'h001000;
            make_ctx[175:152] = 24'h001000;
            make_ctx[191:184] = 8'd90;
            make_ctx[215:192] = 24'h020000;
            make_ctx[227:216] = 12'h011;
            make_ctx[239:228] = 12'h022;
            make_ctx[247:240] = 8'd8;
        end
    endfunction

    task wait_idle;
        begin
            while (pending[0] || pending[1] || pending[2] || pending[3] || pending[4] ||
                   pending[5] || pending[6] || pending[7] || pending[8] || op_valid != 9'd0)
                @(posedge clk_engine);
        end
    endtask

    function drained;
        input dummy;
        integer m;
        begin
            drained = dut.pipe.writeback_count == 5'd0 && dut.pipe.line_state == 2'd0;
            for (m = 0; m < dut.pipe.MISS_SLOTS; m = m + 1)
                if (dut.pipe.miss_state[m] != 3'd0)
                    drained = 1'b0;
        end
    endfunction

    task wait_drain;
        integer guard;
        begin
            guard = 0;
            while (!drained(0) && guard < 20000) begin
                @(posedge clk_engine);
                guard = guard + 1;
            end
            repeat (20) @(posedge clk_engine);
        end
    endtask

    // Events
    integer evt_corrected = 0;
    integer evt_uncorrectable = 0;
    integer evt_scrub = 0;
    reg [31:0] last_evt_detail;
    reg [31:0] scrub_detail;
    reg [15:0] last_evt_index;
    always @(posedge clk_engine) begin
        if (evt_valid) begin
            last_evt_detail = evt_detail;
            last_evt_index = evt_index;
            if (evt_code == 8'd1) evt_corrected = evt_corrected + 1;
            if (evt_code == 8'd2) evt_uncorrectable = evt_uncorrectable + 1;
            if (evt_code == 8'd7) begin
                evt_scrub = evt_scrub + 1;
                scrub_detail = evt_detail;
            end
        end
    end

    // Coverage of the hazard paths
    integer cov_bypass = 0, cov_recent = 0, cov_park = 0, cov_fill = 0, cov_evict = 0, cov_cancel = 0, cov_copy = 0;
    integer writeback_max = 0;
    integer miss_live_max = 0, miss_live_now, miss_excess = 0, outstanding, live_slot;
    integer miss_demand, miss_demand_max = 0, miss_overflow = 0;
    always @(posedge clk_engine) begin
        if (dut.pipe.writeback_count > writeback_max) writeback_max = dut.pipe.writeback_count;
        miss_live_now = 0;
        for (live_slot = 0; live_slot < dut.pipe.MISS_SLOTS; live_slot = live_slot + 1)
            if (dut.pipe.miss_state[live_slot] != 3'd0) miss_live_now = miss_live_now + 1;
        outstanding = 0;
        for (live_slot = 0; live_slot < 10; live_slot = live_slot + 1)
            if (dut.pipe.busy[live_slot]) outstanding = outstanding + 1;
        if (miss_live_now > miss_live_max) miss_live_max = miss_live_now;

        // A new entry is claimed in the cycle of park_alloc and counts as taken.
        miss_demand = miss_live_now + (dut.pipe.park_alloc ? 1 : 0);
        if (miss_demand > miss_demand_max) miss_demand_max = miss_demand;
        if (dut.pipe.park_alloc && dut.pipe.miss_state[dut.pipe.park_slot] != 3'd0) miss_overflow = miss_overflow + 1;
        if (miss_live_now > outstanding) miss_excess = miss_excess + 1;
        if (dut.pipe.c_valid && dut.pipe.c_bypass && !dut.pipe.c_fill) cov_bypass = cov_bypass + 1;
        if (dut.pipe.e_valid && !dut.pipe.e_fill && (dut.pipe.e_recent_new || dut.pipe.e_recent_old)) cov_recent = cov_recent + 1;
        if (dut.pipe.e_park) cov_park = cov_park + 1;
        if (dut.pipe.w_fill) cov_fill = cov_fill + 1;
        if (dut.pipe.e_valid && !dut.pipe.e_fill && dut.pipe.e_evicted && |dut.pipe.e_hit) cov_evict = cov_evict + 1;
        if (dut.pipe.h_valid && dut.pipe.h_fill && !dut.pipe.h_fill_go) cov_cancel = cov_cancel + 1;
        if (dut.pipe.new_copy) cov_copy = cov_copy + 1;
    end

    // Wait of a fill-priority command on the SRAM side, and whether a staged
    // writeback under wb_urgent was waiting with it
    integer prio_wait = 0, prio_wait_max = 0, prio_starts = 0, prio_contended = 0;
    always @(posedge clk_sram) begin
        if (dut.controller.hi_held) begin
            if (dut.controller.wb_urgent && dut.controller.want_write)
                prio_contended = prio_contended + 1;
            if (dut.controller.burst_start && dut.controller.pick_read) begin
                prio_starts = prio_starts + 1;
                if (prio_wait > prio_wait_max) prio_wait_max = prio_wait;
                prio_wait = 0;
            end else begin
                prio_wait = prio_wait + 1;
            end
        end
    end

    task automatic send_load;
        input integer client;
        input integer slot_a;
        input integer slot_b;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                run_op(client, (client == 8) ? 3'd6 : 3'd1, target_list[k[0] ? slot_b : slot_a],
                       (client == 8) ? model_ctx[k[0] ? slot_b : slot_a] : {225'd0, 7'd1, 1'b0, 7'd1, 1'b0, 15'd64});
        end
    endtask

    // ======================================================================
    // RANDOM LOAD
    // ======================================================================

    reg stop_random = 1'b0;

    task automatic random_args;
        input integer client;
        input [15:0]  target;
        output [2:0]  code;
        output [255:0] args;
        reg [255:0] c;
        integer s, pick;
        begin
            s = target_slot(target);
            c = model_ctx[s];
            args = 256'd0;
            pick = $random & 255;
            if (client == 8) begin
                code = (pick < 40) ? 3'd6 : 3'd7;
                if (code == 3'd6) begin
                    args = c;
                    args[126] = 1'b1;
                    args[115:114] = pick[0];
                end
            end else if (client >= 4) begin
                code = 3'd5;
                args[1:0] = (pick < 50) ? 2'd0 : 2'd1;
                args[5:2] = (pick[2:0] != 0) ? c[125:122] : $random;
                args[17:6] = (pick[3:0] != 0) ? c[239:228] : $random;
                args[41:18] = (pick[4:1] == 0) ? c[215:192] - 24'd256 : (pick[4:1] == 1) ? c[215:192] + 24'd256 : c[215:192];
                args[52:42] = ($random & 11'h3ff) + 1;
                args[60:53] = $random;
                args[61] = pick[5:3] != 0;
                args[111:64] = (pick[7:4] != 0) ? c[47:0] : $random;
                args[143:112] = c[95:64];
                args[159:144] = c[63:48];
            end else begin
                code = (pick < 90) ? 3'd1 : (pick < 190) ? 3'd2 : (pick < 230) ? 3'd3 : 3'd4;
                case (code)
                    3'd1: begin
                        args[14:0] = ($random & 15'h7ff) + 1;
                        args[22:16] = $random;
                        args[30:24] = $random;
                    end
                    3'd2: begin
                        args[3:0] = (pick[1:0] != 0) ? c[121:118] : $random;
                        args[15:4] = (pick[3:2] != 0) ? c[227:216] : $random;
                        args[39:16] = pick[4] ? c[151:128] + (($random & 7) << 8) : c[175:152];
                        args[47:40] = $random;
                        args[55:48] = $random;
                        args[63:56] = (pick[6:5] != 0) ? c[255:248] : $random;
                    end
                    3'd3: begin
                        args[3:0] = (pick[1:0] != 0) ? c[121:118] : $random;
                        args[15:4] = (pick[3:2] != 0) ? c[227:216] : $random;
                        args[27:16] = $random;
                    end
                    default: args[0] = pick[2:0] == 0;
                endcase
            end
        end
    endtask

    task automatic random_client;
        input integer client;
        input integer count;
        input integer first;
        input integer span;
        integer k, s;
        reg [2:0]   code;
        reg [255:0] args;
        reg [15:0]  target;
        begin
            for (k = 0; k < count && !stop_random; k = k + 1) begin
                s = first + (($random & 32'h7fffffff) % span);
                if (client < 8 && ($random & 7) != 0)
                    s = first + client[1:0] + 4 * (($random & 32'h7fffffff) % (span / 4));
                target = target_list[s];
                random_args(client, target, code, args);
                run_op(client, code, target, args);
                repeat ($random & 3) @(posedge clk_engine);
            end
        end
    endtask

    task automatic hammer;
        input integer client;
        input integer slot_index;
        input integer count;
        integer k;
        reg [2:0]   code;
        reg [255:0] args;
        begin
            for (k = 0; k < count; k = k + 1) begin
                random_args(client, target_list[slot_index], code, args);
                run_op(client, code, target_list[slot_index], args);
                repeat ($random & 1) @(posedge clk_engine);
            end
        end
    endtask

    task random_load;
        input integer count;
        input integer first;
        input integer span;
        begin
            fork
                random_client(0, count, first, span);
                random_client(1, count, first, span);
                random_client(2, count, first, span);
                random_client(3, count, first, span);
                random_client(4, count, first, span);
                random_client(5, count, first, span);
                random_client(6, count, first, span);
                random_client(7, count, first, span);
                random_client(8, count / 2, first, span);
            join
        end
    endtask

    // Context as the scrub leaves it
    function [255:0] scrubbed;
        input [255:0] c;
        begin
            scrubbed = c;
            scrubbed[115:114] = 2'd0;
            scrubbed[117:116] = 2'd0;
            scrubbed[255:248] = 8'd0;
            scrubbed[183:176] = 8'd0;
            scrubbed[151:128] = c[175:152];
            scrubbed[239:228] = c[239:228] + 12'd2048;
            scrubbed[121:118] = c[121:118] + 4'd4;
        end
    endfunction

    // SRAM line of a target, data bits only
    function [255:0] sram_ctx;
        input [15:0] target;
        integer w;
        reg [35:0] low, high;
        begin
            for (w = 0; w < 4; w = w + 1) begin
                low = sram.mem[{target, 3'd0} + 2 * w];
                high = sram.mem[{target, 3'd0} + 2 * w + 1];
                sram_ctx[64*w +: 64] = {high[27:0], low};
            end
        end
    endfunction

    // SENDs to a context outside the model, for load alone
    task automatic send_stream;
        input integer client;
        input [15:0]  target;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                run_op(client, 3'd1, target, {225'd0, 7'd1, 1'b0, 7'd1, 1'b0, 15'd64});
        end
    endtask

    // In-order frame from the context's own peer, opening the connection if needed
    function [255:0] receive_args;
        input [255:0] c;
        input [10:0]  length;
        begin
            receive_args = 256'd0;
            receive_args[5:2] = (c[117:116] == 2'd1) ? c[125:122] : c[125:122] + 4'd1;
            receive_args[17:6] = c[239:228];
            receive_args[41:18] = c[215:192];
            receive_args[52:42] = length;
            receive_args[60:53] = 8'd20;
            receive_args[61] = 1'b1;
            receive_args[111:64] = c[47:0];
            receive_args[143:112] = c[95:64];
            receive_args[159:144] = c[63:48];
        end
    endfunction

    // Ack of every held byte, which empties the chain
    function [255:0] ack_all_args;
        input [255:0] c;
        begin
            ack_all_args = 256'd0;
            ack_all_args[3:0] = c[121:118];
            ack_all_args[15:4] = c[227:216];
            ack_all_args[39:16] = c[175:152];
            ack_all_args[47:40] = 8'd16;
            ack_all_args[63:56] = c[255:248];
        end
    endfunction

    // ======================================================================
    // SRAM-SIDE RESET SWEEP
    // ======================================================================

    localparam SWEEP_LEAD = 24;        // engine cycles from a trial's start to its probe SEND
    localparam SWEEP_EARLY = 24;       // first offset is -24
    localparam SWEEP_OFFSETS = 48;
    localparam SWEEP_OPS = 3;          // operations of each client in a trial
    localparam SWEEP_GUARD = 6000;     // engine cycles before a trial counts as hung

    integer sram_cycle = 0;
    always @(posedge clk_sram)
        sram_cycle = sram_cycle + 1;

    // First fill command of a trial, and fills that leave before the restart notice
    integer trial_start = 0;
    integer first_fill = -1;
    integer early_fills = 0;
    reg     notice_due = 1'b0;
    wire    fill_leaves = (dut.fill_hi_valid_e && dut.fill_hi_ready_e) || (dut.fill_lo_valid_e && dut.fill_lo_ready_e);
    always @(posedge clk_engine) begin
        if (fill_leaves && first_fill < 0)
            first_fill = sram_cycle - trial_start;
        if (fill_leaves && notice_due)
            early_fills = early_fills + 1;
        if (dut.restart_e)
            notice_due = 1'b0;
    end

    // ECC_ERROR results
    integer ecc_results = 0;
    always @(posedge clk_engine)
        if (res_valid != 9'd0 && res_status == 4'd11)
            ecc_results = ecc_results + 1;

    // Pool slot of a set (0 to 7) and a tag (0 to 7), whose port is the tag's low bits
    function integer pool_slot;
        input integer set;
        input integer tag;
        begin
            pool_slot = POOL_FIRST + 8 * set + tag;
        end
    endfunction

    // SENDs from initiators, in-order frames from target engines and reads
    // from the register bus, each to a pool target of the client's port
    task automatic sweep_client;
        input integer client;
        input integer count;
        input integer seed;
        integer k, pick, slot, random_seed;
        reg [2:0]   code;
        reg [255:0] args;
        begin
            random_seed = seed;
            for (k = 0; k < count; k = k + 1) begin
                pick = $random(random_seed);
                if (client == 8)
                    slot = pool_slot(pick[2:0], pick[5:3]);
                else
                    slot = pool_slot(pick[2:0], {pick[3], client[1:0]});
                args = 256'd0;
                if (client < 4) begin
                    code = 3'd1;
                    args = {225'd0, pick[14:8], 1'b0, pick[22:16], 1'b0, 15'd64};
                end else if (client < 8) begin
                    code = 3'd5;
                    args = receive_args(model_ctx[slot], 11'd256);
                end else begin
                    code = 3'd7;
                end
                run_op(client, code, target_list[slot], args);
                repeat (pick[24]) @(posedge clk_engine);
            end
        end
    endtask

    // Outcome of the last trial
    reg trial_lost = 1'b0;
    reg trial_once, trial_model, trial_ecc, trial_sram;

    // One trial: a probe SEND that misses, the other eight clients loading the pool,
    // and an SRAM-side reset asserted offset clk_sram cycles after the cycle in
    // which the probe's fill left the engine in the reference trial
    task automatic sweep_trial;
        input integer trial;
        input integer reference;
        input integer offset;
        input integer length;          // clk_sram cycles, 0 for no reset
        integer probe, k, errors_base, model_base, ecc_base, results_base, uncorrectable_base, accepted_base;
        begin
            // Probe target evicted by two reads in its set
            probe = pool_slot(trial % 8, 0);
            run_op(8, 3'd7, target_list[probe + 4], 256'd0);
            run_op(8, 3'd7, target_list[probe + 1], 256'd0);
            wait_drain;
            while ($time % 24 != 0)
                @(negedge clk_engine);
            trial_start = sram_cycle;
            first_fill = -1;
            errors_base = errors;
            model_base = model_errors;
            ecc_base = ecc_results;
            uncorrectable_base = evt_uncorrectable;
            results_base = result_count;
            accepted_base = accept_count;

            fork
                begin
                    fork
                        begin
                            repeat (SWEEP_LEAD) @(posedge clk_engine);
                            run_op(0, 3'd1, target_list[probe], {225'd0, 7'd5, 1'b0, 7'd4, 1'b0, 15'd64});
                            sweep_client(0, SWEEP_OPS - 1, 1000 * trial);
                        end
                        begin
                            repeat (SWEEP_LEAD + 1) @(posedge clk_engine);
                            fork
                                sweep_client(1, SWEEP_OPS, 1000 * trial + 1);
                                sweep_client(2, SWEEP_OPS, 1000 * trial + 2);
                                sweep_client(3, SWEEP_OPS, 1000 * trial + 3);
                                sweep_client(4, SWEEP_OPS, 1000 * trial + 4);
                                sweep_client(5, SWEEP_OPS, 1000 * trial + 5);
                                sweep_client(6, SWEEP_OPS, 1000 * trial + 6);
                                sweep_client(7, SWEEP_OPS, 1000 * trial + 7);
                                sweep_client(8, SWEEP_OPS, 1000 * trial + 8);
                            join
                        end
                        if (length > 0) begin
                            repeat (reference + offset) @(posedge clk_sram);
                            #2.0;
                            rst_sram = 1'b1;
                            notice_due = 1'b1;
                            repeat (length) @(posedge clk_sram);
                            rst_sram <= 1'b0;
                        end
                    join
                    wait_idle;
                end
                begin
                    repeat (SWEEP_GUARD) @(posedge clk_engine);
                    trial_lost = 1'b1;
                end
            join_any
            disable fork;
            rst_sram <= 1'b0;

            if (!trial_lost)
                wait_drain;
            trial_once = !trial_lost && drained(0) && errors == errors_base &&
                         result_count - results_base == accept_count - accepted_base;
            trial_model = !trial_lost && model_errors == model_base;
            trial_ecc = !trial_lost && ecc_results == ecc_base && evt_uncorrectable == uncorrectable_base;
            trial_sram = !trial_lost;
            for (k = POOL_FIRST; k < TARGETS; k = k + 1)
                if (sram_ctx(target_list[k]) !== model_ctx[k]) begin
                    trial_sram = 1'b0;
                    model_suspect[k] = 1'b1;
                end
            if (!(trial_once && trial_model && trial_ecc && trial_sram))
                $display("sweep trial %0d, reset of %0d at %0d: once %b model %b ecc %b sram %b, model errors %0d, ECC results %0d, results %0d of %0d",
                         trial, length, offset, trial_once, trial_model, trial_ecc, trial_sram, model_errors - model_base,
                         ecc_results - ecc_base, result_count - results_base, accept_count - accepted_base);

            // A context that went wrong is written again from the reference, so
            // the next trial starts clean.
            if (!trial_lost) begin
                for (k = POOL_FIRST; k < TARGETS; k = k + 1)
                    if (model_suspect[k]) begin
                        run_op(8, 3'd6, target_list[k], model_ctx[k]);
                        model_suspect[k] = 1'b0;
                    end
                wait_drain;
            end
        end
    endtask

    // Engine reset after a trial that lost an operation. Unconfirmed
    // writebacks go with it, so every pool context is written again from the
    // reference.
    task automatic sweep_recover;
        integer k;
        begin
            rst_sram = 1'b0;
            @(negedge clk_engine);
            op_valid = 9'd0;
            rst_engine = 1'b1;
            repeat (4) @(posedge clk_engine);
            for (k = 0; k < 9; k = k + 1)
                pending[k] = 1'b0;
            rst_engine = 1'b0;
            k = 0;
            while (!scrub_done && k < 200000) begin
                @(posedge clk_engine);
                k = k + 1;
            end
            for (k = 0; k < TARGETS; k = k + 1)
                if (target_list[k] < SCRUB_CONTEXTS)
                    model_ctx[k] = scrubbed(model_ctx[k]);
            for (k = POOL_FIRST; k < TARGETS; k = k + 1) begin
                run_op(8, 3'd6, target_list[k], model_ctx[k]);
                model_suspect[k] = 1'b0;
            end
            wait_drain;
            trial_lost = 1'b0;
        end
    endtask

    // SRAM-SIDE RESET AROUND A WRITE COMMAND
    // A SEND hits a cached line, and the reset is asserted offset clk_sram cycles
    // from the cycle in which the SRAM took the line's first write command in the
    // reference trial.
    localparam WRITE_EARLY = 6;
    localparam WRITE_OFFSETS = 21;

    reg     write_watch = 1'b0;
    reg     [15:0] write_target;
    integer write_seen = -1;

    always @(posedge sram_clk_board)
        if (write_watch && write_seen < 0 && !sram_ce_n && !sram_we_n && !sram_adv_ld_n && sram_a == {write_target, 3'd0})
            write_seen = sram_cycle - trial_start;

    reg write_rewritten;

    task automatic write_trial;
        input integer slot;
        input integer reference;
        input integer offset;
        input integer length;          // clk_sram cycles, 0 for no reset
        integer results_base, accepted_base, model_base;
        begin
            run_op(8, 3'd7, target_list[slot], 256'd0);
            wait_drain;
            while ($time % 24 != 0)
                @(negedge clk_engine);
            trial_start = sram_cycle;
            write_target = target_list[slot];
            write_seen = -1;
            write_watch = 1'b1;
            results_base = result_count;
            accepted_base = accept_count;
            model_base = model_errors;

            fork
                begin
                    fork
                        run_op(0, 3'd1, target_list[slot], {225'd0, 7'd5, 1'b0, 7'd4, 1'b0, 15'd64});
                        if (length > 0) begin
                            repeat (reference + offset) @(posedge clk_sram);
                            #2.0;
                            rst_sram = 1'b1;
                            notice_due = 1'b1;
                            repeat (length) @(posedge clk_sram);
                            rst_sram <= 1'b0;
                        end
                    join
                    wait_idle;
                end
                begin
                    repeat (SWEEP_GUARD) @(posedge clk_engine);
                    trial_lost = 1'b1;
                end
            join_any
            disable fork;
            rst_sram <= 1'b0;
            if (!trial_lost)
                wait_drain;
            write_watch = 1'b0;

            write_rewritten = !trial_lost && drained(0) && model_errors == model_base &&
                              result_count - results_base == accept_count - accepted_base &&
                              sram_ctx(target_list[slot]) === model_ctx[slot];
            if (!write_rewritten) begin
                $display("write trial, reset of %0d at %0d: lost %b, SRAM %h, expected %h", length, offset, trial_lost,
                         sram_ctx(target_list[slot]), model_ctx[slot]);
                if (!trial_lost) begin
                    run_op(8, 3'd6, target_list[slot], model_ctx[slot]);
                    wait_drain;
                end
            end
        end
    endtask

    // ======================================================================
    // ACK AND REJECT RULES ON ONE CONTEXT
    // ======================================================================

    localparam [15:0] RULE_TARGET = 16'h0070;

    reg [255:0] rule_before;
    reg         rule_setup_ok;

    // The context is written closed. An open one then holds blocks 10 and 11
    // (head 8a) with its window set by a window update, and an empty one has
    // had both blocks acknowledged by an ACK that leaves empty_head.
    task automatic rule_setup;
        input       open;
        input       empty;
        input [7:0] empty_head;
        input [7:0] window;
        reg [255:0] c;
        begin
            run_op(8, 3'd6, RULE_TARGET, make_ctx(RULE_TARGET, 2'd0, 1'b1));
            rule_setup_ok = got_status[8] == 4'd0 && got_ctx[8][115:114] == 2'd0;
            c = got_ctx[8];
            if (open) begin
                run_op(0, 3'd1, RULE_TARGET, {225'd0, 7'd11, 1'b0, 7'd10, 1'b0, 15'd512});
                c = got_ctx[0];
                rule_setup_ok = rule_setup_ok && got_status[0] == 4'd0 && c[115:114] == 2'd1 &&
                                c[255:248] == 8'h8a && c[151:128] == 24'h001000 && c[175:152] == 24'h001200;
                if (empty)
                    run_op(0, 3'd2, RULE_TARGET, {192'd0, 8'h8a, empty_head, window, c[175:152], c[227:216], c[121:118]});
                else
                    run_op(0, 3'd2, RULE_TARGET, {192'd0, 8'h8a, 8'h8a, window, c[151:128], c[227:216], c[121:118]});
                c = got_ctx[0];
                rule_setup_ok = rule_setup_ok && got_status[0] == (empty ? 4'd0 : 4'd3) && c[247:240] == window &&
                                c[255:248] == (empty ? empty_head : 8'h8a) && (!empty || c[151:128] == c[175:152]);
            end
            rule_before = c;

            repeat (8) @(posedge clk_engine);
            run_op(8, 3'd7, RULE_TARGET, 256'd0);
            rule_setup_ok = rule_setup_ok && got_status[8] == 4'd0 && got_ctx[8] == c;
        end
    endtask

    // Window-only ACK, whose old head has its valid bit clear
    function [255:0] window_ack;
        input [3:0]  conn;
        input [11:0] generation;
        input [23:0] ack;
        input [7:0]  window;
        begin
            window_ack = {192'd0, 8'h00, 8'h00, window, ack, generation, conn};
        end
    endfunction

    // The operation under test comes from client 0. Its result and the
    // context read back some cycles later must both equal expected.
    task automatic rule_case;
        input [2:0]      code;
        input [255:0]    args;
        input [3:0]      status;
        input [3:0]      flags;
        input [255:0]    expected;
        input [8*96-1:0] name;
        reg result_ok, stored_ok;
        begin
            run_op(0, code, RULE_TARGET, args);
            result_ok = got_status[0] == status && got_flags[0] == flags && got_ctx[0] == expected;
            repeat (8) @(posedge clk_engine);
            run_op(8, 3'd7, RULE_TARGET, 256'd0);
            stored_ok = got_status[8] == 4'd0 && got_ctx[8] == expected;
            if (!(rule_setup_ok && result_ok && stored_ok))
                $display("%0s: setup %b, status %0d expected %0d, flags %h/%h, conn %h/%h, target_gen %h/%h, window %0d/%0d, head %h/%h, una %h/%h, context equal %b, stored equal %b",
                         name, rule_setup_ok, got_status[0], status, got_flags[0], flags,
                         got_ctx[0][121:118], expected[121:118], got_ctx[0][227:216], expected[227:216],
                         got_ctx[0][247:240], expected[247:240], got_ctx[0][255:248], expected[255:248],
                         got_ctx[0][151:128], expected[151:128], got_ctx[0] == expected, stored_ok);
            check(rule_setup_ok && result_ok && stored_ok, name);
        end
    endtask

    // ======================================================================
    // SCRUB COUNTS
    // ======================================================================

    reg  [15:0] code_index;
    wire [31:0] code_check;
    ctx_ecc_index code_of_index (.index(code_index), .check(code_check));

    // Zero contexts with a valid code under every scrubbed index
    task automatic plant_clean;
        integer index, word;
        begin
            for (index = 0; index < SCRUB_CONTEXTS; index = index + 1) begin
                code_index = index;
                #1;
                for (word = 0; word < 4; word = word + 1) begin
                    sram.mem[{code_index, 3'd0} + 2 * word] = 36'd0;
                    sram.mem[{code_index, 3'd0} + 2 * word + 1] = {code_check[8*word +: 8], 28'd0};
                end
            end
        end
    endtask

    // Bit 0 to 63 of a word is data and 64 to 71 its check bits
    task automatic flip_bit;
        input integer index;
        input integer word;
        input integer position;
        reg [18:0] address;
        begin
            address = {index[15:0], 3'd0} + 2 * word;
            if (position < 36)
                sram.mem[address] = sram.mem[address] ^ (36'd1 << position);
            else
                sram.mem[address + 1] = sram.mem[address + 1] ^ (36'd1 << (position - 36));
        end
    endtask

    task automatic flip_two;
        input integer index;
        input integer word;
        input integer first;
        input integer second;
        begin
            flip_bit(index, word, first);
            flip_bit(index, word, (second % 71 + first + 1) % 72);
        end
    endtask

    // A reset of both sides as at power-up, then the whole scrub. The scrub's
    // own writebacks are drained before the SRAM is planted again.
    task automatic power_up_scrub;
        integer k;
        begin
            wait_drain;
            @(negedge clk_engine);
            op_valid = 9'd0;
            rst_sram = 1'b1;
            rst_engine = 1'b1;
            repeat (4) @(posedge clk_engine);
            for (k = 0; k < 9; k = k + 1)
                pending[k] = 1'b0;
            #100;
            rst_sram = 1'b0;
            #50;
            rst_engine = 1'b0;
            k = 0;
            while (!scrub_done && k < 200000) begin
                @(posedge clk_engine);
                k = k + 1;
            end
            repeat (5) @(posedge clk_engine);
            wait_drain;
        end
    endtask

    // Random errors in every scrubbed context. Each word takes no error, one
    // flipped bit or two, and the expected counts follow from the SECDED
    // code alone.
    integer plant_seed = 20;
    integer plant_fatal, plant_fixed;
    integer events_before, scrub_over;

    task automatic plant_random;
        integer index, word, pick, first, second;
        reg fatal, fixed;
        begin
            plant_clean;
            plant_fatal = 0;
            plant_fixed = 0;
            for (index = 0; index < SCRUB_CONTEXTS; index = index + 1) begin
                fatal = 1'b0;
                fixed = 1'b0;
                for (word = 0; word < 4; word = word + 1) begin
                    pick = $random(plant_seed) & 7;
                    first = ($random(plant_seed) & 32'h7fffffff) % 72;
                    second = $random(plant_seed) & 32'h7fffffff;
                    if (pick == 5 || pick == 6) begin
                        flip_bit(index, word, first);
                        fixed = 1'b1;
                    end else if (pick == 7) begin
                        flip_two(index, word, first, second);
                        fatal = 1'b1;
                    end
                end
                if (fatal)
                    plant_fatal = plant_fatal + 1;
                else if (fixed)
                    plant_fixed = plant_fixed + 1;
            end
        end
    endtask

    // Random SRAM contents, as power-up can leave them
    task automatic plant_noise;
        integer address;
        begin
            for (address = 0; address < 8 * SCRUB_CONTEXTS; address = address + 1)
                sram.mem[address] = {$random(plant_seed), $random(plant_seed)};
        end
    endtask

    // ======================================================================
    // TESTS
    // ======================================================================

    integer t, s, count_base, errors_before, order_a, order_b;
    reg ok;
    reg [255:0] expected_ctx;
    reg [15:0] x_target, y_target;
    reg [23:0] set_nxt [0:3];
    reg [23:0] set_expected [0:3];
    integer set_send, set_receive, set_read, copy_base;
    integer reference, reference_moved, trial, offset, l, sweep_length;
    integer sweep_run, sweep_once, sweep_model, sweep_ecc, sweep_sram;
    reg [8*96-1:0] sweep_name;

    initial begin
        // Targets: 0..7 in set 5 and 9 with several tags, 8..15 spread, all below 16 for the scrub test,
        // and from POOL_FIRST on eight tags in each of sets 0x60 to 0x67 for the reset sweep
        target_list[0] = 16'h0105; target_list[1] = 16'h0205; target_list[2] = 16'h0305; target_list[3] = 16'h0405;
        target_list[4] = 16'h0109; target_list[5] = 16'h0209; target_list[6] = 16'h0309; target_list[7] = 16'h0409;
        target_list[8] = 16'h0000; target_list[9] = 16'h0001; target_list[10] = 16'h0002; target_list[11] = 16'h0003;
        target_list[12] = 16'h0004; target_list[13] = 16'h0006; target_list[14] = 16'h0007; target_list[15] = 16'h0008;
        for (t = POOL_FIRST; t < TARGETS; t = t + 1)
            target_list[t] = 16'h0060 + (t - POOL_FIRST) / 8 + 16'h0100 * ((t - POOL_FIRST) % 8 + 1);
        for (t = 0; t < TARGETS; t = t + 1) begin
            model_ctx[t] = make_ctx(target_list[t], t[1:0], 1'b1);
            model_poison[t] = 1'b0;
            model_suspect[t] = 1'b0;
            last_order[t] = -1;
        end

        // Every context the test uses starts as a zero context with a valid code
        for (t = 0; t < TARGETS; t = t + 1) begin
            code_index = target_list[t];
            #1;
            for (s = 0; s < 4; s = s + 1)
                sram.mem[{target_list[t], 3'd0} + 2 * s + 1] = {code_check[8*s +: 8], 28'd0};
        end

        // Reset and scrub
        // Contexts 5 and 9 to 15 are left all zero, which no code accepts.
        #100;
        rst_sram = 1'b0;
        #50;
        rst_engine = 1'b0;
        t = 0;
        while (!scrub_done && t < 200000) begin
            @(posedge clk_engine);
            t = t + 1;
        end
        repeat (5) @(posedge clk_engine);
        check(scrub_done && evt_scrub == 1, "scrub completes after reset and posts event 7");
        $display("scrub: events 1 %0d, 2 %0d, event 7 detail %h", evt_corrected, evt_uncorrectable, scrub_detail);
        check(evt_corrected == 0 && evt_uncorrectable == 0 && scrub_detail == 32'h0000_0008,
              "scrub counts the eight unreadable contexts in event 7 and posts nothing else");

        // Load contexts
        model_on = 1'b1;
        for (t = 0; t < TARGETS; t = t + 1)
            run_op(8, 3'd6, target_list[t], model_ctx[t]);
        for (t = 0; t < TARGETS; t = t + 1)
            run_op(8, 3'd7, target_list[t], 256'd0);
        check(model_errors == 0, "config write and read back");

        // SEND, ACK and RECEIVE semantics
        x_target = target_list[8];
        errors_before = model_errors;
        run_op(0, 3'd1, x_target, {225'd0, 7'd12, 1'b0, 7'd10, 1'b0, 15'd700});
        expected_ctx = make_ctx(x_target, 2'd0, 1'b1);
        ok = got_status[0] == 4'd0 && got_flags[0] == 4'b0011 && got_aux[0] == {8'd0, 24'h001000} &&
             got_ctx[0][121:118] == 4'd1 && got_ctx[0][115:114] == 2'd1 && got_ctx[0][175:152] == 24'h001000 + 700 &&
             got_ctx[0][255:248] == 8'h8a && got_ctx[0][183:176] == 8'h8c && got_ctx[0][247:240] == 8'd8;
        check(ok, "SEND opens a connection and starts the held chain");
        run_op(0, 3'd1, x_target, {225'd0, 7'd20, 1'b0, 7'd13, 1'b0, 15'd256});
        ok = got_status[0] == 4'd0 && got_flags[0] == 4'b0000 && got_aux[0] == {8'h8c, 24'h001000 + 24'd700} &&
             got_ctx[0][175:152] == 24'h001000 + 956 && got_ctx[0][255:248] == 8'h8a;
        check(ok, "SEND on an open connection appends to the chain");
        run_op(0, 3'd2, x_target, {192'd0, 8'h8a, 8'h8d, 8'd6, 24'h001000 + 24'd256, 12'h011, 4'd1});
        ok = got_status[0] == 4'd0 && got_ctx[0][151:128] == 24'h001100 && got_ctx[0][255:248] == 8'h8d &&
             got_ctx[0][247:240] == 8'd6;
        check(ok, "ACK advances una, head and window");
        run_op(0, 3'd2, x_target, {192'd0, 8'h8a, 8'h8d, 8'd6, 24'h001000 + 24'd512, 12'h011, 4'd1});
        check(got_status[0] == 4'd12, "ACK with a stale old head is STALE");
        run_op(0, 3'd2, x_target, {192'd0, 8'h8d, 8'h8d, 8'd6, 24'h001000 + 24'd512, 12'h055, 4'd1});
        check(got_status[0] == 4'd2 && got_flags[0] == 4'd1 && got_ctx[0][227:216] == 12'h055 && got_ctx[0][121:118] == 4'd2,
              "ACK with a new generation is REPLAY under a new connection");
        run_op(4, 3'd5, x_target, {96'd0, 16'h4d52, 16'h0a00, x_target, 32'h02000000, x_target,
                                    2'b00, 1'b1, 8'd4, 11'd300, 24'h030000, 12'h022, 4'd3, 2'd0});
        ok = got_status[4] == 4'd5 && got_aux[4] == {8'd0, 24'h030000 + 24'd300} && got_ctx[4][117:116] == 2'd1 &&
             got_ctx[4][125:122] == 4'd3;
        check(ok, "RECEIVE CONNECT_DATA opens and accepts");
        run_op(4, 3'd5, x_target, {96'd0, 16'h4d52, 16'h0a00, x_target, 32'h02000000, x_target,
                                    2'b00, 1'b1, 8'd4, 11'd100, 24'h030000, 12'h022, 4'd3, 2'd1});
        check(got_status[4] == 4'd6 && got_aux[4] == {8'd0, 24'h030000 + 24'd300}, "RECEIVE below expected is DUPLICATE");
        run_op(4, 3'd5, x_target, {96'd0, 16'h4d52, 16'h0a00, x_target, 32'h02000000, x_target,
                                    2'b00, 1'b1, 8'd4, 11'd100, 24'h030000 + 24'd300, 12'h023, 4'd3, 2'd1});
        check(got_status[4] == 4'd8, "RECEIVE under another generation is REJECT");
        run_op(4, 3'd5, x_target, {96'd0, 16'h4d52, 16'h0a00, x_target, 32'h02000001, x_target,
                                    2'b00, 1'b1, 8'd4, 11'd100, 24'h030000 + 24'd300, 12'h022, 4'd3, 2'd1});
        check(got_status[4] == 4'd9, "RECEIVE from another source is DROP");
        run_op(5, 3'd5, x_target, 256'd0);
        check(got_status[5] == 4'd10, "operation from another port is DISABLED");
        check(model_errors == errors_before, "directed operations agree with the model");

        // ACK and REJECT rules
        // The target is outside the reference model, so every case states its
        // expected status and context in full.
        code_index = RULE_TARGET;
        #1;
        for (s = 0; s < 4; s = s + 1)
            sram.mem[{RULE_TARGET, 3'd0} + 2 * s + 1] = {code_check[8*s +: 8], 28'd0};

        // Replay window
        rule_setup(1'b1, 1'b0, 8'h00, 8'd0);
        expected_ctx = rule_before;
        expected_ctx[121:118] = rule_before[121:118] + 4'd1;
        expected_ctx[227:216] = 12'h055;
        expected_ctx[247:240] = 8'd8;
        rule_case(3'd2, {192'd0, 8'h8a, 8'h8a, 8'd6, rule_before[151:128], 12'h055, rule_before[121:118]},
                  4'd2, 4'd1, expected_ctx, "ACK under another generation replays with window FIRST_WINDOW 8, not 0");

        rule_setup(1'b1, 1'b0, 8'h00, 8'd0);
        first_window = 8'd13;
        expected_ctx = rule_before;
        expected_ctx[121:118] = rule_before[121:118] + 4'd1;
        expected_ctx[227:216] = 12'h055;
        expected_ctx[247:240] = 8'd13;
        rule_case(3'd2, {192'd0, 8'h8a, 8'h8a, 8'd6, rule_before[151:128], 12'h055, rule_before[121:118]},
                  4'd2, 4'd1, expected_ctx, "ACK under another generation replays with window FIRST_WINDOW 13");
        first_window = 8'd8;

        rule_setup(1'b1, 1'b0, 8'h00, 8'd0);
        expected_ctx = rule_before;
        expected_ctx[121:118] = rule_before[121:118] + 4'd1;
        expected_ctx[227:216] = 12'h066;
        expected_ctx[247:240] = 8'd8;
        rule_case(3'd3, {228'd0, 12'h066, rule_before[227:216], rule_before[121:118]},
                  4'd2, 4'd1, expected_ctx, "REJECT replays with window FIRST_WINDOW 8, not 0");

        rule_setup(1'b1, 1'b0, 8'h00, 8'd0);
        first_window = 8'd5;
        expected_ctx = rule_before;
        expected_ctx[121:118] = rule_before[121:118] + 4'd1;
        expected_ctx[227:216] = 12'h066;
        expected_ctx[247:240] = 8'd5;
        rule_case(3'd3, {228'd0, 12'h066, rule_before[227:216], rule_before[121:118]},
                  4'd2, 4'd1, expected_ctx, "REJECT replays with window FIRST_WINDOW 5");
        first_window = 8'd8;

        // Window-only ACK
        rule_setup(1'b1, 1'b1, 8'h00, 8'd4);
        rule_case(3'd2, window_ack(rule_before[121:118] + 4'd3, rule_before[227:216], rule_before[151:128], 8'd6),
                  4'd1, 4'd0, rule_before, "window-only ACK of another connection is IGNORED");

        rule_setup(1'b0, 1'b0, 8'h00, 8'd0);
        rule_case(3'd2, window_ack(rule_before[121:118], rule_before[227:216], rule_before[151:128], 8'd6),
                  4'd1, 4'd0, rule_before, "window-only ACK with send state closed is IGNORED");

        rule_setup(1'b1, 1'b1, 8'h00, 8'd4);
        rule_case(3'd2, window_ack(rule_before[121:118], 12'h055, rule_before[151:128], 8'd6),
                  4'd1, 4'd0, rule_before, "window-only ACK under another generation is IGNORED, no replay");

        rule_setup(1'b1, 1'b0, 8'h00, 8'd4);
        rule_case(3'd2, window_ack(rule_before[121:118], rule_before[227:216], rule_before[151:128], 8'd6),
                  4'd12, 4'd0, rule_before, "window-only ACK with blocks held is STALE");

        // An ACK that empties the chain leaves the last block's next field
        // as the invalid head, so the head is tried both as 00 and as 2a.
        rule_setup(1'b1, 1'b1, 8'h00, 8'd4);
        expected_ctx = rule_before;
        expected_ctx[247:240] = 8'd6;
        rule_case(3'd2, window_ack(rule_before[121:118], rule_before[227:216], rule_before[151:128], 8'd6),
                  4'd3, 4'd0, expected_ctx, "window-only ACK at una with head 00 is WINDOW");

        rule_setup(1'b1, 1'b1, 8'h2a, 8'd4);
        expected_ctx = rule_before;
        expected_ctx[247:240] = 8'd6;
        rule_case(3'd2, window_ack(rule_before[121:118], rule_before[227:216], rule_before[151:128], 8'd6),
                  4'd3, 4'd0, expected_ctx, "window-only ACK at una with head 2a (invalid) is WINDOW");

        rule_setup(1'b1, 1'b1, 8'h00, 8'd4);
        rule_case(3'd2, window_ack(rule_before[121:118], rule_before[227:216], rule_before[151:128] + 24'd256, 8'd6),
                  4'd1, 4'd0, rule_before, "window-only ACK ahead of una with head 00 is IGNORED");

        rule_setup(1'b1, 1'b1, 8'h2a, 8'd4);
        rule_case(3'd2, window_ack(rule_before[121:118], rule_before[227:216], rule_before[151:128] + 24'd256, 8'd6),
                  4'd1, 4'd0, rule_before, "window-only ACK ahead of una with head 2a (invalid) is IGNORED");

        // ACK with the old head valid
        rule_setup(1'b1, 1'b0, 8'h00, 8'd4);
        expected_ctx = rule_before;
        expected_ctx[247:240] = 8'd6;
        rule_case(3'd2, {192'd0, 8'h8a, 8'h8a, 8'd6, rule_before[151:128], rule_before[227:216], rule_before[121:118]},
                  4'd3, 4'd0, expected_ctx, "ACK at una with blocks held is WINDOW");

        rule_setup(1'b1, 1'b0, 8'h00, 8'd4);
        expected_ctx = rule_before;
        expected_ctx[151:128] = rule_before[151:128] + 24'd256;
        expected_ctx[255:248] = 8'h8b;
        expected_ctx[247:240] = 8'd6;
        expected_ctx[191:184] = coarse_time;
        rule_case(3'd2, {192'd0, 8'h8a, 8'h8b, 8'd6, rule_before[151:128] + 24'd256, rule_before[227:216],
                  rule_before[121:118]}, 4'd0, 4'd0, expected_ctx, "ACK of the first held block is OK");

        // CONFIG_WRITE never restores a replay chain
        expected_ctx = model_ctx[10];
        expected_ctx[115:114] = 2'd1;
        expected_ctx[151:128] = 24'h000100;
        expected_ctx[175:152] = 24'h000500;
        expected_ctx[183:176] = 8'h89;
        expected_ctx[255:248] = 8'h85;
        run_op(8, 3'd6, target_list[10], expected_ctx);
        run_op(8, 3'd7, target_list[10], 256'd0);
        expected_ctx[115:114] = 2'd0;
        expected_ctx[151:128] = 24'h000500;
        expected_ctx[183:176] = 8'd0;
        expected_ctx[255:248] = 8'd0;
        ok = got_status[8] == 4'd0 && got_ctx[8] == expected_ctx;
        check(ok, "CONFIG_WRITE stores send_state CLOSED, no head or tail and una = nxt");

        // X, Y, X at distances 2 to 6
        for (t = 2; t <= 6; t = t + 1) begin
            errors_before = model_errors;
            count_base = cov_bypass + cov_recent;
            run_op(8, 3'd7, target_list[12], 256'd0);
            @(negedge clk_engine);
            post_op(0, 3'd1, target_list[8], {225'd0, 7'd1, 1'b0, 7'd1, 1'b0, 15'd64});
            if (t >= 3) post_op(1, 3'd4, target_list[9], 256'd0);
            if (t >= 4) post_op(2, 3'd4, target_list[10], 256'd0);
            if (t >= 5) post_op(3, 3'd4, target_list[11], 256'd0);
            if (t >= 6) post_op(5, 3'd5, target_list[13], 256'd0);
            if (t == 2) post_op(1, 3'd4, target_list[9], 256'd0);
            post_op(8, 3'd7, target_list[8], 256'd0);
            wait_idle;
            ok = model_errors == errors_before && result_order[8] > result_order[0] &&
                 got_ctx[8][175:152] == got_ctx[0][175:152];
            if (t <= 5)
                ok = ok && (cov_bypass + cov_recent > count_base);
            case (t)
                2: check(ok, "X Y X: CONFIG_READ two behind a SEND sees it through the U bypass");
                3: check(ok, "X at distance 3 sees the write through the recent-write table");
                4: check(ok, "X at distance 4 sees the write through the recent-write table");
                5: check(ok, "X at distance 5 sees the write through the recent-write table");
                default: check(ok, "X at distance 6 sees the write in the RAM");
            endcase
        end

        // Same target back to back waits one cycle
        errors_before = model_errors;
        @(negedge clk_engine);
        post_op(0, 3'd1, target_list[8], {225'd0, 7'd1, 1'b0, 7'd1, 1'b0, 15'd64});
        post_op(4, 3'd5, target_list[8], 256'd0);
        post_op(8, 3'd7, target_list[8], 256'd0);
        wait_idle;
        check(model_errors == errors_before && got_ctx[8][175:152] == got_ctx[0][175:152],
              "three operations on one target in a row");

        // Miss with parked followers
        wait_drain;
        errors_before = model_errors;
        count_base = cov_park;
        run_op(8, 3'd7, target_list[1], 256'd0);
        run_op(8, 3'd7, target_list[2], 256'd0);
        run_op(8, 3'd7, target_list[3], 256'd0);
        @(negedge clk_engine);
        post_op(0, 3'd1, target_list[0], {225'd0, 7'd3, 1'b0, 7'd2, 1'b0, 15'd100});
        post_op(4, 3'd5, target_list[0], 256'd0);
        post_op(8, 3'd7, target_list[0], 256'd0);
        wait_idle;
        check(model_errors == errors_before && cov_park - count_base >= 3 &&
              result_order[0] < result_order[4] && result_order[4] < result_order[8] &&
              got_ctx[8][175:152] == got_ctx[0][175:152],
              "a miss parks its followers and they complete in order");

        // Three and more targets in one set under load
        errors_before = model_errors;
        count_base = cov_fill;
        random_load(60, 0, 8);
        wait_idle;
        $display("fills %0d model errors %0d", cov_fill - count_base, model_errors - errors_before);
        check(model_errors == errors_before && cov_fill - count_base > 20,
              "random load on four targets in each of two sets");

        // One target from three clients while the rest of its set is evicted
        errors_before = model_errors;
        fork
            hammer(0, 0, 60);
            hammer(4, 0, 60);
            hammer(8, 0, 30);
            random_client(1, 60, 0, 4);
            random_client(2, 60, 0, 4);
            random_client(3, 60, 0, 4);
            random_client(5, 60, 0, 4);
        join
        wait_idle;
        check(model_errors == errors_before && order_errors == 0,
              "one target under load from three clients keeps its order through misses");

        // Whole design under load, targets spread
        errors_before = model_errors;
        random_load(60, 0, 16);
        wait_idle;
        check(model_errors == errors_before, "random load on sixteen targets");

        // Fill priority against a full writeback queue
        wait_drain;
        run_op(8, 3'd7, target_list[1], 256'd0);
        run_op(8, 3'd7, target_list[2], 256'd0);
        run_op(8, 3'd7, target_list[3], 256'd0);
        wait_drain;
        errors_before = model_errors;
        prio_wait_max = 0;
        prio_starts = 0;
        prio_contended = 0;
        fork
            send_load(1, 9, 13, 80);
            send_load(2, 10, 14, 80);
            send_load(3, 11, 15, 80);
            send_load(8, 12, 8, 80);
            begin
                repeat (200) @(posedge clk_engine);
                order_a = $time;
                op_prio[0] = 1'b1;
                run_op(0, 3'd1, target_list[0], {225'd0, 7'd2, 1'b0, 7'd2, 1'b0, 15'd64});
                op_prio[0] = 1'b0;
                order_b = $time;
            end
        join
        wait_idle;
        $display("priority fill: waited %0d SRAM cycles, %0d beside an urgent writeback, SEND took %0d ns",
                 prio_wait_max, prio_contended, order_b - order_a);
        check(model_errors == errors_before && prio_starts == 1 && prio_contended > 0 && prio_wait_max <= 10,
              "a fill-priority SEND waits only for the burst in progress, whatever the writeback queue holds");

        // SRAM holds every context once the queues drain
        wait_drain;
        ok = 1'b1;
        for (t = 0; t < TARGETS; t = t + 1)
            if (sram_ctx(target_list[t]) !== model_ctx[t]) begin
                ok = 1'b0;
                $display("SRAM copy of %h differs", target_list[t]);
            end
        check(ok, "write-through leaves every context in the SRAM");

        // Single-bit error
        x_target = target_list[4];
        run_op(8, 3'd7, target_list[5], 256'd0);
        run_op(8, 3'd7, target_list[6], 256'd0);
        run_op(8, 3'd7, target_list[7], 256'd0);
        wait_drain;
        sram.mem[{x_target, 3'd3}] = sram.mem[{x_target, 3'd3}] ^ 36'h000040000;
        count_base = evt_corrected;
        flag3_expected = 1'b1;
        run_op(8, 3'd7, x_target, 256'd0);
        flag3_expected = 1'b0;
        $display("single: status %0d flags %h ctx ok %b evt %0d/%0d detail %0d index %h", got_status[8], got_flags[8],
                 got_ctx[8] == model_ctx[4], evt_corrected, count_base, last_evt_detail, last_evt_index);
        check(got_status[8] == 4'd0 && got_flags[8][3] && got_ctx[8] == model_ctx[4] &&
              evt_corrected == count_base + 1 && last_evt_detail == 32'd1 && last_evt_index == x_target,
              "single-bit error is corrected, flagged and reported with its word");
        wait_drain;
        check(sram_ctx(x_target) == model_ctx[4], "corrected line is written back");

        // Check-bit error
        run_op(8, 3'd7, target_list[5], 256'd0);
        run_op(8, 3'd7, target_list[6], 256'd0);
        run_op(8, 3'd7, target_list[7], 256'd0);
        wait_drain;
        sram.mem[{x_target, 3'd7}] = sram.mem[{x_target, 3'd7}] ^ 36'h800000000;
        count_base = evt_corrected;
        flag3_expected = 1'b1;
        run_op(6, 3'd4, x_target, 256'd0);
        flag3_expected = 1'b0;
        check(got_flags[6][3] && evt_corrected == count_base + 1 && last_evt_detail == 32'd3,
              "check-bit error is corrected in word 3");

        // Double-bit error
        run_op(8, 3'd7, target_list[5], 256'd0);
        run_op(8, 3'd7, target_list[6], 256'd0);
        run_op(8, 3'd7, target_list[7], 256'd0);
        wait_drain;
        sram.mem[{x_target, 3'd4}] = sram.mem[{x_target, 3'd4}] ^ 36'h000000011;
        model_poison[4] = 1'b1;
        count_base = evt_uncorrectable;
        run_op(4, 3'd5, x_target, 256'd0);
        ok = got_status[4] == 4'd11 && evt_uncorrectable == count_base + 1;
        run_op(8, 3'd7, x_target, 256'd0);
        ok = ok && got_status[8] == 4'd11 && got_ctx[8][127:0] == model_ctx[4][127:0];
        check(ok, "double-bit error stops the operation and is reported");
        run_op(8, 3'd7, target_list[5], 256'd0);
        run_op(8, 3'd7, target_list[6], 256'd0);
        run_op(8, 3'd7, target_list[7], 256'd0);
        run_op(8, 3'd7, x_target, 256'd0);
        check(got_status[8] == 4'd11, "quarantine survives eviction");
        run_op(8, 3'd6, x_target, model_ctx[4]);
        run_op(8, 3'd7, x_target, 256'd0);
        check(got_status[8] == 4'd0 && got_ctx[8] == model_ctx[4], "config write ends the quarantine");

        // All-zero SRAM words under 32 indices
        count_base = evt_corrected;
        ok = 1'b1;
        for (t = 32; t < 64; t = t + 1) begin
            run_op(8, 3'd7, t[15:0], 256'd0);
            if (got_status[8] != 4'd11 || got_flags[8][3]) begin
                ok = 1'b0;
                $display("zero context %h: status %0d flags %h", t, got_status[8], got_flags[8]);
            end
        end
        check(ok && evt_corrected == count_base, "an all-zero context is uncorrectable under every index");

        // Word 0 read in place of word 1
        y_target = 16'h0041;
        expected_ctx = make_ctx(y_target, 2'd1, 1'b1);
        run_op(8, 3'd6, y_target, expected_ctx);
        run_op(8, 3'd7, 16'h0141, 256'd0);
        run_op(8, 3'd7, 16'h0241, 256'd0);
        wait_drain;
        sram.mem[{y_target, 3'd2}] = sram.mem[{y_target, 3'd0}];
        sram.mem[{y_target, 3'd3}] = sram.mem[{y_target, 3'd1}];
        count_base = evt_uncorrectable;
        run_op(8, 3'd7, y_target, 256'd0);
        check(got_status[8] == 4'd11 && evt_uncorrectable == count_base + 1, "a word read from another word's place is uncorrectable");

        // SRAM reset in mid-traffic
        errors_before = model_errors;
        fork
            random_load(40, 0, 16);
            begin
                repeat (400) @(posedge clk_sram);
                rst_sram = 1'b1;
                repeat (5) @(posedge clk_sram);
                rst_sram = 1'b0;
                repeat (700) @(posedge clk_sram);
                rst_sram = 1'b1;
                repeat (3) @(posedge clk_sram);
                rst_sram = 1'b0;
            end
        join
        wait_idle;
        wait_drain;
        ok = model_errors == errors_before;
        for (t = 0; t < TARGETS; t = t + 1)
            if (sram_ctx(target_list[t]) !== model_ctx[t]) begin
                ok = 1'b0;
                $display("SRAM copy of %h differs after SRAM reset", target_list[t]);
            end
        check(ok, "SRAM-side reset in mid-traffic loses and repeats nothing");

        // Engine reset, scrub, and an access in the first cycle after reset
        wait_drain;
        model_on = 1'b0;
        count_base = evt_scrub;
        @(negedge clk_engine);
        post_op(8, 3'd7, target_list[9], 256'd0);
        rst_engine = 1'b1;
        ok = 1'b1;
        repeat (4) begin
            @(posedge clk_engine);
            if (op_ready != 9'd0) ok = 1'b0;
        end
        for (t = 0; t < 9; t = t + 1) pending[t] = 1'b0;
        rst_engine = 1'b0;
        t = 0;
        while (!scrub_done && t < 200000) begin
            @(posedge clk_engine);
            if (op_ready[8] && dut.pipe.init_busy) ok = 1'b0;
            t = t + 1;
        end
        wait_idle;
        for (t = 8; t < 16; t = t + 1)
            model_ctx[t] = scrubbed(model_ctx[t]);
        errors_before = model_errors;
        model_on = 1'b1;
        for (t = 8; t < 16; t = t + 1)
            run_op(8, 3'd7, target_list[t], 256'd0);
        $display("engine reset: ok %b scrub events %0d/%0d model errors %0d", ok, evt_scrub, count_base, model_errors - errors_before);
        check(ok && evt_scrub == count_base + 1 && model_errors == errors_before,
              "engine reset scrubs every context and holds clients until done");

        // Four targets of one set on one port
        // SEND, RECEIVE and CONFIG_READ walk the four targets out of step while
        // three more clients load the same set, so lines are evicted and refilled,
        // often from the writeback queue. Each SEND must return the nxt of the one
        // before it.
        wait_drain;
        for (t = 0; t < 4; t = t + 1) begin
            expected_ctx = model_ctx[t];
            expected_ctx[113:112] = 2'd3;
            run_op(8, 3'd6, target_list[t], expected_ctx);
        end
        errors_before = model_errors;
        count_base = cov_fill;
        copy_base = cov_copy;
        for (t = 0; t < 4; t = t + 1) begin
            set_nxt[t] = model_ctx[t][175:152];
            set_expected[t] = model_ctx[t][215:192];
        end
        for (t = 0; t < 3; t = t + 1)
            run_op(8, 3'd6, 16'h0505 + 16'h0100 * t, make_ctx(16'h0505 + 16'h0100 * t, t[1:0], 1'b1));
        ok = 1'b1;
        fork
            send_stream(0, 16'h0505, 24);
            send_stream(1, 16'h0605, 24);
            send_stream(2, 16'h0705, 24);
            for (set_send = 0; set_send < 24; set_send = set_send + 1) begin
                run_op(3, 3'd1, target_list[set_send % 4], {225'd0, 7'd2, 1'b0, 7'd1, 1'b0, 15'd257});
                if (got_aux[3][23:0] != set_nxt[set_send % 4] + 24'd257 * (set_send / 4))
                    ok = 1'b0;
                if (set_send % 8 >= 4)
                    run_op(3, 3'd2, target_list[set_send % 4], ack_all_args(model_ctx[set_send % 4]));
            end
            for (set_receive = 0; set_receive < 24; set_receive = set_receive + 1)
                run_op(7, 3'd5, target_list[(set_receive + 1) % 4],
                       receive_args(model_ctx[(set_receive + 1) % 4], 11'd512));
            for (set_read = 0; set_read < 24; set_read = set_read + 1)
                run_op(8, 3'd7, target_list[(set_read + 2) % 4], 256'd0);
        join
        for (t = 0; t < 4; t = t + 1) begin
            run_op(8, 3'd7, target_list[t], 256'd0);
            if (got_ctx[8][175:152] != set_nxt[t] + 24'd257 * 6 || got_ctx[8][215:192] != set_expected[t] + 24'd512 * 6)
                ok = 1'b0;
        end
        $display("one set: fills %0d, served from the writeback queue %0d, counts ok %b, model errors %0d",
                 cov_fill - count_base, cov_copy - copy_base, ok, model_errors - errors_before);
        check(ok && model_errors == errors_before && cov_fill - count_base >= 40 && cov_copy > copy_base,
              "four targets in one set keep nxt and expected through evictions and refills");
        for (t = 0; t < 4; t = t + 1) begin
            expected_ctx = model_ctx[t];
            expected_ctx[113:112] = t[1:0];
            run_op(8, 3'd6, target_list[t], expected_ctx);
        end

        // SRAM-side reset swept across a fill command
        // The reset is asserted at each of 48 clk_sram cycles around the cycle
        // in which a probe SEND's fill left the engine in a trial without a
        // reset, for four lengths, with every client loading 64 targets in
        // eight sets so that miss-queue entries are reused soon after the
        // restart notice.
        wait_drain;
        sweep_trial(0, 0, 0, 0);
        reference = first_fill;
        trial = 1;
        reference_moved = 0;
        $display("sweep reference: fill left %0d clk_sram cycles after the trial start", reference);
        for (l = 0; l < 4; l = l + 1) begin
            sweep_length = (l == 0) ? 1 : (l == 1) ? 4 : (l == 2) ? 11 : 27;
            sweep_run = 0;
            sweep_once = 0;
            sweep_model = 0;
            sweep_ecc = 0;
            sweep_sram = 0;
            early_fills = 0;
            for (offset = -SWEEP_EARLY; offset < SWEEP_OFFSETS - SWEEP_EARLY && !trial_lost && reference > 0;
                 offset = offset + 1) begin
                sweep_trial(trial, reference, offset, sweep_length);
                trial = trial + 1;
                sweep_run = sweep_run + 1;
                sweep_once = sweep_once + trial_once;
                sweep_model = sweep_model + trial_model;
                sweep_ecc = sweep_ecc + trial_ecc;
                sweep_sram = sweep_sram + trial_sram;
                if (offset > 0 && first_fill != reference)
                    reference_moved = reference_moved + 1;
            end
            $display("sweep reset of %0d: %0d of %0d trials run, passed once %0d model %0d ecc %0d sram %0d, fills before the notice %0d",
                     sweep_length, sweep_run, SWEEP_OFFSETS, sweep_once, sweep_model, sweep_ecc, sweep_sram, early_fills);
            // A lost operation ends this length, and the engine reset clears the hang.
            if (trial_lost)
                sweep_recover;
            $sformat(sweep_name, "SRAM reset of %0d cycles at 48 offsets: every operation completes exactly once", sweep_length);
            check(sweep_once == SWEEP_OFFSETS, sweep_name);
            $sformat(sweep_name, "SRAM reset of %0d cycles at 48 offsets: every result agrees with the reference", sweep_length);
            check(sweep_model == SWEEP_OFFSETS, sweep_name);
            $sformat(sweep_name, "SRAM reset of %0d cycles at 48 offsets: no uncorrectable error", sweep_length);
            check(sweep_ecc == SWEEP_OFFSETS, sweep_name);
            $sformat(sweep_name, "SRAM reset of %0d cycles at 48 offsets: SRAM holds every context after the drain", sweep_length);
            check(sweep_sram == SWEEP_OFFSETS, sweep_name);
        end
        check(reference > 0 && reference_moved == 0,
              "the probe's fill leaves in the same clk_sram cycle in every trial reset after it");

        // SRAM-side reset swept across a write command
        write_trial(POOL_FIRST, 0, 0, 0);
        reference = write_seen;
        $display("write reference: the SRAM took the write %0d clk_sram cycles after the trial start", reference);
        for (l = 0; l < 2; l = l + 1) begin
            sweep_length = (l == 0) ? 1 : 4;
            sweep_run = 0;
            sweep_sram = 0;
            sweep_name = "";
            for (offset = -WRITE_EARLY; offset < WRITE_OFFSETS - WRITE_EARLY && reference > 0; offset = offset + 1) begin
                write_trial(POOL_FIRST, reference, offset, sweep_length);
                sweep_run = sweep_run + 1;
                if (write_rewritten)
                    sweep_sram = sweep_sram + 1;
                else
                    $sformat(sweep_name, "%0s %0d", sweep_name, offset);
                if (trial_lost)
                    sweep_recover;
            end
            $display("write sweep, reset of %0d: %0d of %0d offsets rewritten, failing offsets:%0s", sweep_length,
                     sweep_sram, WRITE_OFFSETS, sweep_name);
            $sformat(sweep_name, "SRAM reset of %0d cycles around a write command: line written again at 21 offsets",
                     sweep_length);
            check(sweep_run == WRITE_OFFSETS && sweep_sram == WRITE_OFFSETS, sweep_name);
        end

        // Scrub counts after a power-up
        // Every scrubbed context is clean except three with a single-bit error
        // and two with a double-bit error in word 1 and a single-bit error in
        // word 2. The contexts with a double-bit error count as uncorrectable
        // and never as corrected.
        model_on = 1'b0;
        wait_drain;
        plant_clean;
        flip_bit(1, 0, 5);
        flip_bit(6, 3, 40);
        flip_bit(11, 2, 67);
        flip_bit(3, 1, 2);
        flip_bit(3, 1, 50);
        flip_bit(3, 2, 17);
        flip_bit(12, 1, 63);
        flip_bit(12, 1, 70);
        flip_bit(12, 2, 0);
        count_base = evt_scrub;
        events_before = evt_corrected + evt_uncorrectable;
        power_up_scrub;
        $display("power-up scrub: event 7 detail %h, events 1 and 2 %0d", scrub_detail,
                 evt_corrected + evt_uncorrectable - events_before);
        check(scrub_done && evt_scrub == count_base + 1 && scrub_detail[15:0] == 16'd2 &&
              evt_corrected + evt_uncorrectable == events_before,
              "power-up scrub counts two contexts with a double-bit error as uncorrectable in event 7");
        check(scrub_done && scrub_detail[31:16] == 16'd3,
              "power-up scrub counts only the three with single-bit errors as corrected in event 7");

        // Random errors in every scrubbed context
        ok = 1'b1;
        scrub_over = 0;
        for (trial = 0; trial < 8; trial = trial + 1) begin
            plant_random;
            count_base = evt_scrub;
            power_up_scrub;
            $display("random scrub %0d: expected %0d uncorrectable %0d corrected, event 7 detail %h", trial,
                     plant_fatal, plant_fixed, scrub_detail);
            if (!scrub_done || evt_scrub != count_base + 1 || scrub_detail[15:0] != plant_fatal ||
                scrub_detail[31:16] != plant_fixed)
                ok = 1'b0;
            if (scrub_detail[15:0] + scrub_detail[31:16] > SCRUB_CONTEXTS)
                scrub_over = scrub_over + 1;
        end
        check(ok, "scrub counts agree with the errors planted at eight random power-ups");
        for (trial = 0; trial < 4; trial = trial + 1) begin
            plant_noise;
            power_up_scrub;
            $display("random SRAM contents %0d: event 7 detail %h", trial, scrub_detail);
            if (scrub_detail[15:0] + scrub_detail[31:16] > SCRUB_CONTEXTS)
                scrub_over = scrub_over + 1;
        end
        check(scrub_over == 0,
              "uncorrectable and corrected counts never exceed the contexts scrubbed in twelve power-ups");

        // Contexts written again from the reference
        plant_clean;
        power_up_scrub;
        model_on = 1'b1;
        for (t = 0; t < TARGETS; t = t + 1)
            if (target_list[t] < SCRUB_CONTEXTS)
                run_op(8, 3'd6, target_list[t], model_ctx[t]);

        // Bus checks
        check(sram.contention == 0, "no bus contention at any turnaround");
        check(sram.bad_controls == 0, "SRAM controls valid on every edge");
        check(errors == 0, "result bus one-hot and only for waiting clients");
        check(model_errors == 0, "every result agrees with the model");
        check(order_errors == 0, "every target completes its operations in the order accepted");
        // The writeback lines are block RAM read without a collision bypass,
        // which is safe only while a push never lands on a live line.
        check(writeback_max <= 15, "writeback queue never holds more than 15 lines");
        // The miss queue is sized for one entry per client. A leaked entry
        // shows up here long before the queue runs out of free slots.
        check(miss_excess == 0 && miss_live_max <= 10, "miss queue never holds more entries than operations outstanding");
        $display("miss queue: most entries needed %0d of %0d, %0d claims of a taken slot", miss_demand_max,
                 dut.pipe.MISS_SLOTS, miss_overflow);
        check(miss_overflow == 0 && miss_demand_max <= dut.pipe.MISS_SLOTS, "miss queue never needs more than its 12 slots");

        $display("coverage: bypass %0d recent %0d park %0d fill %0d evict %0d cancel %0d copy %0d checked %0d writeback max %0d miss max %0d",
                 cov_bypass, cov_recent, cov_park, cov_fill, cov_evict, cov_cancel, cov_copy, model_checked, writeback_max,
                 miss_live_max);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL time-out");
        for (n = 0; n < 9; n = n + 1)
            $display("client %0d pending %b valid %b busy %b", n, pending[n], op_valid[n], dut.pipe.busy[n]);
        for (n = 0; n < dut.pipe.MISS_SLOTS; n = n + 1)
            $display("mq %0d state %0d target %h count %0d head %0d", n, dut.pipe.miss_state[n], dut.pipe.miss_target[n],
                     dut.pipe.miss_count[n], dut.pipe.miss_head[n]);
        $display("lb %0d inflight %b slot %0d wbq %0d re_valid %b new_valid %b", dut.pipe.line_state, dut.pipe.line_inflight,
                 dut.pipe.line_slot, dut.pipe.writeback_count, dut.pipe.re_valid, dut.pipe.new_valid);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
