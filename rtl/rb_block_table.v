// Block table of one replay buffer: chain, length, sum, slot and flags per block.
module rb_block_table (
    input  wire        clk,
    input  wire        rst,
    output reg         ready,            // clear sweep finished

    input  wire        commit_valid,
    input  wire [6:0]  commit_block,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  commit_len,       // bit 8 is implied by a zero low byte
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0] commit_sum,
    input  wire        link_valid,
    input  wire [6:0]  link_block,
    input  wire [6:0]  link_next,
    input  wire        last_valid,
    input  wire [6:0]  last_block,

    input  wire        slot_valid,
    input  wire [6:0]  slot_block,
    input  wire [6:0]  slot_value,
    input  wire        ilink_valid,
    input  wire [6:0]  ilink_block,
    input  wire [6:0]  ilink_next,

    input  wire        free_valid,
    input  wire [6:0]  free_block,
    output wire        free_accept,      // block was committed, so it can be returned

    input  wire        rd_en,
    input  wire [6:0]  rd_block,
    output wire [41:0] rd_entry
);

    // FLAG WORDS
    // Every one-bit flag is kept four blocks to a word, so a copy of all 128
    // flags takes two LUT RAM cells instead of eight. A write puts the new bit
    // into the word read at the write address in the same cycle, from a copy
    // kept for that read or one that is read there anyway.
    function [3:0] merge_bit;
        input [3:0] word;
        input [1:0] position;
        input       value;
        begin
            merge_bit = word;
            merge_bit[position] = value;
        end
    endfunction

    // CLEAR SWEEP
    // The flag RAMs are cleared block by block after reset, because LUT RAM
    // has no reset.
    reg  [6:0] sweep;

    always @(posedge clk) begin
        if (rst) begin
            sweep <= 7'd0;
            ready <= 1'b0;
        end else if (!ready) begin
            sweep <= sweep + 7'd1;
            ready <= sweep == 7'd127;
        end
    end

    // HELD WRITES
    // A link or last that meets a commit in the same cycle is applied one
    // cycle later. Commits of one port are at least two cycles apart.
    reg        link_held;
    reg  [6:0] link_held_block;
    reg  [6:0] link_held_next;
    reg        last_held;
    reg  [6:0] last_held_block;

    wire       link_now   = link_held || link_valid;
    wire [6:0] link_addr  = link_held ? link_held_block : link_block;
    wire [6:0] link_data  = link_held ? link_held_next : link_next;
    wire       last_now   = last_held || last_valid;
    wire [6:0] last_addr  = last_held ? last_held_block : last_block;

    always @(posedge clk) begin
        if (rst) begin
            link_held <= 1'b0;
            last_held <= 1'b0;
        end else begin
            if (commit_valid) begin
                link_held <= link_now;
                last_held <= last_now;
            end else begin
                link_held <= link_held && link_valid;
                last_held <= last_held && last_valid;
            end
            if (link_valid && (commit_valid || link_held)) begin
                link_held_block <= link_block;
                link_held_next  <= link_next;
            end
            if (last_valid && (commit_valid || last_held))
                last_held_block <= last_block;
        end
    end

    // WORK-QUEUE CHAIN PORT
    // Commit and link share one write port: commit clears the link, link sets it.
    wire        chain_we   = !ready || commit_valid || link_now;
    wire [6:0]  chain_addr = !ready ? sweep : commit_valid ? commit_block : link_addr;
    wire        chain_set  = ready && !commit_valid;
    wire [7:0]  chain_word;
    wire        select_ini_at_chain;

    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(7)) chain_ram (
        .clk(clk), .wr_en(chain_we), .wr_addr(chain_addr),
        .wr_data({chain_set, link_data}),
        .rd_addr(rd_block), .rd_data(chain_word)
    );

    // INITIATOR CHAIN PORT
    wire       ini_we   = !ready || ilink_valid;
    wire [6:0] ini_addr = !ready ? sweep : ilink_block;
    wire [6:0] ini_next;
    wire       select_ini_at_read;

    // NEWEST POINTER SELECT
    // The initiator's copy is newest when the two select bits differ. Each
    // port sets its own bit from the other's current value, so no bit has two
    // writers, as long as both ports never write one block in the same cycle.
    wire select_wq_at_ini;
    wire select_wq_at_read;

    wire select_wq_value  = !ready ? 1'b0 : select_ini_at_chain;
    wire select_ini_value = !ready ? 1'b0 : !select_wq_at_ini;

    wire [3:0] select_wq_at_write;
    wire [3:0] select_wq_word_ini;
    wire [3:0] select_wq_word_read;
    wire [3:0] select_wq_word = merge_bit(select_wq_at_write, chain_addr[1:0], select_wq_value);

    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) select_wq_w (
        .clk(clk), .wr_en(chain_we), .wr_addr(chain_addr[6:2]), .wr_data(select_wq_word),
        .rd_addr(chain_addr[6:2]), .rd_data(select_wq_at_write)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) select_wq_a (
        .clk(clk), .wr_en(chain_we), .wr_addr(chain_addr[6:2]), .wr_data(select_wq_word),
        .rd_addr(ilink_block[6:2]), .rd_data(select_wq_word_ini)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) select_wq_b (
        .clk(clk), .wr_en(chain_we), .wr_addr(chain_addr[6:2]), .wr_data(select_wq_word),
        .rd_addr(rd_block[6:2]), .rd_data(select_wq_word_read)
    );

    assign select_wq_at_ini  = select_wq_word_ini[ilink_block[1:0]];
    assign select_wq_at_read = select_wq_word_read[rd_block[1:0]];

    wire [3:0] select_ini_at_write;
    wire [3:0] select_ini_word_chain;
    wire [3:0] select_ini_word = merge_bit(select_ini_at_write, ini_addr[1:0], select_ini_value);

    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) select_ini_w (
        .clk(clk), .wr_en(ini_we), .wr_addr(ini_addr[6:2]), .wr_data(select_ini_word),
        .rd_addr(ini_addr[6:2]), .rd_data(select_ini_at_write)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) select_ini_a (
        .clk(clk), .wr_en(ini_we), .wr_addr(ini_addr[6:2]), .wr_data(select_ini_word),
        .rd_addr(chain_addr[6:2]), .rd_data(select_ini_word_chain)
    );

    assign select_ini_at_chain = select_ini_word_chain[chain_addr[1:0]];

    // The initiator's pointer shares a RAM with its select bit. The sweep
    // writes a stale pointer, which is never selected.
    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(7)) ini_ram (
        .clk(clk), .wr_en(ini_we), .wr_addr(ini_addr), .wr_data({select_ini_value, ilink_next}),
        .rd_addr(rd_block), .rd_data({select_ini_at_read, ini_next})
    );

    // COMMITTED FLAG
    // Committed is the XOR of a bit set by commit and a bit set by free, for
    // the same reason as the select bits.
    wire commit_we   = !ready || commit_valid;
    wire [6:0] commit_addr = !ready ? sweep : commit_block;
    wire free_we     = !ready || free_accept;
    wire [4:0] free_word = !ready ? sweep[6:2] : free_block[6:2];

    wire set_at_free, set_at_read;
    wire clear_at_commit, clear_at_free, clear_at_read;

    wire set_value   = !ready ? 1'b0 : !clear_at_commit;
    wire clear_value = !ready ? 1'b0 : set_at_free;

    assign free_accept = ready && free_valid && (set_at_free ^ clear_at_free);

    wire [3:0] set_at_write;
    wire [3:0] set_word_free;
    wire [3:0] set_word_read;
    wire [3:0] set_word = merge_bit(set_at_write, commit_addr[1:0], set_value);

    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) set_w (
        .clk(clk), .wr_en(commit_we), .wr_addr(commit_addr[6:2]), .wr_data(set_word),
        .rd_addr(commit_addr[6:2]), .rd_data(set_at_write)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) set_a (
        .clk(clk), .wr_en(commit_we), .wr_addr(commit_addr[6:2]), .wr_data(set_word),
        .rd_addr(free_block[6:2]), .rd_data(set_word_free)
    );

    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) set_b (
        .clk(clk), .wr_en(commit_we), .wr_addr(commit_addr[6:2]), .wr_data(set_word),
        .rd_addr(rd_block[6:2]), .rd_data(set_word_read)
    );

    assign set_at_free = set_word_free[free_block[1:0]];
    assign set_at_read = set_word_read[rd_block[1:0]];

    // The clear word is merged from the copy read at the free port, which does
    // not follow the sweep, so the sweep writes whole zero words instead.
    wire [3:0] clear_word_commit;
    wire [3:0] clear_word_free;
    wire [3:0] clear_word_read;
    wire [3:0] clear_word = !ready ? 4'd0 : merge_bit(clear_word_free, free_block[1:0], clear_value);

    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) clear_a (
        .clk(clk), .wr_en(free_we), .wr_addr(free_word), .wr_data(clear_word),
        .rd_addr(commit_block[6:2]), .rd_data(clear_word_commit)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) clear_b (
        .clk(clk), .wr_en(free_we), .wr_addr(free_word), .wr_data(clear_word),
        .rd_addr(free_block[6:2]), .rd_data(clear_word_free)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) clear_c (
        .clk(clk), .wr_en(free_we), .wr_addr(free_word), .wr_data(clear_word),
        .rd_addr(rd_block[6:2]), .rd_data(clear_word_read)
    );

    assign clear_at_commit = clear_word_commit[commit_block[1:0]];
    assign clear_at_free   = clear_word_free[free_block[1:0]];
    assign clear_at_read   = clear_word_read[rd_block[1:0]];

    // LAST OF MESSAGE
    wire       last_we   = !ready || commit_valid || last_now;
    wire [6:0] last_wr   = !ready ? sweep : commit_valid ? commit_block : last_addr;
    wire [3:0] last_at_write;
    wire [3:0] last_word_read;
    wire [3:0] last_word = merge_bit(last_at_write, last_wr[1:0], ready && !commit_valid);

    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) last_w (
        .clk(clk), .wr_en(last_we), .wr_addr(last_wr[6:2]), .wr_data(last_word),
        .rd_addr(last_wr[6:2]), .rd_data(last_at_write)
    );
    ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(5)) last_ram (
        .clk(clk), .wr_en(last_we), .wr_addr(last_wr[6:2]), .wr_data(last_word),
        .rd_addr(rd_block[6:2]), .rd_data(last_word_read)
    );

    wire last_flag = last_word_read[rd_block[1:0]];

    // LENGTH
    // A length of 256 is kept as 0, so the RAM is eight bits wide. The work
    // queues never commit an empty block.
    wire [7:0] length_low;
    wire [8:0] length = {length_low == 8'd0, length_low};

    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(7)) length_ram (
        .clk(clk), .wr_en(commit_we), .wr_addr(commit_addr),
        .wr_data(commit_len[7:0]),
        .rd_addr(rd_block), .rd_data(length_low)
    );

    // SUM AND SLOT
    // Only the sum and the slot are in block RAM. The initiator decides its
    // next state from every other field in the cycle after the read, which
    // leaves no room for the block RAM's 4 ns clock-to-output.
    wire [15:0] sum;
    wire [6:0]  slot;

    ram_sdp #(.WIDTH(16), .DEPTH_LOG2(7)) sum_ram (
        .wr_clk(clk), .wr_en(commit_valid), .wr_addr(commit_block), .wr_data(commit_sum),
        .rd_clk(clk), .rd_en(rd_en), .rd_addr(rd_block), .rd_data(sum)
    );

    ram_sdp #(.WIDTH(7), .DEPTH_LOG2(7)) slot_ram (
        .wr_clk(clk), .wr_en(slot_valid), .wr_addr(slot_block), .wr_data(slot_value),
        .rd_clk(clk), .rd_en(rd_en), .rd_addr(rd_block), .rd_data(slot)
    );

    // READ PORT
    wire from_ini = select_wq_at_read ^ select_ini_at_read;
    reg  [1:0] flags;
    reg  [8:0] length_read;
    reg  [7:0] next_read;

    always @(posedge clk) begin
        if (rd_en) begin
            flags       <= {set_at_read ^ clear_at_read, last_flag};
            length_read <= length;
            next_read   <= {from_ini || chain_word[7], from_ini ? ini_next : chain_word[6:0]};
        end
    end

    assign rd_entry = {flags, slot, sum, length_read, next_read};

endmodule
