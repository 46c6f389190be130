// Replay buffer of one port: 128 blocks of 256 bytes with free list and block table.
/* verilator lint_off UNUSEDPARAM */
module replay_buffer #(
    parameter PORT = 0    // instance number, kept for the common port parameter
) (
    input  wire        clk_engine,
    input  wire        rst_engine,

    // ALLOCATION
    output wire        alloc_valid,
    output wire [6:0]  alloc_block,
    input  wire        alloc_take,
    input  wire        free_valid,
    input  wire [6:0]  free_block,
    input  wire        abort_valid,
    input  wire [6:0]  abort_block,
    output wire [7:0]  free_count,
    output wire [1:0]  released,
    output wire        free_error,

    // DATA
    input  wire        wr_en,
    input  wire [11:0] wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_en,
    input  wire [11:0] rd_addr,
    output wire [63:0] rd_data,

    // BLOCK TABLE
    input  wire        bt_commit_valid,
    input  wire [6:0]  bt_commit_block,
    input  wire [8:0]  bt_commit_len,
    input  wire [15:0] bt_commit_sum,
    input  wire        bt_link_valid,
    input  wire [6:0]  bt_link_block,
    input  wire [6:0]  bt_link_next,
    input  wire        bt_last_valid,
    input  wire [6:0]  bt_last_block,
    input  wire        bt_slot_valid,
    input  wire [6:0]  bt_slot_block,
    input  wire [6:0]  bt_slot_value,
    input  wire        bt_ilink_valid,
    input  wire [6:0]  bt_ilink_block,
    input  wire [6:0]  bt_ilink_next,
    input  wire        bt_rd_en,
    input  wire [6:0]  bt_rd_block,
    output wire [41:0] bt_rd_entry
);

    /* verilator lint_on UNUSEDPARAM */

    // INPUT REGISTERS
    // Every write into the block table and the free list is registered here,
    // so no LUT RAM write enable or address is decoded from another unit's
    // logic. The work queues and the initiator are delayed alike, which keeps
    // their order. Reads, slot writes and data writes go straight to their RAMs.
    reg        commit_valid;
    reg  [6:0] commit_block;
    reg  [8:0] commit_len;
    reg [15:0] commit_sum;
    reg        link_valid;
    reg  [6:0] link_block;
    reg  [6:0] link_next;
    reg        last_valid;
    reg  [6:0] last_block;
    reg        ilink_valid;
    reg  [6:0] ilink_block;
    reg  [6:0] ilink_next;
    reg        table_free_valid;
    reg  [6:0] table_free_block;
    reg        table_abort_valid;
    reg  [6:0] table_abort_block;

    always @(posedge clk_engine) begin
        if (rst_engine) begin
            commit_valid      <= 1'b0;
            link_valid        <= 1'b0;
            last_valid        <= 1'b0;
            ilink_valid       <= 1'b0;
            table_free_valid  <= 1'b0;
            table_abort_valid <= 1'b0;
        end else begin
            commit_valid      <= bt_commit_valid;
            link_valid        <= bt_link_valid;
            last_valid        <= bt_last_valid;
            ilink_valid       <= bt_ilink_valid;
            table_free_valid  <= free_valid;
            table_abort_valid <= abort_valid;
        end
        commit_block      <= bt_commit_block;
        commit_len        <= bt_commit_len;
        commit_sum        <= bt_commit_sum;
        link_block        <= bt_link_block;
        link_next         <= bt_link_next;
        last_block        <= bt_last_block;
        ilink_block       <= bt_ilink_block;
        ilink_next        <= bt_ilink_next;
        table_free_block  <= free_block;
        table_abort_block <= abort_block;
    end

    // BLOCK TABLE
    wire table_ready;
    wire free_accept;
    reg  free_refused;

    always @(posedge clk_engine) begin
        if (rst_engine)
            free_refused <= 1'b0;
        else
            free_refused <= table_free_valid && !free_accept;
    end

    assign free_error = free_refused;

    rb_block_table block_table (
        .clk(clk_engine), .rst(rst_engine), .ready(table_ready),
        .commit_valid(commit_valid), .commit_block(commit_block),
        .commit_len(commit_len), .commit_sum(commit_sum),
        .link_valid(link_valid), .link_block(link_block), .link_next(link_next),
        .last_valid(last_valid), .last_block(last_block),
        .slot_valid(bt_slot_valid), .slot_block(bt_slot_block), .slot_value(bt_slot_value),
        .ilink_valid(ilink_valid), .ilink_block(ilink_block), .ilink_next(ilink_next),
        .free_valid(table_free_valid), .free_block(table_free_block), .free_accept(free_accept),
        .rd_en(bt_rd_en), .rd_block(bt_rd_block), .rd_entry(bt_rd_entry)
    );

    // FREE LIST
    rb_free_list free_list (
        .clk(clk_engine), .rst(rst_engine), .enable(table_ready),
        .alloc_valid(alloc_valid), .alloc_block(alloc_block), .alloc_take(alloc_take),
        .free_valid(free_accept), .free_block(table_free_block),
        .abort_valid(table_abort_valid), .abort_block(table_abort_block),
        .free_count(free_count), .released(released)
    );

    // DATA RAM
    ram_sdp #(.WIDTH(64), .DEPTH_LOG2(12), .OLD_DATA_ON_COLLISION(0)) data_ram (
        .wr_clk(clk_engine), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_clk(clk_engine), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data)
    );

endmodule
