// Error log: event capture, time stamping and ERROR_RECORD packets.
module cpl_errlog (
    input  wire         clk,
    input  wire         rst,

    // EVENT SOURCES
    input  wire         cache_evt_valid,
    input  wire [7:0]   cache_evt_code,
    input  wire [15:0]  cache_evt_index,
    input  wire [31:0]  cache_evt_detail,
    input  wire         bad_desc_valid,
    input  wire [1:0]   bad_desc_port,
    input  wire [15:0]  bad_desc_target,
    input  wire [31:0]  bad_desc_msgid,
    input  wire         link_fresh_evt,
    input  wire [3:0]   rxc_present,       // synchronized
    input  wire [3:0]   tgt_evt_valid,
    input  wire [63:0]  tgt_evt_index,
    input  wire         miss_overflow,     // sticky

    input  wire [31:0]  time_seconds,    // low 32 bits
    input  wire [26:0]  time_cycles,

    // ERROR_RECORD PACKETS
    output wire         pkt_valid,
    input  wire         pkt_ready,
    output reg  [63:0]  pkt_data,
    output wire         pkt_last,

    output reg  [31:0]  err_count,
    output reg  [31:0]  ecc_corrected,
    output reg  [31:0]  ecc_uncorrectable,
    output reg  [31:0]  lost_count
);

    localparam SOURCES = 12;

    // EVENT INPUT REGISTERS
    // Every event is registered as it arrives, so the event sources reach
    // only these flops and the capture logic runs a cycle later.
    reg         cache_valid_in;
    reg  [7:0]  cache_code_in;
    reg  [15:0] cache_index_in;
    reg  [31:0] cache_detail_in;
    reg         desc_valid_in;
    reg  [1:0]  desc_port_in;
    reg  [15:0] desc_target_in;
    reg  [31:0] desc_msgid_in;
    reg         fresh_in;
    reg  [3:0]  tgt_valid_in;
    reg  [63:0] tgt_index_in;
    reg         overflow_in;
    reg         overflow_seen;

    always @(posedge clk) begin
        if (rst) begin
            cache_valid_in <= 1'b0;
            desc_valid_in  <= 1'b0;
            fresh_in       <= 1'b0;
            tgt_valid_in   <= 4'd0;
            overflow_in    <= 1'b0;
            overflow_seen  <= 1'b0;
        end else begin
            cache_valid_in <= cache_evt_valid;
            desc_valid_in  <= bad_desc_valid;
            fresh_in       <= link_fresh_evt;
            tgt_valid_in   <= tgt_evt_valid;
            overflow_in    <= miss_overflow;
            overflow_seen  <= overflow_in;
        end
        cache_code_in   <= cache_evt_code;
        cache_index_in  <= cache_evt_index;
        cache_detail_in <= cache_evt_detail;
        desc_port_in    <= bad_desc_port;
        desc_target_in  <= bad_desc_target;
        desc_msgid_in   <= bad_desc_msgid;
        tgt_index_in    <= tgt_evt_index;
    end

    wire overflow_set = overflow_in && !overflow_seen;

    // CLOCK EDGES
    // A clock-back record is posted only after a clock-lost record, so the
    // first appearance of RXC after reset is not reported.
    reg [3:0] present_seen;
    reg [3:0] lost_reported;

    wire [3:0] clock_lost = present_seen & ~rxc_present;
    wire [3:0] clock_back = ~present_seen & rxc_present & lost_reported;

    always @(posedge clk) begin
        if (rst) begin
            present_seen  <= 4'd0;
            lost_reported <= 4'd0;
        end else begin
            present_seen  <= rxc_present;
            lost_reported <= (lost_reported | clock_lost) & ~clock_back;
        end
    end

    // PENDING EVENTS
    // Each source holds one pending event. Sources: 0 cache, 1 work queues,
    // 2 host link, 3 to 6 RX clock of ports 0 to 3, 7 to 10 target engines,
    // 11 miss-queue overflow.
    wire [SOURCES-1:0] event_valid = {overflow_set, tgt_valid_in, clock_lost | clock_back,
                                      fresh_in, desc_valid_in, cache_valid_in};

    reg  [SOURCES-1:0] pending;
    reg  [3:0]         cache_code;
    reg  [15:0]        cache_index;
    reg  [31:0]        cache_detail;
    reg  [1:0]         desc_port;
    reg  [15:0]        desc_target;
    reg  [31:0]        desc_msgid;
    reg  [3:0]         clock_was_lost;
    reg  [63:0]        tgt_index;

    reg  [3:0]         drain;
    reg                drain_valid;
    integer s;

    always @(*) begin
        drain       = 4'd0;
        drain_valid = 1'b0;
        for (s = SOURCES - 1; s >= 0; s = s - 1)
            if (pending[s]) begin
                drain       = s[3:0];
                drain_valid = 1'b1;
            end
    end

    // record word {code, port, index, detail} of the drained source
    reg  [53:0] drain_word;
    wire [1:0]  drain_port = drain[1:0] + 2'd1;    // sources 3 and 7 are port 0

    always @(*) begin
        case (drain)
            4'd0:    drain_word = {cache_code, 2'd0, cache_index, cache_detail};
            4'd1:    drain_word = {4'd3, desc_port, desc_target, desc_msgid};
            4'd2:    drain_word = {4'd4, 2'd0, 16'd0, 32'd0};
            4'd3, 4'd4, 4'd5, 4'd6:
                     drain_word = {clock_was_lost[drain_port] ? 4'd5 : 4'd6, drain_port, 16'd0, 32'd0};
            4'd11:   drain_word = {4'd9, 2'd0, 16'd0, 32'd0};
            default: drain_word = {4'd8, drain_port, tgt_index[16*drain_port +: 16], 32'd0};
        endcase
    end

    // LOG FIFO
    reg  [5:0]   write_pos;
    reg  [5:0]   read_pos;
    wire [5:0]   stored = write_pos - read_pos;
    reg          log_room;        // registered with a margin of two entries
    wire         log_write = drain_valid && log_room;
    wire [112:0] head;

    ram_sdp_lut #(.WIDTH(113), .DEPTH_LOG2(5)) log (
        .clk(clk), .wr_en(log_write), .wr_addr(write_pos[4:0]),
        .wr_data({drain_word, time_cycles, time_seconds}),
        .rd_addr(read_pos[4:0]), .rd_data(head)
    );

    reg  [1:0] word;
    reg        log_any;        // stored != 0, registered
    wire       word_done = pkt_valid && pkt_ready;
    wire       log_read  = word_done && pkt_last;

    assign pkt_valid = log_any;
    assign pkt_last  = word == 2'd2;

    always @(*) begin
        case (word)
            2'd0:    pkt_data = {39'd0, 9'd16, 6'd0, head[108:107], 8'h63};
            2'd1:    pkt_data = {head[90:59], head[106:91], 6'd0, head[108:107], 4'd0, head[112:109]};
            default: pkt_data = {head[31:0], 5'd0, head[58:32]};
        endcase
    end

    // CAPTURE AND COUNT
    reg     lost;
    integer q;

    wire [SOURCES-1:0] drained = log_write ? ({{(SOURCES-1){1'b0}}, 1'b1} << drain) : {SOURCES{1'b0}};

    always @(posedge clk) begin
        if (rst) begin
            pending           <= {SOURCES{1'b0}};
            write_pos         <= 6'd0;
            read_pos          <= 6'd0;
            word              <= 2'd0;
            err_count         <= 32'd0;
            ecc_corrected     <= 32'd0;
            ecc_uncorrectable <= 32'd0;
            lost_count        <= 32'd0;
            log_room          <= 1'b0;
            log_any           <= 1'b0;
            lost              <= 1'b0;
        end else begin
            pending <= (pending & ~drained) | event_valid;
            if (cache_valid_in && (!pending[0] || drained[0])) begin
                cache_code   <= cache_code_in[3:0];
                cache_index  <= cache_index_in;
                cache_detail <= cache_detail_in;
            end
            if (desc_valid_in && (!pending[1] || drained[1])) begin
                desc_port   <= desc_port_in;
                desc_target <= desc_target_in;
                desc_msgid  <= desc_msgid_in;
            end
            for (q = 0; q < 4; q = q + 1) begin
                if (event_valid[3 + q] && (!pending[3 + q] || drained[3 + q]))
                    clock_was_lost[q] <= clock_lost[q];
                if (tgt_valid_in[q] && (!pending[7 + q] || drained[7 + q]))
                    tgt_index[16*q +: 16] <= tgt_index_in[16*q +: 16];
            end
            log_room  <= stored < 6'd30;
            lost      <= |(event_valid & pending & ~drained);
            if (lost)
                lost_count <= lost_count + 32'd1;

            if (log_write) begin
                write_pos <= write_pos + 6'd1;
                err_count <= err_count + 32'd1;
            end
            if (word_done) begin
                word <= pkt_last ? 2'd0 : word + 2'd1;
                if (pkt_last)
                    read_pos <= read_pos + 6'd1;
            end
            if (log_write && !log_read)
                log_any <= 1'b1;
            else if (log_read && !log_write)
                log_any <= stored != 6'd1;

            if (cache_valid_in && cache_code_in == 8'd1)
                ecc_corrected <= ecc_corrected + 32'd1;
            if (cache_valid_in && cache_code_in == 8'd2)
                ecc_uncorrectable <= ecc_uncorrectable + 32'd1;
        end
    end

endmodule
