// Completions, error records, time counter and register map.
module regs_cpl (
    input  wire          clk_engine,
    input  wire          rst_engine,
    input  wire          rst_config,
    input  wire          clk_core,
    input  wire          rst_core,

    // REGISTER BUS
    input  wire          reg_valid,
    output wire          reg_ready,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    input  wire [7:0]    reg_tag,
    output wire          rsp_valid,
    input  wire          rsp_ready,
    output wire [7:0]    rsp_tag,
    output wire [31:0]   rsp_data,
    output wire          rsp_status,

    // CONFIGURATION
    output wire [191:0]  port_mac,
    output wire [127:0]  port_ip,
    output wire [63:0]   port_udp,
    output wire [7:0]    first_window,
    output wire [23:0]   retx_timeout_cycles,
    output wire [3:0]    retry_limit,
    output wire [7:0]    send_idle_limit,
    output wire [7:0]    recv_idle_limit,
    output wire [7:0]    coarse_time,

    // SOFT RESETS
    output wire          soft_rst_core,
    output wire          soft_rst_sram,
    output wire          soft_rst_engine,
    output wire          soft_rst_tx_phy,
    output wire          soft_rst_rx_phy,
    output wire [3:0]    soft_rst_rx,

    // STATUS
    input  wire          pll_lock,
    input  wire          link_up,
    input  wire [3:0]    rxc_present,
    input  wire          scrub_done,

    // COUNTERS
    input  wire [127:0]  cnt_tx_frames,
    input  wire [127:0]  cnt_rx_frames,
    input  wire [127:0]  cnt_rx_dropped,
    input  wire [127:0]  cnt_rx_fcs_err,
    input  wire [127:0]  cnt_acks,
    input  wire [127:0]  cnt_rejects,
    input  wire [127:0]  cnt_replays,

    // CONTEXT CLIENT 8
    output wire          ctx_op_valid,
    input  wire          ctx_op_ready,
    output wire [2:0]    ctx_op_code,
    output wire [15:0]   ctx_op_target,
    output wire [255:0]  ctx_op_args,
    input  wire          ctx_res_valid,
    input  wire [3:0]    ctx_res_status,
    input  wire [255:0]  ctx_res_ctx,

    // MDIO
    output wire [1:0]    mdc,
    output wire [1:0]    mdio_o,
    output wire [1:0]    mdio_oe,
    input  wire [1:0]    mdio_i,

    // COMPLETIONS
    input  wire [3:0]    cpl_valid,
    output wire [3:0]    cpl_ready,
    input  wire [127:0]  cpl_msgid,
    input  wire [63:0]   cpl_target,
    input  wire [63:0]   cpl_len,
    input  wire [3:0]    cpl_status,
    input  wire [31:0]   cpl_reason,

    // EVENTS
    input  wire          evt_valid,
    input  wire [7:0]    evt_code,
    input  wire [15:0]   evt_index,
    input  wire [31:0]   evt_detail,
    input  wire          bad_desc_valid,
    input  wire [1:0]    bad_desc_port,
    input  wire [15:0]   bad_desc_target,
    input  wire [31:0]   bad_desc_msgid,
    input  wire          link_fresh_evt,
    input  wire [3:0]    tgt_evt_valid,
    input  wire [63:0]   tgt_evt_index,

    // MISS QUEUE
    input  wire          miss_overflow,
    input  wire [3:0]    miss_peak,

    // RECORDS TO THE WORK QUEUES
    output reg           rec_valid,
    input  wire          rec_ready,
    output reg  [63:0]   rec_data,
    output reg           rec_last,
    output wire [31:0]   lost_count
);

    // STATUS SYNCHRONIZERS
    wire       pll_lock_sync;
    wire [3:0] rxc_sync;

    sync_bit #(.STAGES(2)) pll_lock_synchronizer (
        .clk(clk_engine), .rst(1'b0), .d(pll_lock), .q(pll_lock_sync)
    );

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_rxc
            sync_bit #(.STAGES(2)) rxc_synchronizer (
                .clk(clk_engine), .rst(1'b0), .d(rxc_present[n]), .q(rxc_sync[n])
            );
        end
    endgenerate

    // TIME
    wire        set_valid;
    wire        set_ready;
    wire [47:0] set_seconds;
    wire [26:0] set_cycles;
    wire [47:0] time_seconds;
    wire [26:0] time_cycles;
    wire        time_parity;

    reg_time time_counter (
        .clk_core(clk_core), .rst_core(rst_core),
        .clk_engine(clk_engine), .rst_engine(rst_engine),
        .set_valid(set_valid), .set_ready(set_ready),
        .set_seconds(set_seconds), .set_cycles(set_cycles),
        .seconds(time_seconds), .cycles(time_cycles), .set_parity(time_parity)
    );

    // COMPLETIONS
    wire         cpl_pkt_valid;
    wire         cpl_pkt_ready;
    wire [63:0]  cpl_pkt_data;
    wire         cpl_pkt_last;
    wire [2:0]   count_index;
    wire [31:0]  count_value;
    wire         count_valid;

    cpl_collect collect (
        .clk(clk_engine), .rst(rst_engine),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_msgid(cpl_msgid),
        .cpl_target(cpl_target), .cpl_len(cpl_len), .cpl_status(cpl_status),
        .cpl_reason(cpl_reason),
        .time_seconds(time_seconds), .time_cycles(time_cycles),
        .pkt_valid(cpl_pkt_valid), .pkt_ready(cpl_pkt_ready),
        .pkt_data(cpl_pkt_data), .pkt_last(cpl_pkt_last),
        .count_index(count_index), .count_value(count_value), .count_valid(count_valid)
    );

    // ERROR LOG
    wire        err_pkt_valid;
    wire        err_pkt_ready;
    wire [63:0] err_pkt_data;
    wire        err_pkt_last;
    wire [31:0] err_count;
    wire [31:0] ecc_corrected;
    wire [31:0] ecc_uncorrectable;

    cpl_errlog errlog (
        .clk(clk_engine), .rst(rst_engine),
        .cache_evt_valid(evt_valid), .cache_evt_code(evt_code),
        .cache_evt_index(evt_index), .cache_evt_detail(evt_detail),
        .bad_desc_valid(bad_desc_valid), .bad_desc_port(bad_desc_port),
        .bad_desc_target(bad_desc_target), .bad_desc_msgid(bad_desc_msgid),
        .link_fresh_evt(link_fresh_evt), .rxc_present(rxc_sync),
        .tgt_evt_valid(tgt_evt_valid), .tgt_evt_index(tgt_evt_index),
        .miss_overflow(miss_overflow),
        .time_seconds(time_seconds[31:0]), .time_cycles(time_cycles),
        .pkt_valid(err_pkt_valid), .pkt_ready(err_pkt_ready),
        .pkt_data(err_pkt_data), .pkt_last(err_pkt_last),
        .err_count(err_count), .ecc_corrected(ecc_corrected),
        .ecc_uncorrectable(ecc_uncorrectable), .lost_count(lost_count)
    );

    // RECORD MERGE
    // The two record sources alternate at packet boundaries.
    reg  busy;
    reg  current;      // 0 completion, 1 error record
    reg  favour_error;
    reg  skid_valid;

    wire pick       = err_pkt_valid && (favour_error || !cpl_pkt_valid);
    wire pick_valid = cpl_pkt_valid || err_pkt_valid;
    wire selected   = busy ? current : pick;

    wire        merge_valid = busy ? (current ? err_pkt_valid : cpl_pkt_valid) : pick_valid;
    wire [63:0] merge_data  = selected ? err_pkt_data : cpl_pkt_data;
    wire        merge_last  = selected ? err_pkt_last : cpl_pkt_last;
    wire        merge_take  = merge_valid && !skid_valid;

    assign cpl_pkt_ready = merge_take && !selected;
    assign err_pkt_ready = merge_take && selected;

    always @(posedge clk_engine) begin
        if (rst_engine) begin
            busy         <= 1'b0;
            current      <= 1'b0;
            favour_error <= 1'b0;
        end else if (!busy && merge_take) begin
            current      <= pick;
            favour_error <= !pick;
            busy         <= !merge_last;
        end else if (busy && merge_take && merge_last) begin
            busy <= 1'b0;
        end
    end

    // RECORD OUTPUT
    // Records leave from flops through a two-entry skid buffer, so rec_ready
    // from the egress pick only reaches the output and skid registers.
    reg  [64:0] skid_word;
    wire        output_load = !rec_valid || rec_ready;

    always @(posedge clk_engine) begin
        if (rst_engine) begin
            rec_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_load) begin
            rec_valid  <= skid_valid || merge_take;
            skid_valid <= 1'b0;
        end else if (merge_take) begin
            skid_valid <= 1'b1;
        end
        if (!skid_valid)
            skid_word <= {merge_last, merge_data};
        if (output_load)
            {rec_last, rec_data} <= skid_valid ? skid_word : {merge_last, merge_data};
    end

    // REGISTERS
    wire        mdio_start;
    wire [27:0] mdio_command;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire [8:0]  soft_reset;

    reg_file registers (
        .clk(clk_engine), .rst(rst_engine), .rst_config(rst_config),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write),
        .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_tag(reg_tag),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_tag(rsp_tag),
        .rsp_data(rsp_data), .rsp_status(rsp_status),
        .port_mac(port_mac), .port_ip(port_ip), .port_udp(port_udp),
        .first_window(first_window), .retx_timeout_cycles(retx_timeout_cycles),
        .retry_limit(retry_limit), .send_idle_limit(send_idle_limit),
        .recv_idle_limit(recv_idle_limit), .coarse_time(coarse_time),
        .soft_reset(soft_reset),
        .pll_lock(pll_lock_sync), .link_up(link_up), .rxc_present(rxc_sync),
        .scrub_done(scrub_done),
        .port_counters({cnt_replays[127:96], cnt_rejects[127:96], cnt_acks[127:96],
                        cnt_rx_fcs_err[127:96], cnt_rx_dropped[127:96],
                        cnt_rx_frames[127:96], cnt_tx_frames[127:96],
                        cnt_replays[95:64], cnt_rejects[95:64], cnt_acks[95:64],
                        cnt_rx_fcs_err[95:64], cnt_rx_dropped[95:64],
                        cnt_rx_frames[95:64], cnt_tx_frames[95:64],
                        cnt_replays[63:32], cnt_rejects[63:32], cnt_acks[63:32],
                        cnt_rx_fcs_err[63:32], cnt_rx_dropped[63:32],
                        cnt_rx_frames[63:32], cnt_tx_frames[63:32],
                        cnt_replays[31:0], cnt_rejects[31:0], cnt_acks[31:0],
                        cnt_rx_fcs_err[31:0], cnt_rx_dropped[31:0],
                        cnt_rx_frames[31:0], cnt_tx_frames[31:0]}),
        .count_index(count_index), .count_value(count_value), .count_valid(count_valid),
        .err_count(err_count), .ecc_corrected(ecc_corrected),
        .ecc_uncorrectable(ecc_uncorrectable),
        .miss_overflow(miss_overflow), .miss_peak(miss_peak),
        .time_seconds(time_seconds), .time_cycles(time_cycles), .time_parity(time_parity),
        .set_valid(set_valid), .set_ready(set_ready),
        .set_seconds(set_seconds), .set_cycles(set_cycles),
        .ctx_op_valid(ctx_op_valid), .ctx_op_ready(ctx_op_ready), .ctx_op_code(ctx_op_code),
        .ctx_op_target(ctx_op_target), .ctx_op_args(ctx_op_args),
        .ctx_res_valid(ctx_res_valid), .ctx_res_status(ctx_res_status),
        .ctx_res_ctx(ctx_res_ctx),
        .mdio_start(mdio_start), .mdio_command(mdio_command),
        .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data)
    );

    assign soft_rst_core   = soft_reset[0];
    assign soft_rst_sram   = soft_reset[1];
    assign soft_rst_engine = soft_reset[2];
    assign soft_rst_tx_phy = soft_reset[3];
    assign soft_rst_rx_phy = soft_reset[4];
    assign soft_rst_rx     = soft_reset[8:5];

    // MDIO
    reg_mdio mdio (
        .clk(clk_engine), .rst(rst_engine),
        .start(mdio_start), .bus(mdio_command[27]), .read(mdio_command[26]),
        .phy(mdio_command[25:21]), .reg_index(mdio_command[20:16]),
        .write_data(mdio_command[15:0]),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i)
    );

endmodule
