// Geared host link: ten LVDS lanes and a forwarded clock each way, with its link layer.
module host_link #(
    parameter TAPS = 128,
    parameter DWELL = 64,
    parameter SETTLE = 24,
    parameter TS_HOLD = 32768,
    parameter REPLAY_CYCLES = 4096
) (
    input  wire         hrx_clk,
    input  wire [9:0]   hrx_data,
    output wire         htx_clk,
    output wire [9:0]   htx_data,

    input  wire         eclk_htx_src,
    input  wire         rst_link_async,
    input  wire         clk_engine,
    input  wire         rst_engine,

    output wire         hl_rx_valid,
    input  wire         hl_rx_ready,
    output wire [63:0]  hl_rx_data,
    output wire         hl_rx_last,
    output wire         hl_rx_ok,

    input  wire         hl_tx_valid,
    output wire         hl_tx_ready,
    input  wire [63:0]  hl_tx_data,
    input  wire         hl_tx_last,

    input  wire [119:0] nic_grant,
    output wire [35:0]  host_grant,
    output wire         host_grant_valid,
    output wire         link_up,
    output wire         link_fresh_evt,
    output wire [39:0]  seg_delivered,
    output wire [15:0]  retrain_count,
    output wire [15:0]  crc_error_count,
    input  wire         soft_rst_tx_phy,
    input  wire         soft_rst_rx_phy
);

    wire        clk_hrx;
    wire        clk_htx;
    wire [39:0] rx_raw;
    wire [9:0]  rx_delay_loadn;
    wire [9:0]  rx_delay_move;
    wire [9:0]  rx_align_slip;
    wire        rx_phy_reset;
    wire        rx_iddr_reset;
    wire [39:0] tx_beat;
    wire        tx_phy_reset;

    hl_rx_phy rx_phy (
        .hrx_clk(hrx_clk), .hrx_data(hrx_data), .phy_reset(rx_phy_reset), .iddr_reset(rx_iddr_reset),
        .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move), .align_slip(rx_align_slip),
        .clk_hrx(clk_hrx), .raw(rx_raw)
    );

    hl_tx_phy tx_phy (
        .eclk_htx_src(eclk_htx_src), .divider_reset(rst_link_async), .oddr_reset(tx_phy_reset),
        .beat(tx_beat), .clk_htx(clk_htx), .htx_clk(htx_clk), .htx_data(htx_data)
    );

    hl_core #(
        .TAPS(TAPS), .DWELL(DWELL), .SETTLE(SETTLE), .TS_HOLD(TS_HOLD), .REPLAY_CYCLES(REPLAY_CYCLES)
    ) core (
        .clk_hrx(clk_hrx), .clk_htx(clk_htx), .clk_engine(clk_engine),
        .rst_link_async(rst_link_async), .rst_engine(rst_engine),
        .rx_raw(rx_raw), .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move),
        .rx_align_slip(rx_align_slip), .rx_phy_reset(rx_phy_reset), .rx_iddr_reset(rx_iddr_reset),
        .tx_beat(tx_beat), .tx_phy_reset(tx_phy_reset),
        .hl_rx_valid(hl_rx_valid), .hl_rx_ready(hl_rx_ready), .hl_rx_data(hl_rx_data),
        .hl_rx_last(hl_rx_last), .hl_rx_ok(hl_rx_ok),
        .hl_tx_valid(hl_tx_valid), .hl_tx_ready(hl_tx_ready), .hl_tx_data(hl_tx_data),
        .hl_tx_last(hl_tx_last),
        .nic_grant(nic_grant), .host_grant(host_grant), .host_grant_valid(host_grant_valid),
        .link_up(link_up), .link_fresh_evt(link_fresh_evt), .seg_delivered(seg_delivered),
        .retrain_count(retrain_count),
        .crc_error_count(crc_error_count), .soft_rst_tx_phy(soft_rst_tx_phy),
        .soft_rst_rx_phy(soft_rst_rx_phy)
    );

endmodule
