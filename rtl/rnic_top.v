// Four-port gigabit RDMA NIC: pins, clocks and the units between them.
module rnic_top #(
    parameter SCRUB_CONTEXTS = 65536
) (
    input  wire        ref_clk,
    input  wire        board_rst_n,

    input  wire        hrx_clk,
    input  wire [9:0]  hrx_data,
    output wire        htx_clk,
    output wire [9:0]  htx_data,

    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,

    output wire [1:0]  mdc,
    inout  wire [1:0]  mdio,
    output wire [1:0]  phy_rst_n,

    output wire [18:0] sram_a,
    inout  wire [35:0] sram_dq,
    output wire        sram_clk,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire [3:0]  sram_bw_n
);

    // CLOCKS AND RESETS
    wire       eclk_htx_src;
    wire       clk_core, clk_sram, clk_engine;
    wire       pll_lock;
    wire       rst_core, rst_sram, rst_sram_sync, rst_engine, rst_engine_board, rst_link_async;
    wire [3:0] clk_rx;
    wire [3:0] rst_rx;
    wire [3:0] rx_present;
    wire       soft_rst_core, soft_rst_sram, soft_rst_engine, soft_rst_tx_phy, soft_rst_rx_phy;
    wire [3:0] soft_rst_rx;

    clock_reset #(.SRAM_CLOCK_PHASE(0), .SRAM_CLOCK_FINE_PHASE(7)) clocks (
        .ref_clk(ref_clk), .board_rst_n(board_rst_n),
        .eclk_htx_src(eclk_htx_src), .clk_core(clk_core), .clk_sram(clk_sram),
        .clk_engine(clk_engine), .pll_lock(pll_lock),
        .rst_core(rst_core), .rst_sram(rst_sram), .rst_sram_sync(rst_sram_sync), .rst_engine(rst_engine),
        .rst_engine_board(rst_engine_board), .rst_link_async(rst_link_async), .rst_rx(rst_rx),
        .clk_rx(clk_rx), .rx_present(rx_present),
        .soft_reset_core(soft_rst_core), .soft_reset_sram(soft_rst_sram),
        .soft_reset_engine(soft_rst_engine), .soft_reset_rx(soft_rst_rx)
    );

    // ENGINE RESET REPLICAS
    // One flop per unit, so that no single reset net spans the device. Every
    // replica releases exactly one cycle after rst_engine.
    wire rst_engine_link, rst_engine_cache, rst_engine_queues, rst_engine_regs;

    reset_fanout link_reset   (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_link));
    reset_fanout cache_reset  (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_cache));
    reset_fanout queues_reset (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_queues));
    reset_fanout regs_reset   (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_regs));

    // CORE RESET REPLICAS
    // The same for clk_core: one flop for the time counter and registers, one
    // per MAC transmitter, each released one cycle after rst_core.
    wire rst_core_regs;

    reset_fanout core_regs_reset (.clk(clk_core), .rst_source(rst_core), .rst(rst_core_regs));

    assign phy_rst_n = {2{!rst_core}};

    // HOST LINK
    wire         hl_rx_valid, hl_rx_ready, hl_rx_last, hl_rx_ok;
    wire [63:0]  hl_rx_data;
    wire         hl_tx_valid, hl_tx_ready, hl_tx_last;
    wire [63:0]  hl_tx_data;
    wire [119:0] nic_grant;
    wire [35:0]  host_grant;
    wire         host_grant_valid, link_up, link_fresh_evt;
    wire [39:0]  seg_delivered;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  retrain_count, crc_error_count;   // not yet mapped to registers
    /* verilator lint_on UNUSEDSIGNAL */

    host_link host_link (
        .hrx_clk(hrx_clk), .hrx_data(hrx_data), .htx_clk(htx_clk), .htx_data(htx_data),
        .eclk_htx_src(eclk_htx_src), .rst_link_async(rst_link_async),
        .clk_engine(clk_engine), .rst_engine(rst_engine_link),
        .hl_rx_valid(hl_rx_valid), .hl_rx_ready(hl_rx_ready), .hl_rx_data(hl_rx_data),
        .hl_rx_last(hl_rx_last), .hl_rx_ok(hl_rx_ok),
        .hl_tx_valid(hl_tx_valid), .hl_tx_ready(hl_tx_ready), .hl_tx_data(hl_tx_data),
        .hl_tx_last(hl_tx_last),
        .nic_grant(nic_grant), .host_grant(host_grant), .host_grant_valid(host_grant_valid),
        .link_up(link_up), .link_fresh_evt(link_fresh_evt), .seg_delivered(seg_delivered),
        .retrain_count(retrain_count), .crc_error_count(crc_error_count),
        .soft_rst_tx_phy(soft_rst_tx_phy), .soft_rst_rx_phy(soft_rst_rx_phy)
    );

    // CONFIGURATION FROM THE REGISTERS
    wire [191:0] port_mac;
    wire [127:0] port_ip;
    wire [63:0]  port_udp;
    wire [7:0]   first_window, send_idle_limit, recv_idle_limit, coarse_time;
    wire [23:0]  retx_timeout_cycles;
    wire [3:0]   retry_limit;

    // CONTEXT CLIENTS
    // Clients 0..3 are the initiators, 4..7 the target engines, 8 the registers.
    wire [8:0]    op_valid, op_ready;
    wire [26:0]   op_code;
    wire [143:0]  op_target;
    wire [2303:0] op_args;
    wire [3:0]    op_prio;
    wire [8:0]    res_valid;
    wire [3:0]    res_status, res_flags;
    wire [31:0]   res_aux;
    wire [255:0]  res_ctx;
    wire          evt_valid;
    wire [7:0]    evt_code;
    wire [15:0]   evt_index;
    wire [31:0]   evt_detail;
    wire          scrub_done;
    wire          miss_overflow;
    wire [3:0]    miss_peak;

    ctx_cache #(.SCRUB_CONTEXTS(SCRUB_CONTEXTS)) cache (
        .clk_engine(clk_engine), .rst_engine(rst_engine_cache),
        .clk_sram(clk_sram), .rst_sram(rst_sram), .rst_sram_sync(rst_sram_sync), .clk_forward(clk_core),
        .op_valid(op_valid), .op_ready(op_ready), .op_code(op_code), .op_target(op_target),
        .op_args(op_args), .op_prio(op_prio),
        .res_valid(res_valid), .res_status(res_status), .res_flags(res_flags),
        .res_aux(res_aux), .res_ctx(res_ctx),
        .coarse_time(coarse_time), .send_idle_limit(send_idle_limit),
        .recv_idle_limit(recv_idle_limit), .first_window(first_window),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_index(evt_index), .evt_detail(evt_detail),
        .scrub_done(scrub_done), .miss_overflow(miss_overflow), .miss_peak(miss_peak),
        .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_bw_n(sram_bw_n)
    );

    // WORK QUEUES
    wire [3:0]   rb_alloc_valid, rb_alloc_take;
    wire [27:0]  rb_alloc_block;
    wire [31:0]  rb_free_count;
    wire [7:0]   rb_released;
    wire [3:0]   rb_wr_en;
    wire [11:0]  rb_wr_addr;
    wire [63:0]  rb_wr_data;
    wire [3:0]   rb_abort_valid, rb_commit_valid, rb_link_valid, rb_last_valid;
    wire [6:0]   rb_abort_block, rb_commit_block, rb_link_block, rb_link_next, rb_last_block;
    wire [8:0]   rb_commit_len;
    wire [15:0]  rb_commit_sum;
    wire [3:0]   desc_valid, desc_ready, desc_bad, desc_empty;
    wire [63:0]  desc_target;
    wire [59:0]  desc_len;
    wire [127:0] desc_msgid;
    wire [27:0]  desc_first, desc_last;
    wire         reg_valid, reg_ready, reg_write;
    wire [15:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire [7:0]   reg_tag;
    wire         rsp_valid, rsp_ready, rsp_status;
    wire [7:0]   rsp_tag;
    wire [31:0]  rsp_data;
    wire [3:0]   seg_valid, seg_ready, seg_last;
    wire [255:0] seg_data;
    wire         rec_valid, rec_ready, rec_last;
    wire [63:0]  rec_data;
    wire         bad_desc_valid;
    wire [1:0]   bad_desc_port;
    wire [15:0]  bad_desc_target;
    wire [31:0]  bad_desc_msgid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         ingress_drop_evt;   // not mapped to registers
    /* verilator lint_on UNUSEDSIGNAL */

    work_queues work_queues (
        .clk_engine(clk_engine), .rst_engine(rst_engine_queues),
        .hl_rx_valid(hl_rx_valid), .hl_rx_ready(hl_rx_ready), .hl_rx_data(hl_rx_data),
        .hl_rx_last(hl_rx_last), .hl_rx_ok(hl_rx_ok),
        .hl_tx_valid(hl_tx_valid), .hl_tx_ready(hl_tx_ready), .hl_tx_data(hl_tx_data),
        .hl_tx_last(hl_tx_last),
        .nic_grant(nic_grant), .host_grant(host_grant), .host_grant_valid(host_grant_valid),
        .link_fresh_evt(link_fresh_evt),
        .rb_alloc_valid(rb_alloc_valid), .rb_alloc_block(rb_alloc_block), .rb_alloc_take(rb_alloc_take),
        .rb_free_count(rb_free_count), .rb_released(rb_released),
        .rb_wr_en(rb_wr_en), .rb_wr_addr(rb_wr_addr), .rb_wr_data(rb_wr_data),
        .rb_abort_valid(rb_abort_valid), .rb_abort_block(rb_abort_block),
        .rb_commit_valid(rb_commit_valid), .rb_commit_block(rb_commit_block),
        .rb_commit_len(rb_commit_len), .rb_commit_sum(rb_commit_sum),
        .rb_link_valid(rb_link_valid), .rb_link_block(rb_link_block), .rb_link_next(rb_link_next),
        .rb_last_valid(rb_last_valid), .rb_last_block(rb_last_block),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_target(desc_target),
        .desc_len(desc_len), .desc_msgid(desc_msgid), .desc_first(desc_first),
        .desc_last(desc_last), .desc_bad(desc_bad), .desc_empty(desc_empty),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_tag(reg_tag),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_tag(rsp_tag), .rsp_data(rsp_data),
        .rsp_status(rsp_status),
        .seg_valid(seg_valid), .seg_ready(seg_ready), .seg_data(seg_data), .seg_last(seg_last),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_last(rec_last),
        .bad_desc_valid(bad_desc_valid), .bad_desc_port(bad_desc_port),
        .bad_desc_target(bad_desc_target), .bad_desc_msgid(bad_desc_msgid),
        .drop_evt(ingress_drop_evt)
    );

    // PORTS
    wire [127:0] cnt_tx_frames, cnt_rx_frames, cnt_rx_dropped, cnt_rx_fcs_err;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] cnt_acks, cnt_rejects, cnt_drops, cnt_replays, cnt_ignored, cnt_parity;   // not mapped to registers
    wire [127:0] cnt_acks_dropped;                                                          // not mapped to registers
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   cpl_valid, cpl_ready, cpl_status;
    wire [127:0] cpl_msgid;
    wire [63:0]  cpl_target, cpl_len;
    wire [31:0]  cpl_reason;
    wire [3:0]   tgt_evt_valid;
    wire [63:0]  tgt_evt_index;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : ports
            // replay buffer
            /* verilator lint_off UNUSEDSIGNAL */
            wire        rd_en, bt_rd_en, free_valid, free_error;   // free_error is not mapped to registers
            /* verilator lint_on UNUSEDSIGNAL */
            wire [11:0] rd_addr;
            wire [63:0] rd_data;
            wire [6:0]  bt_rd_block, free_block;
            wire [41:0] bt_rd_entry;
            wire        bt_slot_valid, bt_ilink_valid;
            wire [6:0]  bt_slot_block, bt_slot_value, bt_ilink_block, bt_ilink_next;

            // frames between the MAC and the engines
            wire         txi_valid, txi_ready, txi_pay_valid, txi_pay_ready, txi_pay_last;
            wire [47:0]  txi_dst_mac;
            wire [31:0]  txi_dst_ip;
            wire [15:0]  txi_dst_port, txi_sum;
            wire [191:0] txi_thdr;
            wire [10:0]  txi_len;
            wire [63:0]  txi_pay_data;
            wire         txa_valid, txa_ready, txa_pay_valid, txa_pay_ready, txa_pay_last;
            wire [47:0]  txa_dst_mac;
            wire [31:0]  txa_dst_ip;
            wire [15:0]  txa_dst_port, txa_sum;
            wire [191:0] txa_thdr;
            wire [10:0]  txa_len;
            wire [63:0]  txa_pay_data;
            wire         rxa_valid, rxa_ready;
            wire [47:0]  rxa_src_mac;
            wire [31:0]  rxa_src_ip;
            wire [15:0]  rxa_src_port;
            wire [191:0] rxa_thdr;
            wire         rxd_valid, rxd_ready, rxd_pay_valid, rxd_pay_ready, rxd_pay_last;
            wire [47:0]  rxd_src_mac;
            wire [31:0]  rxd_src_ip;
            wire [15:0]  rxd_src_port;
            wire [191:0] rxd_thdr;
            wire [10:0]  rxd_len;
            wire [63:0]  rxd_pay_data;

            wire rst_engine_replay, rst_engine_initiator, rst_engine_target, rst_engine_mac;
            wire rst_core_mac;

            reset_fanout replay_reset    (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_replay));
            reset_fanout initiator_reset (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_initiator));
            reset_fanout target_reset    (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_target));
            reset_fanout mac_reset       (.clk(clk_engine), .rst_source(rst_engine), .rst(rst_engine_mac));
            reset_fanout mac_core_reset  (.clk(clk_core),   .rst_source(rst_core),   .rst(rst_core_mac));

            replay_buffer #(.PORT(port)) replay (
                .clk_engine(clk_engine), .rst_engine(rst_engine_replay),
                .alloc_valid(rb_alloc_valid[port]), .alloc_block(rb_alloc_block[7*port +: 7]),
                .alloc_take(rb_alloc_take[port]),
                .free_valid(free_valid), .free_block(free_block),
                .abort_valid(rb_abort_valid[port]), .abort_block(rb_abort_block),
                .free_count(rb_free_count[8*port +: 8]), .released(rb_released[2*port +: 2]),
                .free_error(free_error),
                .wr_en(rb_wr_en[port]), .wr_addr(rb_wr_addr), .wr_data(rb_wr_data),
                .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
                .bt_commit_valid(rb_commit_valid[port]), .bt_commit_block(rb_commit_block),
                .bt_commit_len(rb_commit_len), .bt_commit_sum(rb_commit_sum),
                .bt_link_valid(rb_link_valid[port]), .bt_link_block(rb_link_block),
                .bt_link_next(rb_link_next),
                .bt_last_valid(rb_last_valid[port]), .bt_last_block(rb_last_block),
                .bt_slot_valid(bt_slot_valid), .bt_slot_block(bt_slot_block), .bt_slot_value(bt_slot_value),
                .bt_ilink_valid(bt_ilink_valid), .bt_ilink_block(bt_ilink_block), .bt_ilink_next(bt_ilink_next),
                .bt_rd_en(bt_rd_en), .bt_rd_block(bt_rd_block), .bt_rd_entry(bt_rd_entry)
            );

            initiator #(.PORT(port)) initiator (
                .clk_engine(clk_engine), .rst_engine(rst_engine_initiator),
                .desc_valid(desc_valid[port]), .desc_ready(desc_ready[port]),
                .desc_target(desc_target[16*port +: 16]), .desc_len(desc_len[15*port +: 15]),
                .desc_msgid(desc_msgid[32*port +: 32]), .desc_first(desc_first[7*port +: 7]),
                .desc_last(desc_last[7*port +: 7]), .desc_bad(desc_bad[port]),
                .desc_empty(desc_empty[port]),
                .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
                .bt_rd_en(bt_rd_en), .bt_rd_block(bt_rd_block), .bt_rd_entry(bt_rd_entry),
                .bt_slot_valid(bt_slot_valid), .bt_slot_block(bt_slot_block), .bt_slot_value(bt_slot_value),
                .bt_ilink_valid(bt_ilink_valid), .bt_ilink_block(bt_ilink_block), .bt_ilink_next(bt_ilink_next),
                .free_valid(free_valid), .free_block(free_block),
                .op_valid(op_valid[port]), .op_ready(op_ready[port]), .op_prio(op_prio[port]),
                .op_code(op_code[3*port +: 3]), .op_target(op_target[16*port +: 16]),
                .op_args(op_args[256*port +: 256]),
                .res_valid(res_valid[port]), .res_status(res_status), .res_flags(res_flags),
                .res_aux(res_aux), .res_ctx(res_ctx),
                .txi_valid(txi_valid), .txi_ready(txi_ready), .txi_dst_mac(txi_dst_mac),
                .txi_dst_ip(txi_dst_ip), .txi_dst_port(txi_dst_port), .txi_thdr(txi_thdr),
                .txi_len(txi_len), .txi_sum(txi_sum),
                .txi_pay_valid(txi_pay_valid), .txi_pay_ready(txi_pay_ready),
                .txi_pay_data(txi_pay_data), .txi_pay_last(txi_pay_last),
                .rxa_valid(rxa_valid), .rxa_ready(rxa_ready), .rxa_src_mac(rxa_src_mac),
                .rxa_src_ip(rxa_src_ip), .rxa_src_port(rxa_src_port), .rxa_thdr(rxa_thdr),
                .retx_timeout_cycles(retx_timeout_cycles), .retry_limit(retry_limit),
                .port_link_up(rx_present[port]), .coarse_time(coarse_time),
                .cpl_valid(cpl_valid[port]), .cpl_ready(cpl_ready[port]),
                .cpl_msgid(cpl_msgid[32*port +: 32]), .cpl_target(cpl_target[16*port +: 16]),
                .cpl_len(cpl_len[16*port +: 16]), .cpl_status(cpl_status[port]),
                .cpl_reason(cpl_reason[8*port +: 8]),
                .cnt_replays(cnt_replays[32*port +: 32]), .cnt_ignored(cnt_ignored[32*port +: 32]),
                .cnt_parity(cnt_parity[32*port +: 32])
            );

            target_engine #(.PORT(port)) target (
                .clk_engine(clk_engine), .rst_engine(rst_engine_target),
                .rxd_valid(rxd_valid), .rxd_ready(rxd_ready), .rxd_src_mac(rxd_src_mac),
                .rxd_src_ip(rxd_src_ip), .rxd_src_port(rxd_src_port), .rxd_thdr(rxd_thdr),
                .rxd_len(rxd_len), .rxd_pay_valid(rxd_pay_valid), .rxd_pay_ready(rxd_pay_ready),
                .rxd_pay_data(rxd_pay_data), .rxd_pay_last(rxd_pay_last),
                .op_valid(op_valid[4+port]), .op_ready(op_ready[4+port]),
                .op_code(op_code[3*(4+port) +: 3]), .op_target(op_target[16*(4+port) +: 16]),
                .op_args(op_args[256*(4+port) +: 256]),
                .res_valid(res_valid[4+port]), .res_status(res_status), .res_flags(res_flags),
                .res_aux(res_aux), .res_ctx(res_ctx), .coarse_time(coarse_time),
                .seg_delivered(seg_delivered[10*port +: 10]),
                .txa_valid(txa_valid), .txa_ready(txa_ready), .txa_dst_mac(txa_dst_mac),
                .txa_dst_ip(txa_dst_ip), .txa_dst_port(txa_dst_port), .txa_thdr(txa_thdr),
                .txa_len(txa_len), .txa_sum(txa_sum),
                .txa_pay_valid(txa_pay_valid), .txa_pay_ready(txa_pay_ready),
                .txa_pay_data(txa_pay_data), .txa_pay_last(txa_pay_last),
                .seg_valid(seg_valid[port]), .seg_ready(seg_ready[port]),
                .seg_data(seg_data[64*port +: 64]), .seg_last(seg_last[port]),
                .drop_evt(tgt_evt_valid[port]), .drop_evt_index(tgt_evt_index[16*port +: 16]),
                .cnt_drops(cnt_drops[32*port +: 32]), .cnt_acks(cnt_acks[32*port +: 32]),
                .cnt_rejects(cnt_rejects[32*port +: 32]),
                .cnt_acks_dropped(cnt_acks_dropped[32*port +: 32])
            );

            mac #(.PORT(port)) mac (
                .clk_core(clk_core), .rst_core(rst_core_mac), .rst_rx(rst_rx[port]),
                .clk_rx_out(clk_rx[port]), .clk_engine(clk_engine), .rst_engine(rst_engine_mac),
                .rgmii_txc(rgmii_txc[port]), .rgmii_tx_ctl(rgmii_tx_ctl[port]),
                .rgmii_txd(rgmii_txd[4*port +: 4]), .rgmii_rxc(rgmii_rxc[port]),
                .rgmii_rx_ctl(rgmii_rx_ctl[port]), .rgmii_rxd(rgmii_rxd[4*port +: 4]),
                .port_mac(port_mac[48*port +: 48]), .port_ip(port_ip[32*port +: 32]),
                .port_udp(port_udp[16*port +: 16]),
                .txi_valid(txi_valid), .txi_ready(txi_ready), .txi_dst_mac(txi_dst_mac),
                .txi_dst_ip(txi_dst_ip), .txi_dst_port(txi_dst_port), .txi_thdr(txi_thdr),
                .txi_len(txi_len), .txi_sum(txi_sum),
                .txi_pay_valid(txi_pay_valid), .txi_pay_ready(txi_pay_ready),
                .txi_pay_data(txi_pay_data), .txi_pay_last(txi_pay_last),
                .txa_valid(txa_valid), .txa_ready(txa_ready), .txa_dst_mac(txa_dst_mac),
                .txa_dst_ip(txa_dst_ip), .txa_dst_port(txa_dst_port), .txa_thdr(txa_thdr),
                .txa_len(txa_len), .txa_sum(txa_sum),
                .txa_pay_valid(txa_pay_valid), .txa_pay_ready(txa_pay_ready),
                .txa_pay_data(txa_pay_data), .txa_pay_last(txa_pay_last),
                .rxa_valid(rxa_valid), .rxa_ready(rxa_ready), .rxa_src_mac(rxa_src_mac),
                .rxa_src_ip(rxa_src_ip), .rxa_src_port(rxa_src_port), .rxa_thdr(rxa_thdr),
                .rxd_valid(rxd_valid), .rxd_ready(rxd_ready), .rxd_src_mac(rxd_src_mac),
                .rxd_src_ip(rxd_src_ip), .rxd_src_port(rxd_src_port), .rxd_thdr(rxd_thdr),
                .rxd_len(rxd_len), .rxd_pay_valid(rxd_pay_valid), .rxd_pay_ready(rxd_pay_ready),
                .rxd_pay_data(rxd_pay_data), .rxd_pay_last(rxd_pay_last),
                .cnt_tx_frames(cnt_tx_frames[32*port +: 32]), .cnt_rx_frames(cnt_rx_frames[32*port +: 32]),
                .cnt_rx_dropped(cnt_rx_dropped[32*port +: 32]), .cnt_rx_fcs_err(cnt_rx_fcs_err[32*port +: 32])
            );
        end
    endgenerate

    // COMPLETIONS, TIME AND REGISTERS
    wire [1:0] mdio_o, mdio_oe, mdio_i;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] lost_count;   // not mapped to registers
    /* verilator lint_on UNUSEDSIGNAL */

    regs_cpl registers (
        .clk_engine(clk_engine), .rst_engine(rst_engine_regs), .rst_config(rst_engine_board),
        .clk_core(clk_core), .rst_core(rst_core_regs),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_tag(reg_tag),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_tag(rsp_tag), .rsp_data(rsp_data),
        .rsp_status(rsp_status),
        .port_mac(port_mac), .port_ip(port_ip), .port_udp(port_udp),
        .first_window(first_window), .retx_timeout_cycles(retx_timeout_cycles),
        .retry_limit(retry_limit), .send_idle_limit(send_idle_limit),
        .recv_idle_limit(recv_idle_limit), .coarse_time(coarse_time),
        .soft_rst_core(soft_rst_core), .soft_rst_sram(soft_rst_sram), .soft_rst_engine(soft_rst_engine),
        .soft_rst_tx_phy(soft_rst_tx_phy), .soft_rst_rx_phy(soft_rst_rx_phy), .soft_rst_rx(soft_rst_rx),
        .pll_lock(pll_lock), .link_up(link_up), .rxc_present(rx_present), .scrub_done(scrub_done),
        .cnt_tx_frames(cnt_tx_frames), .cnt_rx_frames(cnt_rx_frames), .cnt_rx_dropped(cnt_rx_dropped),
        .cnt_rx_fcs_err(cnt_rx_fcs_err), .cnt_acks(cnt_acks), .cnt_rejects(cnt_rejects),
        .cnt_replays(cnt_replays),
        .ctx_op_valid(op_valid[8]), .ctx_op_ready(op_ready[8]), .ctx_op_code(op_code[26:24]),
        .ctx_op_target(op_target[143:128]), .ctx_op_args(op_args[2303:2048]),
        .ctx_res_valid(res_valid[8]), .ctx_res_status(res_status), .ctx_res_ctx(res_ctx),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_msgid(cpl_msgid), .cpl_target(cpl_target),
        .cpl_len(cpl_len), .cpl_status(cpl_status), .cpl_reason(cpl_reason),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_index(evt_index), .evt_detail(evt_detail),
        .bad_desc_valid(bad_desc_valid), .bad_desc_port(bad_desc_port),
        .bad_desc_target(bad_desc_target), .bad_desc_msgid(bad_desc_msgid),
        .link_fresh_evt(link_fresh_evt), .tgt_evt_valid(tgt_evt_valid), .tgt_evt_index(tgt_evt_index),
        .miss_overflow(miss_overflow), .miss_peak(miss_peak),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_last(rec_last),
        .lost_count(lost_count)
    );

    // MDIO PADS
    assign mdio[0] = mdio_oe[0] ? mdio_o[0] : 1'bz;
    assign mdio[1] = mdio_oe[1] ? mdio_o[1] : 1'bz;
    assign mdio_i = mdio;

endmodule
