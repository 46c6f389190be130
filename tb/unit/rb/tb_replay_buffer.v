`timescale 1ns/1ps
module tb_replay_buffer;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6 clk = ~clk;

    // DUT SIGNALS
    wire        alloc_valid;
    wire [6:0]  alloc_block;
    reg         alloc_take = 0;
    reg         free_valid = 0;
    reg  [6:0]  free_block = 0;
    reg         abort_valid = 0;
    reg  [6:0]  abort_block = 0;
    wire [7:0]  free_count;
    wire [1:0]  released;
    wire        free_error;
    reg         wr_en = 0;
    reg  [11:0] wr_addr = 0;
    reg  [63:0] wr_data = 0;
    reg         rd_en = 0;
    reg  [11:0] rd_addr = 0;
    wire [63:0] rd_data;
    reg         commit_valid = 0;
    reg  [6:0]  commit_block = 0;
    reg  [8:0]  commit_len = 0;
    reg  [15:0] commit_sum = 0;
    reg         link_valid = 0;
    reg  [6:0]  link_block = 0;
    reg  [6:0]  link_next = 0;
    reg         last_valid = 0;
    reg  [6:0]  last_block = 0;
    reg         slot_valid = 0;
    reg  [6:0]  slot_block = 0;
    reg  [6:0]  slot_value = 0;
    reg         ilink_valid = 0;
    reg  [6:0]  ilink_block = 0;
    reg  [6:0]  ilink_next = 0;
    reg         bt_rd_en = 0;
    reg  [6:0]  bt_rd_block = 0;
    wire [41:0] bt_rd_entry;

    replay_buffer #(.PORT(0)) dut (
        .clk_engine(clk), .rst_engine(rst),
        .alloc_valid(alloc_valid), .alloc_block(alloc_block), .alloc_take(alloc_take),
        .free_valid(free_valid), .free_block(free_block),
        .abort_valid(abort_valid), .abort_block(abort_block),
        .free_count(free_count), .released(released), .free_error(free_error),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
        .bt_commit_valid(commit_valid), .bt_commit_block(commit_block),
        .bt_commit_len(commit_len), .bt_commit_sum(commit_sum),
        .bt_link_valid(link_valid), .bt_link_block(link_block), .bt_link_next(link_next),
        .bt_last_valid(last_valid), .bt_last_block(last_block),
        .bt_slot_valid(slot_valid), .bt_slot_block(slot_block), .bt_slot_value(slot_value),
        .bt_ilink_valid(ilink_valid), .bt_ilink_block(ilink_block), .bt_ilink_next(ilink_next),
        .bt_rd_en(bt_rd_en), .bt_rd_block(bt_rd_block), .bt_rd_entry(bt_rd_entry)
    );

    // CHECKING
    integer passed = 0;
    integer failed = 0;

    task check;
        input        condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // block table entry fields
    wire        e_committed = bt_rd_entry[41];
    wire        e_last      = bt_rd_entry[40];
    wire [6:0]  e_slot      = bt_rd_entry[39:33];
    wire [15:0] e_sum       = bt_rd_entry[32:17];
    wire [8:0]  e_len       = bt_rd_entry[16:8];
    wire        e_next_ok   = bt_rd_entry[7];
    wire [6:0]  e_next      = bt_rd_entry[6:0];

    task read_entry;
        input [6:0] block;
        begin
            bt_rd_en = 1; bt_rd_block = block;
            tick;
            bt_rd_en = 0;
        end
    endtask

    reg [127:0] seen;
    reg [6:0]   taken [0:127];
    integer     i;
    integer     duplicates;
    integer     mismatches;


    initial begin
        #1;
        repeat (3) tick;
        rst = 0;
        tick;

        // NO UNKNOWN CONTROL OUTPUT AFTER RESET
        check((^{alloc_valid, free_count, released, free_error}) !== 1'bx, "controls known after reset");

        // CLEAR SWEEP
        check(!alloc_valid, "no alloc during sweep");
        i = 0;
        while (!alloc_valid && i < 200) begin
            tick;
            i = i + 1;
        end
        check(i >= 120 && i <= 130, "sweep takes 128 cycles");
        check(free_count == 128 && alloc_valid, "reset free count");

        // ALLOCATE EVERY BLOCK
        seen = 0;
        duplicates = 0;
        for (i = 0; i < 128; i = i + 1) begin
            if (seen[alloc_block]) duplicates = duplicates + 1;
            seen[alloc_block] = 1'b1;
            taken[i] = alloc_block;
            alloc_take = 1;
            tick;
        end
        alloc_take = 0;
        check(duplicates == 0 && (&seen), "128 distinct blocks");
        check(free_count == 0 && !alloc_valid, "empty after 128");

        // TWO RETURNS IN ONE CYCLE
        // A return shows on released and free_error two cycles after it is
        // presented, is counted in the third and can be handed out in the fourth.
        commit_valid = 1; commit_block = 7'd5; commit_len = 9'd256; commit_sum = 16'd1;
        tick;
        commit_valid = 0;
        free_valid = 1; free_block = 7'd5;
        abort_valid = 1; abort_block = 7'd9;
        tick;
        free_valid = 0; abort_valid = 0;
        check(released == 2'd0 && free_count == 0, "return not seen after one cycle");
        tick;
        check(released == 2'd1 && !free_error, "abort gives no credit");
        repeat (2) tick;
        check(free_count == 2 && alloc_valid, "count after two returns");
        check(alloc_block == 7'd5, "free port block first");

        // DOUBLE FREE IGNORED
        free_valid = 1; free_block = 7'd5;
        tick;
        free_valid = 0;
        tick;
        check(free_error && released == 2'd0, "double free flagged");
        tick;
        check(free_count == 2, "double free not counted");

        // FREE OF AN UNCOMMITTED BLOCK IGNORED
        free_valid = 1; free_block = 7'd21;
        tick;
        free_valid = 0;
        tick;
        check(free_error && released == 2'd0, "uncommitted free flagged");

        // ABORT RETURNS AN UNCOMMITTED BLOCK
        abort_valid = 1; abort_block = 7'd20;
        tick;
        abort_valid = 0;
        repeat (2) tick;
        check(free_count == 3, "count after abort");

        // REALLOCATION IN RETURN ORDER
        check(alloc_block == 7'd5, "realloc 5");
        alloc_take = 1; tick;
        check(alloc_block == 7'd9, "realloc 9");
        tick;
        check(alloc_block == 7'd20, "realloc 20");
        tick;
        alloc_take = 0;
        check(free_count == 0 && !alloc_valid, "empty again");

        // ALLOC AND FREE IN ONE CYCLE
        // Block 34 reaches the count in the cycle that block 33 is taken.
        abort_valid = 1; abort_block = 7'd33;
        tick;
        abort_valid = 0;
        tick;
        abort_valid = 1; abort_block = 7'd34;
        tick;
        abort_valid = 0;
        tick;
        check(alloc_valid && alloc_block == 7'd33 && free_count == 1, "first return handed out");
        alloc_take = 1;
        tick;
        alloc_take = 0;
        tick;
        check(free_count == 1 && alloc_block == 7'd34, "alloc with free same cycle");

        // DATA RAM
        wr_en = 1; wr_addr = {7'd34, 5'd0}; wr_data = 64'h0123456789ABCDEF;
        tick;
        wr_addr = {7'd34, 5'd31}; wr_data = 64'hFEDCBA9876543210;
        tick;
        wr_en = 0;
        rd_en = 1; rd_addr = {7'd34, 5'd0};
        tick;
        check(rd_data == 64'h0123456789ABCDEF, "data word 0");
        rd_addr = {7'd34, 5'd31};
        tick;
        rd_en = 0;
        check(rd_data == 64'hFEDCBA9876543210, "data word 31");

        // COMMIT
        commit_valid = 1; commit_block = 7'd34; commit_len = 9'd200; commit_sum = 16'hBEEF;
        tick;
        commit_valid = 0;
        tick;
        read_entry(7'd34);
        check(e_committed && !e_last && !e_next_ok && e_len == 200 && e_sum == 16'hBEEF,
              "commit entry");

        // LINK, LAST AND SLOT
        link_valid = 1; link_block = 7'd34; link_next = 7'd77;
        last_valid = 1; last_block = 7'd34;
        slot_valid = 1; slot_block = 7'd34; slot_value = 7'd99;
        tick;
        link_valid = 0; last_valid = 0; slot_valid = 0;
        tick;
        read_entry(7'd34);
        check(e_next_ok && e_next == 7'd77 && e_last && e_slot == 7'd99, "link last slot");

        // INITIATOR LINK OVERRIDES
        ilink_valid = 1; ilink_block = 7'd34; ilink_next = 7'd12;
        tick;
        ilink_valid = 0;
        tick;
        read_entry(7'd34);
        check(e_next_ok && e_next == 7'd12, "ilink newest");
        link_valid = 1; link_block = 7'd34; link_next = 7'd66;
        tick;
        link_valid = 0;
        tick;
        read_entry(7'd34);
        check(e_next == 7'd66, "link newest again");

        // READ DURING WRITE RETURNS OLD ENTRY
        bt_rd_en = 1; bt_rd_block = 7'd34;
        slot_valid = 1; slot_block = 7'd34; slot_value = 7'd3;
        tick;
        bt_rd_en = 0; slot_valid = 0;
        check(e_slot == 7'd99, "read during write old");
        read_entry(7'd34);
        check(e_slot == 7'd3, "write visible next cycle");

        // ENTRY HOLDS BETWEEN READS
        commit_valid = 1; commit_block = 7'd50; commit_len = 9'd17; commit_sum = 16'hA5A5;
        slot_valid = 1; slot_block = 7'd50; slot_value = 7'd21;
        tick;
        commit_valid = 0; slot_valid = 0;
        tick;
        read_entry(7'd50);
        commit_valid = 1; commit_len = 9'd18; commit_sum = 16'h5A5A;
        slot_valid = 1; slot_value = 7'd22;
        tick;
        commit_valid = 0; slot_valid = 0;
        repeat (2) tick;
        check(e_sum == 16'hA5A5 && e_slot == 7'd21 && e_len == 17, "entry holds without a read");
        read_entry(7'd50);
        check(e_sum == 16'h5A5A && e_slot == 7'd22 && e_len == 18, "next read sees new entry");

        // RECOMMIT CLEARS LINK AND LAST
        commit_valid = 1; commit_block = 7'd34; commit_len = 9'd256; commit_sum = 16'h1234;
        tick;
        commit_valid = 0;
        tick;
        read_entry(7'd34);
        check(e_committed && !e_last && !e_next_ok && e_len == 256, "recommit clears");

        // FREE CLEARS COMMITTED
        alloc_take = 1;
        tick;
        alloc_take = 0;
        free_valid = 1; free_block = 7'd34;
        tick;
        free_valid = 0;
        tick;
        check(!free_error && released == 2'd1, "committed block freed");
        read_entry(7'd34);
        check(!e_committed, "free clears committed");

        // COMMIT WITH LINK AND LAST IN ONE CYCLE
        commit_valid = 1; commit_block = 7'd40; commit_len = 9'd256; commit_sum = 16'h0101;
        tick;
        commit_block = 7'd41; commit_len = 9'd8;
        link_valid = 1; link_block = 7'd40; link_next = 7'd41;
        last_valid = 1; last_block = 7'd40;
        tick;
        commit_valid = 0; link_valid = 0; last_valid = 0;
        repeat (2) tick;
        read_entry(7'd40);
        check(e_committed && e_next_ok && e_next == 7'd41 && e_last, "held link and last");
        read_entry(7'd41);
        check(e_committed && !e_next_ok && !e_last && e_len == 8, "commit beside held writes");

        // BLOCKS SHARING A FLAG WORD
        for (i = 42; i < 48; i = i + 1) begin
            commit_valid = 1; commit_block = i; commit_len = 9'd256; commit_sum = 16'h0202;
            tick;
            commit_valid = 0;
            tick;
        end
        free_valid = 1; free_block = 7'd43;
        tick;
        free_valid = 0;
        tick;
        mismatches = 0;
        for (i = 40; i < 48; i = i + 1) begin
            read_entry(i);
            if (e_committed != (i != 43))
                mismatches = mismatches + 1;
        end
        check(mismatches == 0, "free leaves neighbours committed");
        free_valid = 1; free_block = 7'd43;
        tick;
        free_valid = 0;
        tick;
        check(free_error, "neighbour free does not recommit");
        ilink_valid = 1; ilink_block = 7'd45; ilink_next = 7'd5;
        tick;
        ilink_valid = 0;
        link_valid = 1; link_block = 7'd45; link_next = 7'd15;
        tick;
        link_valid = 1; link_block = 7'd46; link_next = 7'd6;
        tick;
        link_valid = 0;
        ilink_valid = 1; ilink_block = 7'd47; ilink_next = 7'd7;
        tick;
        ilink_valid = 0;
        read_entry(7'd44);
        check(e_committed && !e_next_ok, "unlinked neighbour");
        read_entry(7'd45);
        check(e_next_ok && e_next == 7'd15, "work-queue link after initiator link");
        read_entry(7'd46);
        check(e_next_ok && e_next == 7'd6, "work-queue link beside others");
        read_entry(7'd47);
        check(e_next_ok && e_next == 7'd7, "second initiator link");

        // RESET IN USE
        rst = 1;
        #1;
        check(!alloc_valid, "no alloc during reset");
        tick; rst = 0;
        repeat (131) tick;
        check(free_count == 128 && alloc_valid, "reset restores count");
        read_entry(7'd40);
        check(!e_committed && !e_next_ok && !e_last, "reset clears flags");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
