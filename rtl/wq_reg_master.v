// Register bus master with its request queue and the REG_READ_DATA packet source.
module wq_reg_master (
    input  wire        clk,
    input  wire        rst,

    // REQUESTS FROM INGRESS
    input  wire        push,
    input  wire [56:0] push_entry,    // {write, address, data, tag}
    output wire        full,

    // REGISTER BUS
    output wire        reg_valid,
    input  wire        reg_ready,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    output wire [7:0]  reg_tag,
    input  wire        rsp_valid,
    output wire        rsp_ready,
    input  wire [7:0]  rsp_tag,
    input  wire [31:0] rsp_data,
    input  wire        rsp_status,

    // REG_READ_DATA PACKETS
    output wire        pkt_valid,
    input  wire        pkt_ready,
    output wire [63:0] pkt_data,
    output wire        pkt_last,

    // CREDIT EVENTS
    output wire        write_done,
    output wire        read_done,
    output wire [4:0]  writes_held,
    output wire [1:0]  reads_held
);

    // REQUEST QUEUE
    reg  [5:0]  write_pos;
    reg  [5:0]  read_pos;
    reg  [5:0]  level;
    wire [56:0] head;

    assign full = level[5];

    ram_sdp_lut #(.WIDTH(57), .DEPTH_LOG2(5)) requests (
        .clk(clk), .wr_en(push && !full), .wr_addr(write_pos[4:0]), .wr_data(push_entry),
        .rd_addr(read_pos[4:0]), .rd_data(head)
    );

    // REQUEST REGISTER
    // The head is copied out of the LUT RAM before the bus sees it, and the
    // next request is fetched while the current one is outstanding.
    reg         request_valid;
    reg  [56:0] request;

    wire fetch = !request_valid && level != 6'd0;

    // BUS HANDSHAKE
    // One access is outstanding at a time, so the address of a read is
    // still known when its data returns.
    reg         outstanding;
    reg         outstanding_read;
    reg  [15:0] outstanding_addr;
    reg         data_full;
    reg         data_word;
    reg  [63:0] data_record;

    assign reg_valid = request_valid && !outstanding;
    assign reg_write = request[56];
    assign reg_addr  = request[55:40];
    assign reg_wdata = request[39:8];
    assign reg_tag   = request[7:0];
    assign rsp_ready = outstanding && (!outstanding_read || !data_full);

    wire issue    = reg_valid && reg_ready;
    wire response = rsp_valid && rsp_ready;

    assign write_done = response && !outstanding_read;

    // REG_READ_DATA
    assign pkt_valid = data_full;
    assign pkt_data  = data_word ? data_record : {39'd0, 9'd8, 8'd0, 8'h64};
    assign pkt_last  = data_word;
    assign read_done = pkt_valid && pkt_ready && pkt_last;

    // HELD COUNTS
    reg [4:0] write_count;
    reg [1:0] read_count;
    wire push_write = push && !full && push_entry[56];
    wire push_read  = push && !full && !push_entry[56];

    assign writes_held = write_count;
    assign reads_held  = read_count;

    always @(posedge clk) begin
        if (rst) begin
            write_pos        <= 6'd0;
            read_pos         <= 6'd0;
            level            <= 6'd0;
            request_valid    <= 1'b0;
            outstanding      <= 1'b0;
            outstanding_read <= 1'b0;
            data_full        <= 1'b0;
            data_word        <= 1'b0;
            write_count      <= 5'd0;
            read_count       <= 2'd0;
        end else begin
            if (push && !full)
                write_pos <= write_pos + 6'd1;
            level <= level + {5'd0, push && !full} - {5'd0, fetch};
            if (fetch) begin
                read_pos      <= read_pos + 6'd1;
                request_valid <= 1'b1;
            end
            if (issue) begin
                request_valid    <= 1'b0;
                outstanding      <= 1'b1;
                outstanding_read <= !reg_write;
                outstanding_addr <= reg_addr;
            end
            if (response) begin
                outstanding <= 1'b0;
                if (outstanding_read) begin
                    data_full   <= 1'b1;
                    data_word   <= 1'b0;
                    data_record <= {rsp_data, 7'd0, rsp_status, rsp_tag, outstanding_addr};
                end
            end
            if (pkt_valid && pkt_ready) begin
                data_word <= 1'b1;
                if (pkt_last)
                    data_full <= 1'b0;
            end
            write_count <= write_count + {4'd0, push_write} - {4'd0, write_done};
            read_count  <= read_count + {1'd0, push_read} - {1'd0, read_done};
        end
    end

    always @(posedge clk)
        if (fetch)
            request <= head;

endmodule
