// Completion collection from the four initiators, time stamping and COMPLETION packets.
module cpl_collect (
    input  wire         clk,
    input  wire         rst,

    // INITIATORS
    input  wire [3:0]   cpl_valid,
    output wire [3:0]   cpl_ready,
    input  wire [127:0] cpl_msgid,
    input  wire [63:0]  cpl_target,
    input  wire [63:0]  cpl_len,
    input  wire [3:0]   cpl_status,
    input  wire [31:0]  cpl_reason,

    input  wire [47:0]  time_seconds,
    input  wire [26:0]  time_cycles,

    // COMPLETION PACKETS
    output wire         pkt_valid,
    input  wire         pkt_ready,
    output reg  [63:0]  pkt_data,
    output wire         pkt_last,

    input  wire [2:0]   count_index,      // failed, port
    output wire [31:0]  count_value,
    output wire         count_valid       // counter RAM cleared after reset
);

    integer n;

    // INTAKE REGISTERS
    // Each initiator hands its completion to a holding register of its own,
    // and cpl_ready is the empty flag of that register, so neither side
    // sees the other's handshake through logic.
    reg  [3:0]  intake_open;
    reg  [3:0]  held;
    reg  [66:0] held_entry [0:3];   // reason (3), status, length (15), target, message id
    wire [3:0]  capture = cpl_valid & intake_open;
    wire [3:0]  taken;

    assign cpl_ready = intake_open;

    always @(posedge clk) begin
        if (rst) begin
            intake_open <= 4'd0;
            held        <= 4'd0;
        end else begin
            held        <= (held & ~taken) | capture;
            intake_open <= ~((held & ~taken) | capture);
        end
        for (n = 0; n < 4; n = n + 1)
            if (capture[n])
                held_entry[n] <= {cpl_reason[8*n +: 3], cpl_status[n], cpl_len[16*n +: 15],
                                  cpl_target[16*n +: 16], cpl_msgid[32*n +: 32]};
    end

    // ROUND ROBIN
    reg  [1:0] previous;
    reg  [1:0] pick;
    reg        pick_valid;
    reg  [1:0] candidate;
    integer    i;

    always @(*) begin
        pick       = 2'd0;
        pick_valid = 1'b0;
        for (i = 4; i >= 1; i = i - 1) begin
            candidate = previous + i[1:0];
            if (held[candidate]) begin
                pick       = candidate;
                pick_valid = 1'b1;
            end
        end
    end

    // FIFO
    // Entry: reason (3), status, port, length (15), target, message id, seconds, cycles.
    reg  [9:0]   write_pos;
    reg  [9:0]   read_pos;
    reg          head_valid;
    reg          fifo_any;      // stored != 0, registered
    wire [143:0] head;

    // Room is registered from the pointers with a margin of two entries, so
    // that the intake does not wait for the pointer subtraction.
    wire [9:0] stored = write_pos - read_pos;
    reg        room;
    wire       take   = pick_valid && room;

    always @(posedge clk)
        room <= !rst && count_valid && stored < 10'd508;

    assign taken = take ? (4'd1 << pick) : 4'd0;

    wire [66:0]  picked = held_entry[pick];
    wire [143:0] entry  = {picked[66:63], pick, picked[62:0], time_seconds, time_cycles};

    reg  [1:0] word;
    wire       word_done = pkt_valid && pkt_ready;
    wire       pop       = word_done && pkt_last;
    wire       fetch     = fifo_any && (!head_valid || pop);

    ram_sdp #(.WIDTH(144), .DEPTH_LOG2(9), .OLD_DATA_ON_COLLISION(0)) entries (
        .wr_clk(clk), .wr_en(take), .wr_addr(write_pos[8:0]), .wr_data(entry),
        .rd_clk(clk), .rd_en(fetch), .rd_addr(read_pos[8:0]), .rd_data(head)
    );

    always @(posedge clk) begin
        if (rst) begin
            previous   <= 2'd3;
            write_pos  <= 10'd0;
            read_pos   <= 10'd0;
            head_valid <= 1'b0;
            fifo_any   <= 1'b0;
            word       <= 2'd0;
        end else begin
            if (take) begin
                previous  <= pick;
                write_pos <= write_pos + 10'd1;
            end
            if (fetch) begin
                read_pos   <= read_pos + 10'd1;
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end
            if (word_done)
                word <= word + 2'd1;
            if (take && !fetch)
                fifo_any <= 1'b1;
            else if (fetch && !take)
                fifo_any <= stored != 10'd1;
        end
    end

    // PACKET WORDS
    wire [2:0]  head_reason = head[143:141];
    wire        head_status = head[140];
    wire [1:0]  head_port   = head[139:138];
    wire [14:0] head_length = head[137:123];
    wire [15:0] head_target = head[122:107];
    wire [31:0] head_msgid  = head[106:75];
    wire [47:0] head_sec    = head[74:27];
    wire [26:0] head_cycles = head[26:0];

    assign pkt_valid = head_valid;
    assign pkt_last  = word == 2'd3;

    always @(*) begin
        case (word)
            2'd0:    pkt_data = {39'd0, 9'd24, 6'd0, head_port, 8'h62};
            2'd1:    pkt_data = {7'd0, head_status, 6'd0, head_port, head_target, head_msgid};
            2'd2:    pkt_data = {head_sec[31:0], 1'b0, head_length, 8'd0, 5'd0, head_reason};
            default: pkt_data = {16'd0, 5'd0, head_cycles, head_sec[47:32]};
        endcase
    end

    // COUNTERS
    // Completions ok and failed per port sit in LUT RAM with one shared
    // incrementer. A second copy serves the register read. The RAM is cleared
    // for eight cycles after reset, and the intake waits for it.
    reg       counted;
    reg       counted_failed;
    reg [1:0] counted_port;
    reg [3:0] count_clear;

    assign count_valid = count_clear[3];

    always @(posedge clk) begin
        counted        <= take;
        counted_failed <= picked[63];
        counted_port   <= pick;
        if (rst) begin
            counted     <= 1'b0;
            count_clear <= 4'd0;
        end else if (!count_valid) begin
            count_clear <= count_clear + 4'd1;
        end
    end

    wire        count_write = !count_valid || counted;
    wire [2:0]  count_slot  = count_valid ? {counted_failed, counted_port} : count_clear[2:0];
    wire [31:0] count_now;
    wire [31:0] count_next  = count_valid ? count_now + 32'd1 : 32'd0;

    ram_sdp_lut #(.WIDTH(32), .DEPTH_LOG2(3)) counts (
        .clk(clk), .wr_en(count_write), .wr_addr(count_slot), .wr_data(count_next),
        .rd_addr(count_slot), .rd_data(count_now)
    );

    ram_sdp_lut #(.WIDTH(32), .DEPTH_LOG2(3)) count_copy (
        .clk(clk), .wr_en(count_write), .wr_addr(count_slot), .wr_data(count_next),
        .rd_addr(count_index), .rd_data(count_value)
    );

endmodule
