// RGMII MAC with UDP/IPv4 framing, checksums and frame FIFOs for one port.
// rst_core, rst_engine, rst_rx and the receive FIFO flush are also sampled as
// data, on purpose, to drop or rewind a frame cut by a reset.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off SYNCASYNCNET */
module mac #(
    parameter PORT = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         rst_rx,
    output wire         clk_rx_out,
    input  wire         clk_engine,
    input  wire         rst_engine,

    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    input  wire         rgmii_rxc,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,

    input  wire [47:0]  port_mac,
    input  wire [31:0]  port_ip,
    input  wire [15:0]  port_udp,

    input  wire         txi_valid,
    output wire         txi_ready,
    input  wire [47:0]  txi_dst_mac,
    input  wire [31:0]  txi_dst_ip,
    input  wire [15:0]  txi_dst_port,
    input  wire [191:0] txi_thdr,
    input  wire [10:0]  txi_len,
    input  wire [15:0]  txi_sum,
    input  wire         txi_pay_valid,
    output wire         txi_pay_ready,
    input  wire [63:0]  txi_pay_data,
    input  wire         txi_pay_last,

    input  wire         txa_valid,
    output wire         txa_ready,
    input  wire [47:0]  txa_dst_mac,
    input  wire [31:0]  txa_dst_ip,
    input  wire [15:0]  txa_dst_port,
    input  wire [191:0] txa_thdr,
    input  wire [10:0]  txa_len,
    input  wire [15:0]  txa_sum,
    input  wire         txa_pay_valid,
    output wire         txa_pay_ready,
    input  wire [63:0]  txa_pay_data,
    input  wire         txa_pay_last,

    output wire         rxa_valid,
    input  wire         rxa_ready,
    output wire [47:0]  rxa_src_mac,
    output wire [31:0]  rxa_src_ip,
    output wire [15:0]  rxa_src_port,
    output wire [191:0] rxa_thdr,

    output wire         rxd_valid,
    input  wire         rxd_ready,
    output wire [47:0]  rxd_src_mac,
    output wire [31:0]  rxd_src_ip,
    output wire [15:0]  rxd_src_port,
    output wire [191:0] rxd_thdr,
    output wire [10:0]  rxd_len,
    output wire         rxd_pay_valid,
    input  wire         rxd_pay_ready,
    output wire [63:0]  rxd_pay_data,
    output wire         rxd_pay_last,

    output wire [31:0]  cnt_tx_frames,
    output reg  [31:0]  cnt_rx_frames,
    output reg  [31:0]  cnt_rx_dropped,
    output reg  [31:0]  cnt_rx_fcs_err
);

    wire clk_rx = rgmii_rxc;


    assign clk_rx_out = clk_rx;

    // TRANSMIT FRAME BUILD
    wire        build_valid;
    wire        build_ready;
    wire [67:0] build_data;
    wire        build_control;
    wire        build_up;
    reg         data_room;
    reg         control_room;

    wire core_reset;

    sync_bit #(.STAGES(2)) core_reset_sync (.clk(clk_engine), .rst(rst_engine), .d(rst_core), .q(core_reset));

    mac_tx_frame frame_build (
        .clk(clk_engine), .rst(rst_engine),
        .port_mac(port_mac), .port_ip(port_ip), .port_udp(port_udp), .core_reset(core_reset),
        .txi_valid(txi_valid), .txi_ready(txi_ready), .txi_dst_mac(txi_dst_mac),
        .txi_dst_ip(txi_dst_ip), .txi_dst_port(txi_dst_port), .txi_thdr(txi_thdr),
        .txi_len(txi_len), .txi_sum(txi_sum), .txi_pay_valid(txi_pay_valid),
        .txi_pay_ready(txi_pay_ready), .txi_pay_data(txi_pay_data), .txi_pay_last(txi_pay_last),
        .txa_valid(txa_valid), .txa_ready(txa_ready), .txa_dst_mac(txa_dst_mac),
        .txa_dst_ip(txa_dst_ip), .txa_dst_port(txa_dst_port), .txa_thdr(txa_thdr),
        .txa_len(txa_len), .txa_sum(txa_sum), .txa_pay_valid(txa_pay_valid),
        .txa_pay_ready(txa_pay_ready), .txa_pay_data(txa_pay_data), .txa_pay_last(txa_pay_last),
        .fifo_valid(build_valid), .fifo_ready(build_ready), .fifo_data(build_data), .fifo_control(build_control),
        .fifo_up(build_up), .data_room(data_room), .control_room(control_room),
        .cnt_tx_frames(cnt_tx_frames)
    );

    // TRANSMIT FIFO
    // Frames cross to clk_core through a 68 x 512 FIFO whose Gray-coded
    // pointer is published only once a frame may start, so the sequencer
    // starts whenever an entry is visible.
    reg         serial_valid;
    wire        serial_ready;
    reg  [67:0] serial_data;

    function [9:0] to_gray;
        input [9:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // Each binary bit is the XOR of the Gray bits above it, written as a
    // reduction so that synthesis builds a tree and not a chain.
    function [9:0] from_gray;
        input [9:0] gray;
        integer k;
        begin
            for (k = 0; k < 10; k = k + 1)
                from_gray[k] = ^(gray >> k);
        end
    endfunction

    // Both sides reset together. A reset on either side reaches the other
    // with asynchronous assertion, and the write side is released last.
    wire txf_rd_peer_rst;
    wire txf_wr_peer_rst;
    wire txf_rd_rst = rst_core | txf_rd_peer_rst;
    wire txf_wr_rst = rst_engine | txf_wr_peer_rst;

    reset_sync txf_rd_peer_sync (.clk(clk_core),   .rst_async(rst_engine), .rst(txf_rd_peer_rst));
    reset_sync txf_wr_peer_sync (.clk(clk_engine), .rst_async(txf_rd_rst), .rst(txf_wr_peer_rst));

    // A frame is released once its 12th entry (the headers and 24 payload
    // bytes) or its last entry is written, and from then on entry by entry.
    // The FIFO fills at 5.3 Gb/s against 1 Gb/s on the wire, so a source that
    // keeps streaming cannot underrun it. The published pointer steps by one
    // entry a cycle, so its Gray code changes one bit at a time.
    localparam [3:0] START_ENTRY = 4'd11;

    reg  [9:0]  txf_wr_bin;
    reg  [9:0]  txf_release;      // entries below it may be shown
    reg  [9:0]  txf_publish_bin;
    reg  [9:0]  txf_publish_gray;
    reg         txf_open;         // frame released, later entries follow at once
    reg  [3:0]  txf_held;         // entries of the frame not yet released
    reg  [9:0]  txf_rd_seen;
    reg  [9:0]  txf_rd_bin;
    reg  [9:0]  txf_rd_gray;
    reg         txf_next_valid;
    wire [67:0] txf_next_data;
    (* async_reg = "true" *) reg [9:0] txf_rd_gray_meta, txf_rd_gray_sync;
    (* async_reg = "true" *) reg [9:0] txf_wr_gray_meta, txf_wr_gray_sync;

    wire [9:0]  txf_wr_next = txf_wr_bin + 10'd1;
    wire [9:0]  txf_used    = txf_wr_bin - txf_rd_seen;
    wire        txf_push    = build_valid && build_ready && !build_control;
    wire        txf_due     = txf_open || build_data[67] || txf_held == START_ENTRY;

    assign build_up    = !txf_wr_rst;
    assign build_ready = !txf_wr_rst;

    always @(posedge clk_engine or posedge txf_wr_rst) begin
        if (txf_wr_rst) begin
            txf_wr_bin       <= 10'd0;
            txf_release      <= 10'd0;
            txf_publish_bin  <= 10'd0;
            txf_publish_gray <= 10'd0;
            txf_open         <= 1'b0;
            txf_held         <= 4'd0;
            txf_rd_gray_meta <= 10'd0;
            txf_rd_gray_sync <= 10'd0;
            txf_rd_seen      <= 10'd0;
            data_room        <= 1'b0;
        end else begin
            if (txf_push) begin
                txf_wr_bin <= txf_wr_next;
                if (txf_due)
                    txf_release <= txf_wr_next;
                txf_open <= txf_due && !build_data[67];
                txf_held <= (build_data[67] || txf_due) ? 4'd0 : txf_held + 4'd1;
            end

            if (txf_publish_bin != txf_release) begin
                txf_publish_bin  <= txf_publish_bin + 10'd1;
                txf_publish_gray <= to_gray(txf_publish_bin + 10'd1);
            end

            txf_rd_gray_meta <= txf_rd_gray;
            txf_rd_gray_sync <= txf_rd_gray_meta;
            txf_rd_seen      <= from_gray(txf_rd_gray_sync);

            // A data frame is taken only with room for 169 entries (the
            // longest frame) and two more, because the count lags the builder
            // by its stage and this register. The FIFO therefore never fills
            // under a frame, and the builder needs no full flag.
            data_room        <= txf_used <= 10'd341;
        end
    end

    // The RAM output register holds the next entry and serial_data the
    // current one, so the byte selection starts at a flop. The next entry is
    // fetched only into an empty slot, which keeps the sequencer's pop out of
    // the RAM enable. The sequencer spends two cycles or more on every entry
    // but a frame's last, so the slot is refilled in time. The read side
    // compares Gray codes, which needs no conversion.
    wire txf_pop   = serial_valid && serial_ready;
    wire txf_move  = txf_next_valid && (!serial_valid || txf_pop);
    wire txf_fetch = (txf_rd_gray != txf_wr_gray_sync) && !txf_next_valid && !txf_rd_rst;

    always @(posedge clk_core or posedge txf_rd_rst) begin
        if (txf_rd_rst) begin
            txf_rd_bin       <= 10'd0;
            txf_rd_gray      <= 10'd0;
            txf_wr_gray_meta <= 10'd0;
            txf_wr_gray_sync <= 10'd0;
            txf_next_valid   <= 1'b0;
            serial_valid     <= 1'b0;
        end else begin
            if (txf_fetch) begin
                txf_rd_bin  <= txf_rd_bin + 10'd1;
                txf_rd_gray <= to_gray(txf_rd_bin + 10'd1);
            end
            txf_wr_gray_meta <= txf_publish_gray;
            txf_wr_gray_sync <= txf_wr_gray_meta;
            txf_next_valid   <= txf_fetch || (txf_next_valid && !txf_move);
            serial_valid     <= txf_move || (serial_valid && !txf_pop);
        end
    end

    always @(posedge clk_core) begin
        if (txf_move)
            serial_data <= txf_next_data;
    end

    ram_sdp #(.WIDTH(68), .DEPTH_LOG2(9), .OLD_DATA_ON_COLLISION(0)) frame_memory (
        .wr_clk(clk_engine), .wr_en(txf_push), .wr_addr(txf_wr_bin[8:0]), .wr_data(build_data),
        .rd_clk(clk_core), .rd_en(txf_fetch), .rd_addr(txf_rd_bin[8:0]), .rd_data(txf_next_data)
    );

    // CONTROL QUEUE
    // Acks and rejects, and any other frame of up to nine entries, cross in a
    // 68 x 32 queue of their own. The frame count is published once a frame's
    // last entry is written, so clk_core only ever sees whole frames. It steps
    // by one per frame, so its Gray code changes one bit at a time.
    localparam [5:0] CONTROL_LIMIT = 6'd21;   // 32 entries less a frame of nine and two of lag

    reg         control_valid;
    wire        control_ready;
    reg  [67:0] control_data;

    reg  [5:0]  ctl_wr_bin;
    reg  [2:0]  ctl_frames_bin;
    reg  [2:0]  ctl_frames_gray;
    reg  [5:0]  ctl_rd_seen;
    reg  [5:0]  ctl_rd_bin;
    reg  [5:0]  ctl_rd_gray;
    reg  [2:0]  ctl_taken_bin;
    reg  [2:0]  ctl_taken_gray;
    reg         ctl_next_valid;
    reg  [67:0] ctl_next_data;
    wire [67:0] ctl_rd_data;
    (* async_reg = "true" *) reg [5:0] ctl_rd_gray_meta, ctl_rd_gray_sync;
    (* async_reg = "true" *) reg [2:0] ctl_frames_meta, ctl_frames_sync;

    wire        ctl_push = build_valid && build_ready && build_control;
    wire [5:0]  ctl_used = ctl_wr_bin - ctl_rd_seen;
    wire [5:0]  ctl_rd_seen_next;
    wire [2:0]  ctl_frames_next = ctl_frames_bin + 3'd1;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : ctl_rd_convert
            assign ctl_rd_seen_next[g] = ^(ctl_rd_gray_sync >> g);
        end
    endgenerate

    always @(posedge clk_engine or posedge txf_wr_rst) begin
        if (txf_wr_rst) begin
            ctl_wr_bin       <= 6'd0;
            ctl_frames_bin   <= 3'd0;
            ctl_frames_gray  <= 3'd0;
            ctl_rd_gray_meta <= 6'd0;
            ctl_rd_gray_sync <= 6'd0;
            ctl_rd_seen      <= 6'd0;
            control_room     <= 1'b0;
        end else begin
            if (ctl_push) begin
                ctl_wr_bin <= ctl_wr_bin + 6'd1;
                if (build_data[67]) begin
                    ctl_frames_bin  <= ctl_frames_next;
                    ctl_frames_gray <= ctl_frames_next ^ (ctl_frames_next >> 1);
                end
            end

            ctl_rd_gray_meta <= ctl_rd_gray;
            ctl_rd_gray_sync <= ctl_rd_gray_meta;
            ctl_rd_seen      <= ctl_rd_seen_next;
            control_room     <= ctl_used <= CONTROL_LIMIT;
        end
    end

    // The read side mirrors the transmit FIFO, with the next entry in
    // ctl_next_data and the current one in control_data. Entries are fetched
    // while a published frame has some left, and the fetch of a last entry
    // counts the frame as taken.
    wire ctl_pop   = control_valid && control_ready;
    wire ctl_move  = ctl_next_valid && (!control_valid || ctl_pop);
    wire ctl_fetch = (ctl_taken_gray != ctl_frames_sync) && !ctl_next_valid && !txf_rd_rst;
    wire [5:0] ctl_rd_next    = ctl_rd_bin + 6'd1;
    wire [2:0] ctl_taken_next = ctl_taken_bin + 3'd1;

    always @(posedge clk_core or posedge txf_rd_rst) begin
        if (txf_rd_rst) begin
            ctl_rd_bin      <= 6'd0;
            ctl_rd_gray     <= 6'd0;
            ctl_taken_bin   <= 3'd0;
            ctl_taken_gray  <= 3'd0;
            ctl_frames_meta <= 3'd0;
            ctl_frames_sync <= 3'd0;
            ctl_next_valid  <= 1'b0;
            control_valid   <= 1'b0;
        end else begin
            if (ctl_fetch) begin
                ctl_rd_bin  <= ctl_rd_next;
                ctl_rd_gray <= ctl_rd_next ^ (ctl_rd_next >> 1);
                if (ctl_rd_data[67]) begin
                    ctl_taken_bin  <= ctl_taken_next;
                    ctl_taken_gray <= ctl_taken_next ^ (ctl_taken_next >> 1);
                end
            end
            ctl_frames_meta <= ctl_frames_gray;
            ctl_frames_sync <= ctl_frames_meta;
            ctl_next_valid  <= ctl_fetch || (ctl_next_valid && !ctl_move);
            control_valid   <= ctl_move || (control_valid && !ctl_pop);
        end
    end

    always @(posedge clk_core) begin
        if (ctl_fetch)
            ctl_next_data <= ctl_rd_data;
        if (ctl_move)
            control_data <= ctl_next_data;
    end

    ram_sdp_lut #(.WIDTH(68), .DEPTH_LOG2(5)) control_memory (
        .clk(clk_engine), .wr_en(ctl_push), .wr_addr(ctl_wr_bin[4:0]), .wr_data(build_data),
        .rd_addr(ctl_rd_bin[4:0]), .rd_data(ctl_rd_data)
    );

    // TRANSMIT SEQUENCER
    wire [7:0] tx_byte;
    wire       tx_en;
    wire       tx_er;

    wire engine_reset_held;
    wire engine_reset;

    reset_sync engine_reset_hold (.clk(clk_core), .rst_async(rst_engine), .rst(engine_reset_held));
    sync_bit #(.STAGES(2)) engine_reset_sync (.clk(clk_core), .rst(rst_core), .d(engine_reset_held), .q(engine_reset));

    mac_tx_serial serial (
        .clk(clk_core), .rst(rst_core), .flush(engine_reset),
        .fifo_valid(serial_valid), .fifo_ready(serial_ready), .fifo_data(serial_data),
        .control_valid(control_valid), .control_ready(control_ready), .control_data(control_data),
        .tx_byte(tx_byte), .tx_en(tx_en), .tx_er(tx_er)
    );

    // RGMII TRANSMIT
    // TXC leaves through the same ODDRX1F path as the data, edge aligned,
    // and the PHY adds the clock delay (RGMII-ID).
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : txd_out
            ODDRX1F txd_ddr (.D0(tx_byte[i]), .D1(tx_byte[i + 4]), .SCLK(clk_core), .RST(1'b0), .Q(rgmii_txd[i]));
        end
    endgenerate

    ODDRX1F tx_ctl_ddr (.D0(tx_en), .D1(tx_en ^ tx_er), .SCLK(clk_core), .RST(1'b0), .Q(rgmii_tx_ctl));
    ODDRX1F txc_ddr    (.D0(1'b1),  .D1(1'b0),          .SCLK(clk_core), .RST(1'b0), .Q(rgmii_txc));

    // RGMII RECEIVE
    wire [3:0] rxd_rise;
    wire [3:0] rxd_fall;
    wire       ctl_rise;
    wire       ctl_fall;

    // RXC reaches the IDDRX1F through the primary clock network, so each data
    // pin is delayed to match it (SCLK_CENTERED) or the capture misses hold.
    wire [3:0] rxd_delayed;
    wire       rx_ctl_delayed;

    generate
        for (i = 0; i < 4; i = i + 1) begin : rxd_in
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) rxd_delay (.A(rgmii_rxd[i]), .Z(rxd_delayed[i]));
            IDDRX1F rxd_ddr (.D(rxd_delayed[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
        end
    endgenerate

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) rx_ctl_delay (.A(rgmii_rx_ctl), .Z(rx_ctl_delayed));
    IDDRX1F rx_ctl_ddr (.D(rx_ctl_delayed), .SCLK(clk_rx), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

    reg [7:0] rx_byte;
    reg       rx_dv;
    reg       rx_er;

    always @(posedge clk_rx) begin
        rx_byte <= {rxd_fall, rxd_rise};
        rx_dv   <= ctl_rise;
        rx_er   <= ctl_rise ^ ctl_fall;
    end

    // CONFIGURATION INTO clk_rx
    wire        cfg_update;
    wire [95:0] cfg_data;
    reg  [95:0] cfg_held;
    reg         cfg_valid;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        cfg_src_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_handshake #(.WIDTH(96)) cfg_cross (
        .src_clk(clk_engine), .src_rst(rst_engine), .src_valid(1'b1), .src_ready(cfg_src_ready),
        .src_data({port_mac, port_ip, port_udp}),
        .dst_clk(clk_rx), .dst_rst(rst_rx), .dst_valid(cfg_update), .dst_data(cfg_data)
    );

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx)
            cfg_valid <= 1'b0;
        else if (cfg_update)
            cfg_valid <= 1'b1;
    end

    always @(posedge clk_rx) begin
        if (cfg_update)
            cfg_held <= cfg_data;
    end

    // RECEIVE PARSER
    wire        rx_wr_en;
    wire [63:0] rx_wr_data;
    wire        rx_commit;
    wire        rx_rewind;
    wire [9:0]  rx_wr_free;
    wire        rx_wr_blocked;
    wire        evt_good;
    wire        evt_drop;
    wire        evt_fcs;

    mac_rx_parse parse (
        .clk(clk_rx), .rst(rst_rx),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er),
        .cfg_valid(cfg_valid), .cfg_mac(cfg_held[95:48]), .cfg_ip(cfg_held[47:16]), .cfg_udp(cfg_held[15:0]),
        .wr_en(rx_wr_en), .wr_data(rx_wr_data), .commit(rx_commit), .rewind(rx_rewind),
        .wr_free(rx_wr_free), .wr_blocked(rx_wr_blocked),
        .evt_good(evt_good), .evt_drop(evt_drop), .evt_fcs(evt_fcs)
    );

    // RECEIVE FIFO
    wire [9:0]  rx_visible;
    wire        rx_rd_en;
    wire [63:0] rx_rd_data;
    wire        rx_flush_request;
    wire        rx_flush;

    mac_rx_fifo rx_fifo (
        .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_en(rx_wr_en), .wr_data(rx_wr_data),
        .commit(rx_commit), .rewind(rx_rewind), .wr_free(rx_wr_free), .wr_blocked(rx_wr_blocked),
        .rd_clk(clk_engine), .rd_rst(rst_engine), .rd_visible(rx_visible), .rd_en(rx_rd_en),
        .rd_data(rx_rd_data), .flush_request(rx_flush_request), .flush(rx_flush)
    );

    // RECEIVE SPLIT
    wire [47:0]  rx_src_mac;
    wire [31:0]  rx_src_ip;
    wire [15:0]  rx_src_port;
    wire [191:0] rx_thdr;

    mac_rx_split split (
        .clk(clk_engine), .rst(rst_engine),
        .fifo_visible(rx_visible), .fifo_rd_en(rx_rd_en), .fifo_rd_data(rx_rd_data),
        .flush_request(rx_flush_request), .flush(rx_flush),
        .rxa_valid(rxa_valid), .rxa_ready(rxa_ready), .rxd_valid(rxd_valid), .rxd_ready(rxd_ready),
        .rx_src_mac(rx_src_mac), .rx_src_ip(rx_src_ip), .rx_src_port(rx_src_port),
        .rx_thdr(rx_thdr), .rx_len(rxd_len),
        .rxd_pay_valid(rxd_pay_valid), .rxd_pay_ready(rxd_pay_ready), .rxd_pay_data(rxd_pay_data),
        .rxd_pay_last(rxd_pay_last)
    );

    assign rxa_src_mac  = rx_src_mac;
    assign rxa_src_ip   = rx_src_ip;
    assign rxa_src_port = rx_src_port;
    assign rxa_thdr     = rx_thdr;
    assign rxd_src_mac  = rx_src_mac;
    assign rxd_src_ip   = rx_src_ip;
    assign rxd_src_port = rx_src_port;
    assign rxd_thdr     = rx_thdr;

    // RECEIVE COUNTERS
    // Frame outcomes are batched in clk_rx and added in clk_engine, so the
    // counters survive a receive reset.
    reg  [3:0]  pending_good;
    reg  [3:0]  pending_drop;
    reg  [3:0]  pending_fcs;
    wire        counts_ready;
    wire        counts_take = counts_ready && (pending_good != 4'd0 || pending_drop != 4'd0 || pending_fcs != 4'd0);
    wire        counts_update;
    wire [11:0] counts;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            pending_good <= 4'd0;
            pending_drop <= 4'd0;
            pending_fcs  <= 4'd0;
        end else begin
            pending_good <= (counts_take ? 4'd0 : pending_good) + {3'd0, evt_good};
            pending_drop <= (counts_take ? 4'd0 : pending_drop) + {3'd0, evt_drop};
            pending_fcs  <= (counts_take ? 4'd0 : pending_fcs)  + {3'd0, evt_fcs};
        end
    end

    cdc_handshake #(.WIDTH(12)) count_cross (
        .src_clk(clk_rx), .src_rst(rst_rx), .src_valid(counts_take), .src_ready(counts_ready),
        .src_data({pending_good, pending_drop, pending_fcs}),
        .dst_clk(clk_engine), .dst_rst(rst_engine), .dst_valid(counts_update), .dst_data(counts)
    );

    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            cnt_rx_frames  <= 32'd0;
            cnt_rx_dropped <= 32'd0;
            cnt_rx_fcs_err <= 32'd0;
        end else if (counts_update) begin
            cnt_rx_frames  <= cnt_rx_frames  + {28'd0, counts[11:8]};
            cnt_rx_dropped <= cnt_rx_dropped + {28'd0, counts[7:4]};
            cnt_rx_fcs_err <= cnt_rx_fcs_err + {28'd0, counts[3:0]};
        end
    end

    /* verilator lint_on SYNCASYNCNET */

endmodule
