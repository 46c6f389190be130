// Egress toward the controller: credit check per class and round-robin at packet boundaries.
module wq_egress (
    input  wire         clk,
    input  wire         rst,

    // sources 0..3 segments (class 0), 4 records (class 1), 5 register data (class 2)
    input  wire [5:0]   src_valid,
    output wire [5:0]   src_ready,
    input  wire [383:0] src_data,
    input  wire [5:0]   src_last,

    input  wire [35:0]  host_grant,
    input  wire         host_grant_valid,
    input  wire         link_fresh_evt,     // the controller's counters restarted

    output reg          tx_valid,
    input  wire         tx_ready,
    output reg  [63:0]  tx_data,
    output reg          tx_last
);

    // CREDITS
    // The controller's grants are taken into a register first. They already
    // arrive through a handshake whose delay is not fixed, and a later grant
    // only delays a start.
    reg  [11:0] sent [0:2];
    reg  [2:0]  credit_ok;
    reg  [35:0] grant;
    reg         grant_valid;

    always @(posedge clk) begin
        grant       <= host_grant;
        grant_valid <= !rst && host_grant_valid;
    end

    function [1:0] class_of;
        input [2:0] source;
        class_of = (source == 3'd5) ? 2'd2 : (source == 3'd4) ? 2'd1 : 2'd0;
    endfunction

    // Registered one cycle behind the sent counters. Every egress packet has at
    // least two words, so the next start of a class always sees the updated count.
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_credit
            wire [11:0] room = grant[12*c +: 12] - sent[c];
            always @(posedge clk)
                credit_ok[c] <= !rst && grant_valid && room != 12'd0 && !room[11];
        end
    endgenerate

    // SOURCE SELECT
    // Every ready that leaves comes from the one-hot active register and the
    // spare flag of the output buffer. The pick works from valids sampled a
    // cycle late, which is safe because a source drops its valid only when a
    // word is taken. The sample is cleared with the last word of a packet, so
    // a source is never started on the valid of a packet that has gone.
    reg  [5:0]  seen_valid;
    (* fsm_encoding = "none" *)
    reg  [5:0]  active;
    reg  [2:0]  previous;
    reg         spare_valid;
    reg  [63:0] spare_data;
    reg         spare_last;

    assign src_ready = rst ? 6'd0 : active & {6{!spare_valid}};

    wire [5:0] transfer = src_valid & src_ready;
    wire [5:0] ending   = transfer & src_last;
    wire       push     = transfer != 6'd0;

    // The spare word joins the source words as a seventh term, so a source
    // word passes two LUT levels on its way into the output register.
    reg  [63:0] word;
    reg         word_last;
    integer i;

    always @(*) begin
        word      = spare_valid ? spare_data : 64'd0;
        word_last = spare_valid && spare_last;
        for (i = 0; i < 6; i = i + 1) begin
            word      = word | (src_data[64*i +: 64] & {64{src_ready[i]}});
            word_last = word_last | (src_last[i] & src_ready[i]);
        end
    end

    // The valids are paired by hand because synthesis otherwise chains the
    // six terms, which puts four LUT levels after a source's valid.
    (* keep *) wire [2:0] valid_pair = {|transfer[5:4], |transfer[3:2], |transfer[1:0]};
    wire word_valid = spare_valid || valid_pair != 3'd0;

    // ROUND-ROBIN PICK
    reg  [5:0] eligible;
    reg  [2:0] pick;
    reg        pick_valid;
    reg  [3:0] candidate;

    always @(*) begin
        for (i = 0; i < 6; i = i + 1)
            eligible[i] = seen_valid[i] && credit_ok[class_of(i[2:0])];
        pick       = 3'd0;
        pick_valid = 1'b0;
        for (i = 6; i >= 1; i = i - 1) begin
            candidate = {1'b0, previous} + i[3:0];
            if (candidate >= 4'd6)
                candidate = candidate - 4'd6;
            if (eligible[candidate[2:0]]) begin
                pick       = candidate[2:0];
                pick_valid = 1'b1;
            end
        end
    end

    // A packet ends with its last word, and the next pick is made in the
    // cycle after, so the live valids and lasts only reach the active
    // register through the end test.
    wire choose   = active == 6'd0;
    wire starting = choose && pick_valid;

    // PACKET STATE
    // Each class counter has its own incrementer, so the pick only drives
    // the enables.
    wire [2:0] start_class = {starting && pick == 3'd5, starting && pick == 3'd4,
                              starting && pick < 3'd4};

    always @(posedge clk) begin
        if (rst) begin
            seen_valid <= 6'd0;
            active     <= 6'd0;
            previous   <= 3'd5;
            sent[0]    <= 12'd0;
            sent[1]    <= 12'd0;
            sent[2]    <= 12'd0;
        end else begin
            seen_valid <= src_valid & ~ending;
            if (link_fresh_evt) begin
                sent[0] <= 12'd0;
                sent[1] <= 12'd0;
                sent[2] <= 12'd0;
            end else begin
                if (start_class[0]) sent[0] <= sent[0] + 12'd1;
                if (start_class[1]) sent[1] <= sent[1] + 12'd1;
                if (start_class[2]) sent[2] <= sent[2] + 12'd1;
            end
            if (choose)
                active <= starting ? (6'd1 << pick) : 6'd0;
            else
                active <= active & ~ending;
            if (starting)
                previous <= pick;
        end
    end

    // OUTPUT SKID BUFFER
    wire drain = !tx_valid || tx_ready;

    always @(posedge clk) begin
        if (rst) begin
            tx_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (drain)
                tx_valid <= word_valid;
            if (drain)
                spare_valid <= 1'b0;
            else if (push)
                spare_valid <= 1'b1;
        end
        if (drain) begin
            tx_data <= word;
            tx_last <= word_last;
        end
        if (!spare_valid) begin
            spare_data <= word;
            spare_last <= word_last;
        end
    end

endmodule
