// Register map on the register bus, with configuration, time, context and MDIO access.
module reg_file (
    input  wire          clk,
    input  wire          rst,
    input  wire          rst_config,

    // REGISTER BUS
    input  wire          reg_valid,
    output wire          reg_ready,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    input  wire [7:0]    reg_tag,
    output reg           rsp_valid,
    input  wire          rsp_ready,
    output reg  [7:0]    rsp_tag,
    output reg  [31:0]   rsp_data,
    output reg           rsp_status,

    // CONFIGURATION
    output reg  [191:0]  port_mac,
    output reg  [127:0]  port_ip,
    output reg  [63:0]   port_udp,
    output reg  [7:0]    first_window,
    output reg  [23:0]   retx_timeout_cycles,
    output reg  [3:0]    retry_limit,
    output reg  [7:0]    send_idle_limit,
    output reg  [7:0]    recv_idle_limit,
    output reg  [7:0]    coarse_time,
    output reg  [8:0]    soft_reset,       // rx ports 3..0, host rx phy, host tx phy, engine, sram, core

    // STATUS AND COUNTERS
    input  wire          pll_lock,
    input  wire          link_up,
    input  wire [3:0]    rxc_present,
    input  wire          scrub_done,
    input  wire [895:0]  port_counters,   // counter k of port n at [32*(7n+k) +: 32]
    output wire [2:0]    count_index,     // completion counter: failed, port
    input  wire [31:0]   count_value,
    input  wire          count_valid,
    input  wire [31:0]   err_count,
    input  wire [31:0]   ecc_corrected,
    input  wire [31:0]   ecc_uncorrectable,
    input  wire          miss_overflow,
    input  wire [3:0]    miss_peak,

    // TIME
    input  wire [47:0]   time_seconds,
    input  wire [26:0]   time_cycles,
    input  wire          time_parity,
    output reg           set_valid,
    input  wire          set_ready,
    output reg  [47:0]   set_seconds,
    output reg  [26:0]   set_cycles,

    // CONTEXT CLIENT
    output reg           ctx_op_valid,
    input  wire          ctx_op_ready,
    output reg  [2:0]    ctx_op_code,
    output wire [15:0]   ctx_op_target,
    output wire [255:0]  ctx_op_args,
    input  wire          ctx_res_valid,
    input  wire [3:0]    ctx_res_status,
    input  wire [255:0]  ctx_res_ctx,

    // MDIO
    output wire          mdio_start,
    output wire [27:0]   mdio_command,     // bus, read, phy, register, data
    input  wire          mdio_busy,
    input  wire [15:0]   mdio_read_data
);

    localparam [31:0] ID_VALUE      = 32'h524E4943;
    localparam [31:0] VERSION_VALUE = 32'h00010000;
    localparam [26:0] LAST_CYCLE    = 27'd124999999;

    localparam A_ID          = 16'h0000;
    localparam A_VERSION     = 16'h0001;
    localparam A_SOFT_RESET  = 16'h0002;
    localparam A_STATUS      = 16'h0003;
    localparam A_TIME_SEC_LO = 16'h0010;
    localparam A_TIME_SEC_HI = 16'h0011;
    localparam A_TIME_CYCLES = 16'h0012;
    localparam A_TIME_SET    = 16'h0013;
    localparam A_FIRST_WIN   = 16'h0020;
    localparam A_RETX        = 16'h0021;
    localparam A_RETRY       = 16'h0022;
    localparam A_COARSE_TICK = 16'h0023;
    localparam A_SEND_IDLE   = 16'h0024;
    localparam A_RECV_IDLE   = 16'h0025;
    localparam A_CTX_INDEX   = 16'h0048;
    localparam A_CTX_CMD     = 16'h0049;
    localparam A_CTX_STATUS  = 16'h004A;
    localparam A_MDIO_CMD    = 16'h0050;
    localparam A_MDIO_STATUS = 16'h0051;
    localparam A_ERR_COUNT   = 16'h0060;
    localparam A_ECC_CORR    = 16'h0061;
    localparam A_ECC_UNCORR  = 16'h0062;
    localparam A_MISS_QUEUE  = 16'h0063;

    localparam ST_IDLE      = 3'd0;
    localparam ST_READ      = 3'd1;
    localparam ST_SELECT    = 3'd2;
    localparam ST_TIME_WAIT = 3'd3;
    localparam ST_RESPOND   = 3'd4;

    // ADDRESS DECODE
    function mapped;
        input [15:0] address;
        begin
            if (address[15:7] == 9'd2)
                mapped = address[4:0] <= 5'd3 || (address[4:0] >= 5'd8 && address[4:0] <= 5'd16);
            else
                mapped = address <= A_STATUS ||
                         (address >= A_TIME_SEC_LO && address <= A_TIME_SET) ||
                         (address >= A_FIRST_WIN && address <= A_RECV_IDLE) ||
                         (address >= 16'h0040 && address <= A_CTX_STATUS) ||
                         address == A_MDIO_CMD || address == A_MDIO_STATUS ||
                         (address >= A_ERR_COUNT && address <= A_MISS_QUEUE);
        end
    endfunction

    reg  [2:0]  state;
    reg  [3:0]  copy_index;      // port, offset of a port register read
    reg         count_failed;    // completion counter read is the failed one

    // REQUEST REGISTER
    // The request is registered as it arrives and decoded from here, so the
    // work queues' request head only reaches these flops. One access is served
    // at a time, and ready returns once the response has been taken.
    reg         request_open;
    reg         request_valid;
    reg         request_write;
    reg  [15:0] request_addr;
    reg  [31:0] request_wdata;
    reg  [7:0]  request_tag;

    assign reg_ready = request_open;

    wire        arrive = reg_valid && request_open;
    wire        accept = request_valid && state == ST_IDLE;

    always @(posedge clk) begin
        if (rst) begin
            request_open  <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            if (arrive) begin
                request_open  <= 1'b0;
                request_valid <= 1'b1;
            end else if (accept) begin
                request_valid <= 1'b0;
            end else if ((state == ST_IDLE && !request_valid) || (state == ST_RESPOND && rsp_ready)) begin
                request_open <= 1'b1;
            end
        end
        if (arrive) begin
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
            request_tag   <= reg_tag;
        end
    end

    wire        write       = accept && request_write;
    wire        port_access = request_addr[15:7] == 9'd2;
    wire [1:0]  write_port  = request_addr[6:5];

    // TIME SET AND SNAPSHOT
    reg         set_parity;      // parity of sets handed to the counter
    reg  [15:0] snapshot_seconds;   // seconds [47:32]
    reg  [26:0] snapshot_cycles;

    // A read waits for a snapshot taken after the last set, so a read that
    // follows TIME_SET never returns the time from before the set. The wait
    // gives up after 255 cycles so that a clk_core held in reset cannot hang
    // the register bus.
    reg  [7:0]  time_wait;
    wire time_settled = (!set_valid && time_parity == set_parity) || time_wait == 8'd255;

    // CONTEXT ACCESS
    reg  [31:0] ctx_data [0:7];
    reg  [15:0] ctx_index;
    reg         ctx_busy;
    reg  [3:0]  ctx_status;

    assign ctx_op_target = ctx_index;
    assign ctx_op_args   = {ctx_data[7], ctx_data[6], ctx_data[5], ctx_data[4],
                            ctx_data[3], ctx_data[2], ctx_data[1], ctx_data[0]};

    // MDIO COMMAND
    reg mdio_request;

    always @(posedge clk) begin
        if (rst)
            mdio_request <= 1'b0;
        else
            mdio_request <= write && request_addr == A_MDIO_CMD && !mdio_busy;
    end

    assign mdio_start   = mdio_request;
    assign mdio_command = {request_wdata[31:30], request_wdata[25:0]};

    // BUS STATE MACHINE
    reg  [31:0] port_value;
    reg  [31:0] port_read;
    reg         port_access_read;    // address is in the port register copy
    reg  [31:0] gated_read;

    always @(posedge clk) begin
        if (rst) begin
            state      <= ST_IDLE;
            rsp_valid  <= 1'b0;
            soft_reset <= 9'd0;
        end else begin
            soft_reset <= 9'd0;
            case (state)
                ST_IDLE: if (accept) begin
                    copy_index   <= {request_addr[6:5], request_addr[1:0]};
                    count_failed <= request_addr[4];
                    rsp_tag      <= request_tag;
                    rsp_status   <= !mapped(request_addr);
                    rsp_data     <= 32'd0;
                    if (request_write) begin
                        rsp_valid <= 1'b1;
                        state     <= ST_RESPOND;
                        if (request_addr == A_SOFT_RESET)
                            soft_reset <= {request_wdata[11:8], request_wdata[4:0]};
                    end else if (request_addr == A_TIME_SEC_LO) begin
                        state     <= ST_TIME_WAIT;
                        time_wait <= 8'd0;
                    end else begin
                        state <= ST_READ;
                    end
                end
                ST_READ: begin
                    port_read <= port_value;
                    state     <= ST_SELECT;
                end
                ST_SELECT: begin
                    rsp_data  <= (port_access_read ? port_read : 32'd0) | gated_read;
                    rsp_valid <= 1'b1;
                    state     <= ST_RESPOND;
                end
                ST_TIME_WAIT: begin
                    time_wait <= time_wait + 8'd1;
                    if (time_settled) begin
                        rsp_data  <= time_seconds[31:0];
                        rsp_valid <= 1'b1;
                        state     <= ST_RESPOND;
                    end
                end
                default: if (rsp_ready) begin
                    rsp_valid <= 1'b0;
                    state     <= ST_IDLE;
                end
            endcase
        end
    end

    // SNAPSHOT AND SET REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            snapshot_seconds <= 16'd0;
            snapshot_cycles  <= 27'd0;
            set_seconds      <= 48'd0;
            set_cycles       <= 27'd0;
            set_valid        <= 1'b0;
            set_parity       <= 1'b0;
        end else begin
            if (state == ST_TIME_WAIT && time_settled) begin
                snapshot_seconds <= time_seconds[47:32];
                snapshot_cycles  <= time_cycles;
            end
            if (set_valid && set_ready) begin
                set_valid  <= 1'b0;
                set_parity <= ~set_parity;
            end
            // set registers are frozen while a set is in flight
            if (write && !set_valid) begin
                if (request_addr == A_TIME_SEC_LO)
                    set_seconds[31:0] <= request_wdata;
                if (request_addr == A_TIME_SEC_HI)
                    set_seconds[47:32] <= request_wdata[15:0];
                if (request_addr == A_TIME_CYCLES)
                    set_cycles <= (request_wdata[26:0] > LAST_CYCLE || request_wdata[31:27] != 5'd0) ?
                                  LAST_CYCLE : request_wdata[26:0];
            end
            if (write && request_addr == A_TIME_SET && request_wdata[0])
                set_valid <= 1'b1;
        end
    end

    // CONFIGURATION REGISTERS
    // These are cleared by rst_config only, so a soft engine reset keeps the
    // port addresses and protocol settings.
    integer n;
    always @(posedge clk) begin
        if (rst_config) begin
            port_mac            <= 192'd0;
            port_ip             <= 128'd0;
            port_udp            <= {4{16'h4D52}};
            first_window        <= 8'd8;
            retx_timeout_cycles <= 24'd83333;
            retry_limit         <= 4'd8;
            send_idle_limit     <= 8'd50;
            recv_idle_limit     <= 8'd100;
        end else if (write) begin
            if (port_access)
                case ({write_port, request_addr[4:0]})
                    {2'd0, 5'd0}: port_mac[31:0]     <= request_wdata;
                    {2'd0, 5'd1}: port_mac[47:32]    <= request_wdata[15:0];
                    {2'd0, 5'd2}: port_ip[31:0]      <= request_wdata;
                    {2'd0, 5'd3}: port_udp[15:0]     <= request_wdata[15:0];
                    {2'd1, 5'd0}: port_mac[79:48]    <= request_wdata;
                    {2'd1, 5'd1}: port_mac[95:80]    <= request_wdata[15:0];
                    {2'd1, 5'd2}: port_ip[63:32]     <= request_wdata;
                    {2'd1, 5'd3}: port_udp[31:16]    <= request_wdata[15:0];
                    {2'd2, 5'd0}: port_mac[127:96]   <= request_wdata;
                    {2'd2, 5'd1}: port_mac[143:128]  <= request_wdata[15:0];
                    {2'd2, 5'd2}: port_ip[95:64]     <= request_wdata;
                    {2'd2, 5'd3}: port_udp[47:32]    <= request_wdata[15:0];
                    {2'd3, 5'd0}: port_mac[175:144]  <= request_wdata;
                    {2'd3, 5'd1}: port_mac[191:176]  <= request_wdata[15:0];
                    {2'd3, 5'd2}: port_ip[127:96]    <= request_wdata;
                    {2'd3, 5'd3}: port_udp[63:48]    <= request_wdata[15:0];
                    default: ;
                endcase
            case (request_addr)
                A_FIRST_WIN: first_window        <= request_wdata[7:0] == 8'd0 ? 8'd1 : request_wdata[7:0];
                A_RETX:      retx_timeout_cycles <= request_wdata[23:0];
                A_RETRY:     retry_limit         <= request_wdata[3:0];
                A_SEND_IDLE: send_idle_limit     <= request_wdata[7:0];
                A_RECV_IDLE: recv_idle_limit     <= request_wdata[7:0];
                default: ;
            endcase
        end
    end

    // COARSE TIME
    reg [23:0] coarse_tick;
    reg [23:0] tick_count;

    always @(posedge clk) begin
        if (rst_config)
            coarse_tick <= 24'd8333333;
        else if (write && request_addr == A_COARSE_TICK)
            coarse_tick <= request_wdata[23:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            tick_count  <= 24'd0;
            coarse_time <= 8'd0;
        end else if (tick_count + 24'd1 >= coarse_tick) begin
            tick_count  <= 24'd0;
            coarse_time <= coarse_time + 8'd1;
        end else begin
            tick_count <= tick_count + 24'd1;
        end
    end

    // CONTEXT CLIENT
    always @(posedge clk) begin
        if (rst) begin
            ctx_busy     <= 1'b0;
            ctx_op_valid <= 1'b0;
            ctx_op_code  <= 3'd0;
            ctx_status   <= 4'd0;
            ctx_index    <= 16'd0;
            for (n = 0; n < 8; n = n + 1)
                ctx_data[n] <= 32'd0;
        end else begin
            if (write && !ctx_busy) begin
                if (request_addr[15:3] == 13'h0008)
                    ctx_data[request_addr[2:0]] <= request_wdata;
                if (request_addr == A_CTX_INDEX)
                    ctx_index <= request_wdata[15:0];
                if (request_addr == A_CTX_CMD && (request_wdata[1:0] == 2'd1 || request_wdata[1:0] == 2'd2)) begin
                    ctx_busy     <= 1'b1;
                    ctx_op_valid <= 1'b1;
                    ctx_op_code  <= (request_wdata[1:0] == 2'd1) ? 3'd7 : 3'd6;
                end
            end
            if (ctx_op_valid && ctx_op_ready)
                ctx_op_valid <= 1'b0;
            if (ctx_busy && !ctx_op_valid && ctx_res_valid) begin
                ctx_busy   <= 1'b0;
                ctx_status <= ctx_res_status;
                if (ctx_op_code == 3'd7)
                    for (n = 0; n < 8; n = n + 1)
                        ctx_data[n] <= ctx_res_ctx[32*n +: 32];
            end
        end
    end

    // PORT REGISTER COPY
    // The port registers are read from a LUT RAM copy instead of a
    // multiplexer over the four ports. A flag per register marks it as written
    // since rst_config, and an unwritten register reads its reset value.
    wire [3:0]  copy_write_index = {write_port, request_addr[1:0]};
    wire        copy_write = write && port_access && request_addr[4:2] == 3'd0;
    wire        copy_half  = request_addr[0];     // MAC high and UDP keep 16 bits
    wire [31:0] copy_data  = copy_half ? {16'd0, request_wdata[15:0]} : request_wdata;
    wire [31:0] copy_value;
    reg  [15:0] copy_written;

    ram_sdp_lut #(.WIDTH(32), .DEPTH_LOG2(4)) port_copy (
        .clk(clk), .wr_en(copy_write), .wr_addr(copy_write_index), .wr_data(copy_data),
        .rd_addr(copy_index), .rd_data(copy_value)
    );

    always @(posedge clk) begin
        if (rst_config)
            copy_written <= 16'd0;
        else if (copy_write)
            copy_written[copy_write_index] <= 1'b1;
    end

    always @(*) begin
        if (copy_written[copy_index])
            port_value = copy_value;
        else if (copy_index[1:0] == 2'd3)
            port_value = 32'h00004D52;
        else
            port_value = 32'd0;
    end

    // GATED READ
    // Every other readable word is captured through flip-flops that are held
    // at 0 unless the word is the one addressed, so the read is an OR of 55
    // words instead of a multiplexer. The select is decoded at acceptance and
    // the capture happens in ST_READ. The completion counters are one word,
    // read from the completions unit's LUT RAM at the registered address, and
    // read as 0 until that RAM has been cleared after reset.
    localparam WORDS = 55;

    assign count_index = {count_failed, copy_index[3:2]};

    wire [32*WORDS-1:0] read_words = {
        {20'd0, miss_peak, 7'd0, miss_overflow},
        count_value,
        port_counters,
        ctx_data[7], ctx_data[6], ctx_data[5], ctx_data[4],
        ctx_data[3], ctx_data[2], ctx_data[1], ctx_data[0],
        ecc_uncorrectable, ecc_corrected, err_count,
        {mdio_busy, 15'd0, mdio_read_data},
        {24'd0, ctx_status, 3'd0, ctx_busy},
        {16'd0, ctx_index},
        {24'd0, recv_idle_limit},
        {24'd0, send_idle_limit},
        {8'd0, coarse_tick},
        {28'd0, retry_limit},
        {8'd0, retx_timeout_cycles},
        {24'd0, first_window},
        {5'd0, snapshot_cycles},
        {16'd0, snapshot_seconds},
        {19'd0, scrub_done, rxc_present, 6'd0, link_up, pll_lock},
        VERSION_VALUE,
        ID_VALUE};

    wire [15:0] global_address [0:24];
    assign global_address[0]  = A_ID;
    assign global_address[1]  = A_VERSION;
    assign global_address[2]  = A_STATUS;
    assign global_address[3]  = A_TIME_SEC_HI;
    assign global_address[4]  = A_TIME_CYCLES;
    assign global_address[5]  = A_FIRST_WIN;
    assign global_address[6]  = A_RETX;
    assign global_address[7]  = A_RETRY;
    assign global_address[8]  = A_COARSE_TICK;
    assign global_address[9]  = A_SEND_IDLE;
    assign global_address[10] = A_RECV_IDLE;
    assign global_address[11] = A_CTX_INDEX;
    assign global_address[12] = A_CTX_STATUS;
    assign global_address[13] = A_MDIO_STATUS;
    assign global_address[14] = A_ERR_COUNT;
    assign global_address[15] = A_ECC_CORR;
    assign global_address[16] = A_ECC_UNCORR;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_ctx_address
            assign global_address[17 + g] = 16'h0040 + g;
        end
    endgenerate

    // port counter k is at offset 8 + k % 7 of port k / 7
    wire [27:0] counter_hit;

    generate
        for (g = 0; g < 28; g = g + 1) begin : g_counter_hit
            localparam [6:0] OFFSET = g / 7 * 32 + 8 + g % 7;
            assign counter_hit[g] = port_access && request_addr[6:0] == OFFSET;
        end
    endgenerate

    reg  [WORDS-1:0]    read_select;
    reg  [32*WORDS-1:0] read_gated;

    integer k;
    always @(posedge clk) begin
        if (rst) begin
            read_select      <= {WORDS{1'b0}};
            port_access_read <= 1'b0;
        end else if (accept) begin
            for (k = 0; k < 25; k = k + 1)
                read_select[k] <= request_addr == global_address[k];
            read_select[52:25] <= counter_hit;
            read_select[53] <= count_valid && port_access &&
                               (request_addr[4:0] == 5'd15 || request_addr[4:0] == 5'd16);
            read_select[54] <= request_addr == A_MISS_QUEUE;
            port_access_read <= port_access && request_addr[4:2] == 3'd0;
        end
        for (k = 0; k < WORDS; k = k + 1)
            read_gated[32*k +: 32] <= read_select[k] ? read_words[32*k +: 32] : 32'd0;
    end

    integer w;
    always @(*) begin
        gated_read = 32'd0;
        for (w = 0; w < WORDS; w = w + 1)
            gated_read = gated_read | read_gated[32*w +: 32];
    end

endmodule
