// Context cache with its SRAM controller and the crossings between them.
/* verilator lint_off SYNCASYNCNET */
module ctx_cache #(
    parameter SCRUB_CONTEXTS = 65536,
    parameter IO_CELLS = 1
) (
    input  wire          clk_engine,
    input  wire          rst_engine,
    input  wire          clk_sram,
    input  wire          rst_sram,
    input  wire          rst_sram_sync,   // synchronous copy, released with rst_sram
    input  wire          clk_forward,   // sram_clk source, ahead of clk_sram
    /* verilator lint_on SYNCASYNCNET */

    input  wire [8:0]    op_valid,
    output wire [8:0]    op_ready,
    input  wire [26:0]   op_code,
    input  wire [143:0]  op_target,
    input  wire [2303:0] op_args,
    input  wire [3:0]    op_prio,

    output wire [8:0]    res_valid,
    output wire [3:0]    res_status,
    output wire [3:0]    res_flags,
    output wire [31:0]   res_aux,
    output wire [255:0]  res_ctx,

    input  wire [7:0]    coarse_time,
    input  wire [7:0]    send_idle_limit,
    input  wire [7:0]    recv_idle_limit,
    input  wire [7:0]    first_window,

    output wire          evt_valid,
    output wire [7:0]    evt_code,
    output wire [15:0]   evt_index,
    output wire [31:0]   evt_detail,
    output wire          scrub_done,
    output wire          miss_overflow,
    output wire [3:0]    miss_peak,

    output wire [18:0]   sram_a,
    inout  wire [35:0]   sram_dq,
    output wire          sram_clk,
    output wire          sram_ce_n,
    output wire          sram_we_n,
    output wire          sram_oe_n,
    output wire          sram_adv_ld_n,
    output wire [3:0]    sram_bw_n
);

    // ENGINE SIDE
    wire        fill_hi_valid_e, fill_hi_ready_e;
    wire        fill_lo_valid_e, fill_lo_ready_e;
    wire [21:0] fill_cmd_e;
    wire        wb_valid_e, wb_ready_e;
    wire [72:0] wb_data_e;
    wire [4:0]  wb_level_e;
    wire        wb_urgent_e;
    wire        ret_valid_e, ret_ready_e;
    wire [79:0] ret_data_e;
    wire        done_valid_e;
    wire [5:0]  done_slot_e;
    wire        restart_e;

    ctx_pipe #(.SCRUB_CONTEXTS(SCRUB_CONTEXTS)) pipe (
        .clk(clk_engine), .rst(rst_engine),
        .op_valid(op_valid), .op_ready(op_ready), .op_code(op_code), .op_target(op_target),
        .op_args(op_args), .op_prio(op_prio),
        .res_valid(res_valid), .res_status(res_status), .res_flags(res_flags), .res_aux(res_aux),
        .res_ctx(res_ctx),
        .coarse_time(coarse_time), .send_idle_limit(send_idle_limit), .recv_idle_limit(recv_idle_limit),
        .first_window(first_window),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_index(evt_index), .evt_detail(evt_detail),
        .scrub_done(scrub_done), .miss_overflow(miss_overflow), .miss_peak(miss_peak),
        .fill_hi_valid(fill_hi_valid_e), .fill_hi_ready(fill_hi_ready_e),
        .fill_lo_valid(fill_lo_valid_e), .fill_lo_ready(fill_lo_ready_e), .fill_cmd(fill_cmd_e),
        .wb_valid(wb_valid_e), .wb_ready(wb_ready_e), .wb_data(wb_data_e), .wb_level(wb_level_e),
        .wb_urgent(wb_urgent_e),
        .ret_valid(ret_valid_e), .ret_ready(ret_ready_e), .ret_data(ret_data_e),
        .done_valid(done_valid_e), .done_slot(done_slot_e), .sram_restart(restart_e)
    );

    /* verilator lint_off PINCONNECTEMPTY */

    // CROSSINGS TO CLK_SRAM
    wire        fill_hi_valid_s, fill_hi_ready_s;
    wire        fill_lo_valid_s, fill_lo_ready_s;
    wire [21:0] fill_hi_cmd_s, fill_lo_cmd_s;
    wire        wb_valid_s, wb_ready_s;
    wire [72:0] wb_data_s;
    wire        wb_urgent_s;

    async_fifo #(.WIDTH(22), .DEPTH_LOG2(4)) fill_hi_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine), .wr_valid(fill_hi_valid_e), .wr_ready(fill_hi_ready_e),
        .wr_data(fill_cmd_e), .wr_level(),
        .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_valid(fill_hi_valid_s), .rd_ready(fill_hi_ready_s),
        .rd_data(fill_hi_cmd_s), .rd_level()
    );

    async_fifo #(.WIDTH(22), .DEPTH_LOG2(4)) fill_lo_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine), .wr_valid(fill_lo_valid_e), .wr_ready(fill_lo_ready_e),
        .wr_data(fill_cmd_e), .wr_level(),
        .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_valid(fill_lo_valid_s), .rd_ready(fill_lo_ready_s),
        .rd_data(fill_lo_cmd_s), .rd_level()
    );

    async_fifo #(.WIDTH(73), .DEPTH_LOG2(4)) wb_fifo (
        .wr_clk(clk_engine), .wr_rst(rst_engine), .wr_valid(wb_valid_e), .wr_ready(wb_ready_e),
        .wr_data(wb_data_e), .wr_level(wb_level_e),
        .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_valid(wb_valid_s), .rd_ready(wb_ready_s),
        .rd_data(wb_data_s), .rd_level()
    );

    sync_bit #(.STAGES(2)) urgent_sync (
        .clk(clk_sram), .rst(rst_sram), .d(wb_urgent_e), .q(wb_urgent_s)
    );

    // CROSSINGS TO CLK_ENGINE
    wire        ret_valid_s, ret_ready_s;
    wire [79:0] ret_data_s;
    wire [4:0]  ret_level_s;
    wire        done_valid_s, done_ready_s;
    wire [5:0]  done_slot_s;

    async_fifo #(.WIDTH(80), .DEPTH_LOG2(4)) ret_fifo (
        .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_valid(ret_valid_s), .wr_ready(ret_ready_s),
        .wr_data(ret_data_s), .wr_level(ret_level_s),
        .rd_clk(clk_engine), .rd_rst(rst_engine), .rd_valid(ret_valid_e), .rd_ready(ret_ready_e),
        .rd_data(ret_data_e), .rd_level()
    );

    async_fifo #(.WIDTH(6), .DEPTH_LOG2(4)) done_fifo (
        .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_valid(done_valid_s), .wr_ready(done_ready_s),
        .wr_data(done_slot_s), .wr_level(),
        .rd_clk(clk_engine), .rd_rst(rst_engine), .rd_valid(done_valid_e), .rd_ready(1'b1),
        .rd_data(done_slot_e), .rd_level()
    );

    // Restart notice
    // Every reset of the SRAM side empties the crossings, so it announces
    // itself once afterwards and the engine reissues what it had sent.
    reg  announce;
    wire announce_ready;

    always @(posedge clk_sram) begin
        if (rst_sram_sync)
            announce <= 1'b1;
        else if (announce_ready)
            announce <= 1'b0;
    end

    cdc_handshake #(.WIDTH(1)) restart_notice (
        .src_clk(clk_sram), .src_rst(rst_sram), .src_valid(announce), .src_ready(announce_ready),
        .src_data(1'b1),
        .dst_clk(clk_engine), .dst_rst(rst_engine), .dst_valid(restart_e), .dst_data()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // SRAM SIDE
    wire [18:0] cmd_addr;
    wire        cmd_ce_n, cmd_we_n, cmd_oe_n, cmd_dq_drive;
    wire [35:0] cmd_dq;
    wire [35:0] dq_in;

    ctx_sram controller (
        .clk(clk_sram), .rst(rst_sram_sync),
        .fill_hi_valid(fill_hi_valid_s), .fill_hi_ready(fill_hi_ready_s), .fill_hi_cmd(fill_hi_cmd_s),
        .fill_lo_valid(fill_lo_valid_s), .fill_lo_ready(fill_lo_ready_s), .fill_lo_cmd(fill_lo_cmd_s),
        .wb_valid(wb_valid_s), .wb_ready(wb_ready_s), .wb_data(wb_data_s), .wb_urgent(wb_urgent_s),
        .ret_valid(ret_valid_s), .ret_ready(ret_ready_s), .ret_data(ret_data_s), .ret_level(ret_level_s),
        .done_valid(done_valid_s), .done_ready(done_ready_s), .done_slot(done_slot_s),
        .cmd_addr(cmd_addr), .cmd_ce_n(cmd_ce_n), .cmd_we_n(cmd_we_n), .cmd_dq(cmd_dq),
        .cmd_dq_drive(cmd_dq_drive), .cmd_oe_n(cmd_oe_n), .dq_in(dq_in)
    );

    ctx_sram_io #(.IO_CELLS(IO_CELLS)) pads (
        .clk(clk_sram), .rst(rst_sram_sync), .clk_forward(clk_forward),
        .cmd_addr(cmd_addr), .cmd_ce_n(cmd_ce_n), .cmd_we_n(cmd_we_n), .cmd_dq(cmd_dq),
        .cmd_dq_drive(cmd_dq_drive), .cmd_oe_n(cmd_oe_n), .dq_in(dq_in),
        .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_bw_n(sram_bw_n)
    );

endmodule
