// Receive lane training: eye search, word alignment and lane deskew on the training sequence.
module hl_rx_train #(
    parameter TAPS = 128,          // delay taps scanned
    parameter DWELL = 64,          // beats compared at each tap
    parameter SETTLE = 24,         // beats after a tap move or slip before comparing
    parameter MIN_EYE = 16         // narrowest eye accepted, in taps
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire [39:0] raw,
    output reg  [9:0]  delay_loadn,
    output reg  [9:0]  delay_move,
    output reg  [9:0]  align_slip,
    output reg  [39:0] beat,
    output reg         locked
);

    localparam [39:0] TS_FILL   = 40'h1111111111;
    localparam [39:0] TS_MARKER = 40'hEEEEEEEEEE;

    localparam [3:0] LOAD         = 4'd0,
                     SCAN_SETTLE  = 4'd1,
                     SCAN_DWELL   = 4'd2,
                     SCAN_STEP    = 4'd3,
                     PICK         = 4'd4,
                     RELOAD       = 4'd5,
                     SET          = 4'd6,
                     ALIGN_SETTLE = 4'd7,
                     ALIGN_DWELL  = 4'd8,
                     SKEW_FIND    = 4'd9,
                     SKEW_MAX     = 4'd10,
                     SKEW_SET     = 4'd11,
                     VERIFY       = 4'd12,
                     LOCKED       = 4'd13;

    reg  [3:0]  state;
    // Every wait is a settle, a dwell or at most 41 verify beats
    localparam TIMER_WIDTH = (DWELL > 64 || SETTLE > 64) ? 16 : 7;

    reg  [TIMER_WIDTH-1:0] timer;

    // Timer limits are compared as plain logic, because a compare with a
    // constant otherwise takes a carry chain of its own.
    function reached;
        input [TIMER_WIDTH-1:0] value;
        input integer limit;
        integer i;
        reg greater;
        reg equal;
        begin
            greater = 1'b0;
            equal   = 1'b1;
            for (i = TIMER_WIDTH - 1; i >= 0; i = i - 1) begin
                greater = greater | (equal & value[i] & ~limit[i]);
                equal   = equal & (value[i] ~^ limit[i]);
            end
            reached = greater | equal;
        end
    endfunction

    reg  [7:0]  tap;
    reg  [3:0]  lane_index;
    reg  [39:0] raw_q;

    always @(posedge clk)
        raw_q <= raw;

    // SIXTEEN-BEAT HISTORY
    // The training sequence repeats every 16 beats, so a lane sampled inside its
    // eye always matches the nibble it gave 16 beats earlier, whatever its alignment.
    // The deskew delay lines give that nibble while every lane delay is 15.
    reg  [3:0]  pointer;
    reg  [39:0] lane_delay;
    wire [39:0] delayed;

    always @(posedge clk or posedge rst) begin
        if (rst)
            pointer <= 4'd0;
        else
            pointer <= pointer + 4'd1;
    end

    // LANE STATUS
    reg  [9:0] mismatch;
    reg  [9:0] misaligned;
    reg  [9:0] marker;

    integer status_lane, step_lane;

    always @(*) begin
        for (status_lane = 0; status_lane < 10; status_lane = status_lane + 1) begin
            mismatch[status_lane]   = delayed[4*status_lane +: 4] != raw_q[4*status_lane +: 4];
            misaligned[status_lane] = raw_q[4*status_lane +: 4] != 4'h1 && raw_q[4*status_lane +: 4] != 4'hE;
            marker[status_lane]     = raw_q[4*status_lane +: 4] == 4'hE;
        end
    end

    // EYE BOOKKEEPING
    // One lane is updated per cycle from a small table, so the scan carries a
    // single copy of the run and best-eye arithmetic. The read, the update and
    // the write back each take a cycle.
    reg  [9:0]  failed;
    reg         eye_missing;
    wire [6:0]  center;
    reg  [3:0]  move_lane;
    reg         move_now;
    wire [29:0] entry;
    reg  [29:0] entry_q;
    reg  [3:0]  write_index;
    reg         write_pending;
    reg         lane_failed;
    wire [6:0]  run_start   = entry_q[6:0];
    wire [7:0]  run_length  = entry_q[14:7];
    wire [6:0]  best_start  = entry_q[21:15];
    wire [7:0]  best_length = entry_q[29:22];
    reg  [7:0]  run_next;             // run_length + 1, registered with the entry
    reg         longer;               // run_next > best_length
    wire [6:0]  start_next  = (run_length == 8'd0) ? tap[6:0] : run_start;
    reg  [29:0] entry_next;

    always @(*) begin
        if (!lane_failed)
            entry_next = {longer ? run_next : best_length, longer ? start_next : best_start, run_next, start_next};
        else
            entry_next = {best_length, best_start, 8'd0, run_start};
    end

    reg  [29:0] entry_write;
    reg         clearing;             // LOAD after its first cycle, entry_write is zero
    reg  [3:0]  entry_index;
    reg         entry_pending;

    always @(posedge clk) begin
        entry_q       <= entry;
        run_next      <= entry[14:7] + 8'd1;
        longer        <= entry[14:7] >= entry[29:22];
        write_index   <= lane_index;
        lane_failed   <= failed[lane_index];
        write_pending <= state == SCAN_STEP && lane_index < 4'd10;
        entry_write   <= (state == LOAD) ? 30'd0 : entry_next;
        clearing      <= state == LOAD;
        entry_index   <= write_index;
        entry_pending <= write_pending;
    end

    ram_sdp_lut #(.WIDTH(30), .DEPTH_LOG2(4)) eye_table (
        .clk(clk), .wr_en(clearing || entry_pending),
        .wr_addr(state == LOAD ? lane_index : entry_index), .wr_data(entry_write),
        .rd_addr(lane_index), .rd_data(entry)
    );

    // CENTRES
    // Each lane's centre tap is kept in a small table. The set step visits the
    // lanes in turn, so a lane moves at most once in eleven beats.
    ram_sdp_lut #(.WIDTH(7), .DEPTH_LOG2(4)) center_table (
        .clk(clk), .wr_en(state == PICK && lane_index != 4'd0), .wr_addr(write_index),
        .wr_data(best_start + best_length[7:1]), .rd_addr(lane_index), .rd_data(center)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            move_lane <= 4'd0;
            move_now  <= 1'b0;
        end else begin
            move_lane <= lane_index;
            move_now  <= state == SET && lane_index < 4'd10 && tap[6:0] < center;
        end
    end

    // DESKEW
    // Each lane runs through a sixteen-entry delay line, and the lane whose
    // marker arrives last sets the reference. Every lane is delayed by one beat
    // more than its skew, so no lane bypasses its line.
    reg  [39:0] marker_position;
    reg  [9:0]  marker_found;
    reg  [3:0]  latest;
    reg  [3:0]  slips;
    reg         marker_seen;
    reg         skew_wide;            // a lane needs eight beats or more

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : skew_lane
            // The read address is registered, so it trails the pointer by the
            // lane's skew and one beat.
            reg [3:0] read_address;

            always @(posedge clk)
                read_address <= pointer - lane_delay[4*lane +: 4];

            ram_sdp_lut #(.WIDTH(4), .DEPTH_LOG2(4)) delay_line (
                .clk(clk), .wr_en(1'b1), .wr_addr(pointer), .wr_data(raw_q[4*lane +: 4]),
                .rd_addr(read_address), .rd_data(delayed[4*lane +: 4])
            );
        end
    endgenerate

    // Marker position of lane lane_index - 1 against lane 0, registered ahead of the compare
    reg  [3:0] index_position;
    wire       index_later = $signed(index_position) > $signed(latest);
    wire [3:0] index_skew  = latest - index_position;

    always @(posedge clk)
        index_position <= marker_position[4*lane_index +: 4] - marker_position[3:0];

    reg beat_fill;
    reg beat_marker;

    // The fill and marker flags trail the beat by a cycle, which the verify
    // step does not mind.
    always @(posedge clk) begin
        beat        <= delayed;
        beat_fill   <= beat == TS_FILL;
        beat_marker <= beat == TS_MARKER;
    end

    // SEQUENCER
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= LOAD;
            timer           <= 0;
            tap             <= 8'd0;
            lane_index      <= 4'd0;
            delay_loadn     <= 10'd0;
            delay_move      <= 10'd0;
            align_slip      <= 10'd0;
            locked          <= 1'b0;
            failed          <= 10'd0;
            eye_missing     <= 1'b0;
            marker_position <= 40'd0;
            marker_found    <= 10'd0;
            lane_delay      <= {10{4'hF}};
            latest          <= 4'd0;
            skew_wide       <= 1'b0;
            slips           <= 4'd0;
            marker_seen     <= 1'b0;
        end else begin
            delay_move <= move_now ? 10'd1 << move_lane : 10'd0;
            align_slip <= 10'd0;
            timer      <= timer + 1'b1;

            case (state)
                // Clears the eye table while LOADN returns every delay to zero. The
                // table is written from the second cycle on, so LOAD lasts 17 cycles at least.
                LOAD: begin
                    locked      <= 1'b0;
                    delay_loadn <= 10'd0;
                    tap         <= 8'd0;
                    lane_delay  <= {10{4'hF}};
                    slips       <= 4'd0;
                    lane_index  <= lane_index + 4'd1;
                    if (reached(timer, 17) && lane_index == 4'd15) begin
                        delay_loadn <= 10'h3FF;
                        timer       <= 0;
                        state       <= SCAN_SETTLE;
                    end
                end

                SCAN_SETTLE:
                    if (reached(timer, SETTLE - 1)) begin
                        failed <= 10'd0;
                        timer  <= 0;
                        state  <= SCAN_DWELL;
                    end

                SCAN_DWELL: begin
                    failed <= failed | mismatch;
                    if (reached(timer, DWELL - 1)) begin
                        lane_index <= 4'd0;
                        state      <= SCAN_STEP;
                    end
                end

                SCAN_STEP: begin
                    lane_index <= lane_index + 4'd1;
                    if (lane_index == 4'd11) begin
                        timer <= 0;
                        if (tap == TAPS - 1) begin
                            lane_index  <= 4'd0;
                            eye_missing <= 1'b0;
                            state       <= PICK;
                        end else begin
                            delay_move <= 10'h3FF;
                            tap        <= tap + 8'd1;
                            state      <= SCAN_SETTLE;
                        end
                    end
                end

                // The table read is registered, so lane write_index is judged here.
                PICK: begin
                    lane_index <= lane_index + 4'd1;
                    if (lane_index != 4'd0) begin
                        if (best_length < MIN_EYE)
                            eye_missing <= 1'b1;

                    end
                    if (lane_index == 4'd10) begin
                        lane_index  <= 4'd0;
                        timer       <= 0;
                        delay_loadn <= 10'd0;
                        state       <= RELOAD;
                    end
                end

                RELOAD:
                    if (eye_missing) begin
                        state <= LOAD;
                    end else if (reached(timer, 3)) begin
                        delay_loadn <= 10'h3FF;
                        tap         <= 8'd0;
                        timer       <= 0;
                        state       <= SET;
                    end

                // One tap step takes eleven beats, and in each of the first ten a
                // move is decided for one lane.
                SET: begin
                    lane_index <= (lane_index == 4'd10) ? 4'd0 : lane_index + 4'd1;
                    if (lane_index == 4'd10) begin
                        tap <= tap + 8'd1;
                        if (tap == 8'd127) begin
                            timer <= 0;
                            state <= ALIGN_SETTLE;
                        end
                    end
                end

                ALIGN_SETTLE:
                    if (reached(timer, SETTLE - 1)) begin
                        failed <= 10'd0;
                        timer  <= 0;
                        state  <= ALIGN_DWELL;
                    end

                ALIGN_DWELL: begin
                    failed <= failed | misaligned;
                    if (reached(timer, 31)) begin
                        timer <= 0;
                        if ((failed | misaligned) == 10'd0) begin
                            marker_found <= 10'd0;
                            state        <= SKEW_FIND;
                        end else if (slips == 4'd8) begin
                            state <= LOAD;
                        end else begin
                            align_slip <= failed | misaligned;
                            slips      <= slips + 4'd1;
                            state      <= ALIGN_SETTLE;
                        end
                    end
                end

                SKEW_FIND: begin
                    for (step_lane = 0; step_lane < 10; step_lane = step_lane + 1) begin
                        if (marker[step_lane] && !marker_found[step_lane]) begin
                            marker_found[step_lane]            <= 1'b1;
                            marker_position[4*step_lane +: 4] <= timer[3:0];
                        end
                    end
                    if (reached(timer, 31)) begin
                        latest     <= 4'd0;
                        lane_index <= 4'd1;
                        timer      <= 0;
                        state      <= (&marker_found) ? SKEW_MAX : LOAD;
                    end
                end

                SKEW_MAX: begin
                    if (lane_index != 4'd1 && index_later)
                        latest <= index_position;
                    lane_index <= lane_index + 4'd1;
                    skew_wide  <= 1'b0;
                    if (lane_index == 4'd10) begin
                        lane_index <= 4'd0;
                        state      <= SKEW_SET;
                    end
                end

                // A second pass sets lane lane_index - 1 from the same registered position.
                SKEW_SET: begin
                    lane_index <= lane_index + 4'd1;
                    if (lane_index != 4'd0) begin
                        for (step_lane = 0; step_lane < 10; step_lane = step_lane + 1)
                            if (lane_index == step_lane[3:0] + 4'd1)
                                lane_delay[4*step_lane +: 4] <= index_skew;
                        if (index_skew[3])
                            skew_wide <= 1'b1;
                    end
                    if (lane_index == 4'd10) begin
                        lane_index  <= 4'd0;
                        marker_seen <= 1'b0;
                        timer       <= 0;
                        state       <= (skew_wide || index_skew[3]) ? LOAD : VERIFY;
                    end
                end

                // Every lane must show the whole sequence in step before the
                // link layer sees a beat.
                VERIFY:
                    if (reached(timer, 8)) begin
                        if (!beat_marker && !beat_fill) begin
                            timer <= 0;
                            state <= LOAD;
                        end else begin
                            if (beat_marker)
                                marker_seen <= 1'b1;
                            if (reached(timer, 40)) begin
                                timer <= 0;
                                state <= marker_seen ? LOCKED : LOAD;
                            end
                        end
                    end

                LOCKED: begin
                    locked <= 1'b1;
                    timer  <= 0;
                    if (restart) begin
                        locked <= 1'b0;
                        state  <= LOAD;
                    end
                end

                default:
                    state <= LOAD;
            endcase
        end
    end

endmodule
