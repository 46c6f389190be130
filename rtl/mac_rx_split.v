// Receive FIFO reader that delivers acks and rejects on rxa and data frames with payload on rxd.
module mac_rx_split (
    input  wire         clk,
    input  wire         rst,

    input  wire [9:0]   fifo_visible,
    output wire         fifo_rd_en,
    input  wire [63:0]  fifo_rd_data,
    input  wire         flush_request,
    output wire         flush,

    output wire         rxa_valid,
    input  wire         rxa_ready,
    output wire         rxd_valid,
    input  wire         rxd_ready,
    output reg  [47:0]  rx_src_mac,
    output reg  [31:0]  rx_src_ip,
    output reg  [15:0]  rx_src_port,
    output reg  [191:0] rx_thdr,
    output wire [10:0]  rx_len,

    output wire         rxd_pay_valid,
    input  wire         rxd_pay_ready,
    output wire [63:0]  rxd_pay_data,
    output wire         rxd_pay_last
);

    localparam S_IDLE  = 3'd0;
    localparam S_LEN   = 3'd1;
    localparam S_WAIT  = 3'd2;
    localparam S_META  = 3'd3;
    localparam S_OFFER = 3'd4;
    localparam S_PAY   = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  meta_count;
    reg  [7:0]  rest;          // entries of the frame not yet read
    reg         have;          // RAM output holds an unread payload word

    // FIFO WORDS
    // The first word holds the source MAC in lanes 0 to 5 and the IP total
    // length in lanes 6 and 7, and the second the source IP in lanes 0 to 3
    // and the source port in lanes 4 and 5, each in wire order. The payload
    // length is the transport header's own, which the parser has checked.
    wire [10:0] total_low  = {fifo_rd_data[50:48], fifo_rd_data[63:56]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] total_less = total_low - 11'd13;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        is_control = (rx_thdr[3:0] == 4'd3) || (rx_thdr[3:0] == 4'd4);

    assign rx_len = {rx_thdr[162:160], rx_thdr[175:168]};

    // PAYLOAD
    // The payload word is presented straight from the RAM output register,
    // which holds its value until the next read.
    wire pop   = rxd_pay_valid && rxd_pay_ready;
    wire fetch = (state == S_PAY) && (rest != 8'd0) && (!have || pop);

    assign rxd_pay_valid = have;
    assign rxd_pay_data  = fifo_rd_data;
    assign rxd_pay_last  = rest == 8'd0;

    assign fifo_rd_en = ((state == S_IDLE) && !flush_request && (fifo_visible != 10'd0)) ||
                        ((state == S_META) && (meta_count != 3'd4)) ||
                        fetch;
    assign flush      = flush_request && ((state == S_IDLE) || (state == S_WAIT));

    assign rxa_valid = (state == S_OFFER) && is_control;
    assign rxd_valid = (state == S_OFFER) && !is_control;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state      <= S_IDLE;
            meta_count <= 3'd0;
            rest       <= 8'd0;
            have       <= 1'b0;
        end else begin
            if (fetch)
                have <= 1'b1;
            else if (pop)
                have <= 1'b0;

            if (fifo_rd_en && state != S_IDLE)
                rest <= rest - 8'd1;

            case (state)
                S_IDLE: begin
                    meta_count <= 3'd0;
                    if (fifo_rd_en)
                        state <= S_LEN;
                end

                S_LEN: begin
                    rest  <= total_less[10:3];
                    state <= S_WAIT;
                end

                S_WAIT: begin
                    if (flush)
                        state <= S_IDLE;
                    else if (fifo_visible >= {2'd0, rest})
                        state <= S_META;
                end

                S_META: begin
                    meta_count <= meta_count + 3'd1;
                    if (meta_count == 3'd4)
                        state <= S_OFFER;
                end

                S_OFFER: begin
                    if (rxa_valid && rxa_ready)
                        state <= S_IDLE;
                    if (rxd_valid && rxd_ready)
                        state <= (rest == 8'd0) ? S_IDLE : S_PAY;
                end

                default: begin
                    if (pop && rest == 8'd0)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // HEADER CAPTURE
    always @(posedge clk) begin
        if (state == S_LEN)
            rx_src_mac <= {fifo_rd_data[7:0], fifo_rd_data[15:8], fifo_rd_data[23:16],
                           fifo_rd_data[31:24], fifo_rd_data[39:32], fifo_rd_data[47:40]};
        if (state == S_META) begin
            case (meta_count)
                3'd1: begin
                    rx_src_ip   <= {fifo_rd_data[7:0], fifo_rd_data[15:8], fifo_rd_data[23:16], fifo_rd_data[31:24]};
                    rx_src_port <= {fifo_rd_data[39:32], fifo_rd_data[47:40]};
                end
                3'd2: rx_thdr[63:0]    <= fifo_rd_data;
                3'd3: rx_thdr[127:64]  <= fifo_rd_data;
                3'd4: rx_thdr[191:128] <= fifo_rd_data;
                default: ;
            endcase
        end
    end

endmodule
