// Host link fabric logic: receive and transmit link layers with their clock-domain crossings.
module hl_core #(
    parameter TAPS = 128,
    parameter DWELL = 64,
    parameter SETTLE = 24,
    parameter TS_HOLD = 32768,
    parameter REPLAY_CYCLES = 4096
) (
    input  wire         clk_hrx,
    input  wire         clk_htx,
    input  wire         clk_engine,
    input  wire         rst_link_async,
    input  wire         rst_engine,

    input  wire [39:0]  rx_raw,
    output wire [9:0]   rx_delay_loadn,
    output wire [9:0]   rx_delay_move,
    output wire [9:0]   rx_align_slip,
    output wire         rx_phy_reset,      // asynchronous, to CLKDIVF
    output wire         rx_iddr_reset,     // clk_hrx
    output wire [39:0]  tx_beat,
    output wire         tx_phy_reset,      // clk_htx

    output wire         hl_rx_valid,
    input  wire         hl_rx_ready,
    output wire [63:0]  hl_rx_data,
    output wire         hl_rx_last,
    output wire         hl_rx_ok,

    input  wire         hl_tx_valid,
    output wire         hl_tx_ready,
    input  wire [63:0]  hl_tx_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         hl_tx_last,       // lengths come from the header word
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [119:0] nic_grant,
    output wire [35:0]  host_grant,
    output wire         host_grant_valid,
    output wire         link_up,
    output reg          link_fresh_evt,
    output wire [39:0]  seg_delivered,     // RX_SEGMENT packets the controller has, 10 bits a port
    output wire [15:0]  retrain_count,
    output wire [15:0]  crc_error_count,
    input  wire         soft_rst_tx_phy,
    input  wire         soft_rst_rx_phy
);

    // RESETS
    // Training resets only the physical layer, and the link layer in both
    // domains keeps its state until the next board reset or fresh start.
    wire rst_htx;
    wire rst_hrx;
    wire rst_hrx_phy;
    wire engine_reset_htx;
    reg  rx_reset_pulse;
    reg  tx_reset_pulse;

    reset_sync htx_reset      (.clk(clk_htx), .rst_async(rst_link_async), .rst(rst_htx));
    reset_sync hrx_reset      (.clk(clk_hrx), .rst_async(rst_link_async), .rst(rst_hrx));
    reset_sync hrx_phy_reset  (.clk(clk_hrx), .rst_async(rx_phy_reset),   .rst(rst_hrx_phy));
    reset_sync engine_in_htx  (.clk(clk_htx), .rst_async(rst_engine),     .rst(engine_reset_htx));

    assign rx_phy_reset  = rst_link_async | rx_reset_pulse;
    assign rx_iddr_reset = rst_hrx_phy;
    assign tx_phy_reset  = rst_htx | tx_reset_pulse;

    // RECEIVE TRAINING
    wire [39:0] rx_beat;
    wire        rx_locked_hrx;
    wire        rx_restart;

    hl_rx_train #(.TAPS(TAPS), .DWELL(DWELL), .SETTLE(SETTLE)) rx_train (
        .clk(clk_hrx), .rst(rst_hrx_phy), .restart(rx_restart), .raw(rx_raw),
        .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move), .align_slip(rx_align_slip),
        .beat(rx_beat), .locked(rx_locked_hrx)
    );

    // RECEIVE LINK LAYER
    wire        buffer_valid;
    wire        buffer_ready;
    wire [65:0] buffer_data;
    wire [10:0] buffer_level;
    wire [65:0] rx_word;
    wire        st_locked, st_training, st_ready_ok, st_cleared_ok;
    wire [1:0]  st_clear_done;
    wire [1:0]  clear_request_htx;
    wire [1:0]  clear_request_hrx;
    wire [3:0]  st_restart, st_fresh, st_peer_nak, st_nak;
    wire [7:0]  st_ready_seq, st_peer_ack, st_nak_seq, st_expected;
    wire [35:0] host_credit;
    wire [2:0]  host_credit_valid;
    wire [15:0] crc_errors;

    hl_rx_link rx_link (
        .clk(clk_hrx), .rst(rst_hrx), .locked(rx_locked_hrx), .beat(rx_beat), .restart(rx_restart),
        .buffer_valid(buffer_valid), .buffer_ready(buffer_ready), .buffer_data(buffer_data),
        .buffer_level(buffer_level), .clear_request(clear_request_hrx),
        .rx_locked(st_locked), .peer_training(st_training), .ready_ok(st_ready_ok),
        .cleared_ok(st_cleared_ok), .clear_done(st_clear_done),
        .restart_count(st_restart), .fresh_count(st_fresh), .peer_ready_seq(st_ready_seq),
        .peer_ack(st_peer_ack), .peer_nak_count(st_peer_nak), .peer_nak_seq(st_nak_seq),
        .expected(st_expected), .nak_count(st_nak),
        .host_credit(host_credit), .host_credit_valid(host_credit_valid), .crc_errors(crc_errors)
    );

    // RECEIVE BUFFER
    hl_fifo #(.WIDTH(66), .DEPTH_LOG2(10)) rx_buffer (
        .wr_clk(clk_hrx), .wr_rst(rst_hrx), .wr_valid(buffer_valid), .wr_ready(buffer_ready),
        .wr_data(buffer_data), .wr_level(buffer_level),
        .rd_clk(clk_engine), .rd_rst(rst_engine), .rd_valid(hl_rx_valid), .rd_ready(hl_rx_ready),
        .rd_data(rx_word)
    );

    assign hl_rx_data = rx_word[63:0];
    assign hl_rx_last = rx_word[64];
    assign hl_rx_ok   = rx_word[65];

    // RECEIVE TO TRANSMIT STATUS
    wire [53:0] status_hrx = {st_cleared_ok, st_clear_done, st_locked, st_training, st_ready_ok, st_restart,
                              st_fresh, st_ready_seq, st_peer_ack, st_peer_nak, st_nak_seq, st_expected, st_nak};
    wire [53:0] status_htx;

    cdc_handshake #(.WIDTH(54)) status_crossing (
        .src_clk(clk_hrx), .src_rst(rst_hrx), .src_valid(1'b1), .src_ready(), .src_data(status_hrx),
        .dst_clk(clk_htx), .dst_rst(rst_htx), .dst_valid(), .dst_data(status_htx)
    );

    cdc_handshake #(.WIDTH(2)) clear_crossing (
        .src_clk(clk_htx), .src_rst(rst_htx), .src_valid(1'b1), .src_ready(), .src_data(clear_request_htx),
        .dst_clk(clk_hrx), .dst_rst(rst_hrx), .dst_valid(), .dst_data(clear_request_hrx)
    );

    // RECEIVE CLOCK SUPERVISION
    // A stopped forwarded clock freezes the status crossing, so the transmit side
    // watches a divided copy of clk_hrx and pulses the receive reset when it stops.
    reg  [1:0] hrx_divider;
    wire       hrx_divider_sync;
    reg        hrx_divider_last;
    reg  [6:0] silence;
    reg  [4:0] rx_reset_timer;
    reg        rx_alive;

    always @(posedge clk_hrx or posedge rst_hrx) begin
        if (rst_hrx)
            hrx_divider <= 2'd0;
        else
            hrx_divider <= hrx_divider + 2'd1;
    end

    sync_bit #(.STAGES(2)) hrx_alive_sync (
        .clk(clk_htx), .rst(rst_htx), .d(hrx_divider[1]), .q(hrx_divider_sync)
    );

    // ENGINE TO TRANSMIT
    reg  [1:0]   tx_soft_serial;
    reg  [1:0]   rx_soft_serial;
    wire [127:0] engine_htx;
    reg  [3:0]   fresh_taken;         // fresh starts the work queues' grants already follow
    wire         engine_htx_valid;
    reg  [1:0]   tx_soft_seen;
    reg  [1:0]   rx_soft_seen;
    reg          grant_valid;
    reg  [4:0]   tx_reset_timer;

    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            tx_soft_serial <= 2'd0;
            rx_soft_serial <= 2'd0;
        end else begin
            if (soft_rst_tx_phy)
                tx_soft_serial <= tx_soft_serial + 2'd1;
            if (soft_rst_rx_phy)
                rx_soft_serial <= rx_soft_serial + 2'd1;
        end
    end

    cdc_handshake #(.WIDTH(128)) engine_crossing (
        .src_clk(clk_engine), .src_rst(rst_engine), .src_valid(1'b1), .src_ready(),
        .src_data({fresh_taken, rx_soft_serial, tx_soft_serial, nic_grant}),
        .dst_clk(clk_htx), .dst_rst(rst_htx), .dst_valid(engine_htx_valid), .dst_data(engine_htx)
    );

    wire rx_soft_request = engine_htx_valid && engine_htx[123:122] != rx_soft_seen;
    wire tx_soft_request = engine_htx_valid && engine_htx[121:120] != tx_soft_seen;

    always @(posedge clk_htx or posedge rst_htx) begin
        if (rst_htx) begin
            hrx_divider_last <= 1'b0;
            silence          <= 7'd0;
            rx_alive         <= 1'b0;
            rx_reset_timer   <= 5'd0;
            rx_reset_pulse   <= 1'b0;
            tx_reset_timer   <= 5'd0;
            tx_reset_pulse   <= 1'b0;
            tx_soft_seen     <= 2'd0;
            rx_soft_seen     <= 2'd0;
            grant_valid      <= 1'b0;
        end else begin
            hrx_divider_last <= hrx_divider_sync;
            rx_alive         <= silence < 7'd48;
            if (hrx_divider_sync != hrx_divider_last || silence == 7'd64)
                silence <= 7'd0;
            else
                silence <= silence + 7'd1;

            if (engine_reset_htx) begin
                tx_soft_seen <= 2'd0;
                rx_soft_seen <= 2'd0;
                grant_valid  <= 1'b0;
            end else if (engine_htx_valid) begin
                tx_soft_seen <= engine_htx[121:120];
                rx_soft_seen <= engine_htx[123:122];
                grant_valid  <= 1'b1;
            end

            if (silence == 7'd64 || (rx_soft_request && !engine_reset_htx)) begin
                rx_reset_timer <= 5'd16;
                rx_reset_pulse <= 1'b1;
            end else if (rx_reset_timer != 5'd0) begin
                rx_reset_timer <= rx_reset_timer - 5'd1;
            end else begin
                rx_reset_pulse <= 1'b0;
            end

            if (tx_soft_request && !engine_reset_htx) begin
                tx_reset_timer <= 5'd16;
                tx_reset_pulse <= 1'b1;
            end else if (tx_reset_timer != 5'd0) begin
                tx_reset_timer <= tx_reset_timer - 5'd1;
            end else begin
                tx_reset_pulse <= 1'b0;
            end
        end
    end

    // TRANSMIT BUFFER CROSSING
    wire        packet_valid;
    wire        packet_ready;
    wire [63:0] packet_data;

    hl_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) tx_crossing (
        .wr_clk(clk_engine), .wr_rst(rst_engine), .wr_valid(hl_tx_valid), .wr_ready(hl_tx_ready),
        .wr_data(hl_tx_data), .wr_level(),
        .rd_clk(clk_htx), .rd_rst(rst_htx), .rd_valid(packet_valid), .rd_ready(packet_ready),
        .rd_data(packet_data)
    );

    // TRANSMIT LINK LAYER
    wire        link_up_htx;
    wire [15:0] retrain_htx;
    wire [3:0]  fresh_htx;
    wire [39:0] delivered_htx;

    // Lock as the transmit side acts on it, registered once more
    reg         link_locked;

    always @(posedge clk_htx or posedge rst_htx) begin
        if (rst_htx)
            link_locked <= 1'b0;
        else
            link_locked <= status_htx[50] && rx_alive;
    end

    // Grants go out only from a snapshot taken after the work queues rebased them
    // on the latest fresh start, so the peer never sees a grant from before it.
    wire        grant_current = grant_valid && engine_htx[127:124] == fresh_htx;

    hl_tx_link #(.TS_HOLD(TS_HOLD), .REPLAY_CYCLES(REPLAY_CYCLES), .GRANT_COUNT(10)) tx_link (
        .clk(clk_htx), .rst(rst_htx),
        .packet_valid(packet_valid), .packet_ready(packet_ready), .packet_data(packet_data),
        .writer_abort(engine_reset_htx),
        .rx_locked(link_locked), .peer_training(status_htx[49]), .ready_ok(status_htx[48]),
        .cleared_ok(status_htx[53]), .clear_done(status_htx[52:51]), .clear_request(clear_request_htx),
        .restart_count(status_htx[47:44]), .fresh_count(status_htx[43:40]),
        .peer_ready_seq(status_htx[39:32]), .peer_ack(status_htx[31:24]),
        .peer_nak_count(status_htx[23:20]), .peer_nak_seq(status_htx[19:12]),
        .expected(status_htx[11:4]), .nak_count(status_htx[3:0]),
        .grant_valid(grant_current), .grant(engine_htx[119:0]), .force_train(tx_reset_pulse),
        .beat_out(tx_beat), .link_up(link_up_htx), .retrain_count(retrain_htx), .fresh_starts(fresh_htx),
        .delivered(delivered_htx)
    );

    // STATUS TO THE ENGINE
    wire [54:0] receive_engine;
    wire [20:0] transmit_engine;
    wire        transmit_engine_valid;
    reg  [3:0]  fresh_seen;
    reg         fresh_primed;
    reg  [3:0]  fresh_stage1;
    reg  [3:0]  fresh_stage2;

    cdc_handshake #(.WIDTH(55)) receive_status (
        .src_clk(clk_hrx), .src_rst(rst_hrx), .src_valid(1'b1), .src_ready(),
        .src_data({crc_errors, host_credit_valid, host_credit}),
        .dst_clk(clk_engine), .dst_rst(rst_engine), .dst_valid(), .dst_data(receive_engine)
    );

    cdc_handshake #(.WIDTH(21)) transmit_status (
        .src_clk(clk_htx), .src_rst(rst_htx), .src_valid(1'b1), .src_ready(),
        .src_data({fresh_htx, retrain_htx, link_up_htx}),
        .dst_clk(clk_engine), .dst_rst(rst_engine), .dst_valid(transmit_engine_valid),
        .dst_data(transmit_engine)
    );

    // The source side is held in reset with the engine, and the counts are zero
    // from then until the link's own clear, so no count from before an engine
    // reset crosses after it.
    cdc_handshake #(.WIDTH(40)) delivered_status (
        .src_clk(clk_htx), .src_rst(rst_htx), .src_valid(1'b1), .src_ready(), .src_data(delivered_htx),
        .dst_clk(clk_engine), .dst_rst(rst_engine), .dst_valid(), .dst_data(seg_delivered)
    );

    assign host_grant       = receive_engine[35:0];
    assign host_grant_valid = &receive_engine[38:36];
    assign crc_error_count  = receive_engine[54:39];
    assign link_up          = transmit_engine[0];
    assign retrain_count    = transmit_engine[16:1];

    // The first value after an engine reset only primes the comparison.
    always @(posedge clk_engine or posedge rst_engine) begin
        if (rst_engine) begin
            fresh_seen     <= 4'd0;
            fresh_primed   <= 1'b0;
            link_fresh_evt <= 1'b0;
            fresh_stage1   <= 4'd0;
            fresh_stage2   <= 4'd0;
            fresh_taken    <= 4'd0;
        end else begin
            link_fresh_evt <= 1'b0;
            fresh_stage1   <= fresh_seen;
            fresh_stage2   <= fresh_stage1;
            fresh_taken    <= fresh_stage2;
            if (transmit_engine_valid) begin
                fresh_seen   <= transmit_engine[20:17];
                fresh_primed <= 1'b1;
                if (fresh_primed && transmit_engine[20:17] != fresh_seen)
                    link_fresh_evt <= 1'b1;
            end
        end
    end

endmodule
