// Retransmit timers of the in-flight table, one entry checked per cycle.
module ini_timer (
    input  wire         clk,
    input  wire         rst,

    input  wire [23:0]  timeout,
    input  wire         valid_wr,
    input  wire [3:0]   valid_row,
    input  wire [7:0]   valid_data,

    input  wire         restart,
    input  wire [6:0]   restart_index,

    output reg          expired,
    output reg  [6:0]   expired_index,
    input  wire         take
);

    reg  [23:0] now;
    reg  [6:0]  scan;
    reg         read;
    reg  [6:0]  read_index;
    reg         check;
    reg  [6:0]  check_index;
    reg  [23:0] check_start;
    wire [23:0] started;
    wire [7:0]  scan_row;

    // a read that meets a restart is cancelled below
    ram_sdp #(.WIDTH(24), .DEPTH_LOG2(7), .OLD_DATA_ON_COLLISION(0)) start_time (
        .wr_clk  (clk),
        .wr_en   (restart),
        .wr_addr (restart_index),
        .wr_data (now),
        .rd_clk  (clk),
        .rd_en   (!expired),
        .rd_addr (scan),
        .rd_data (started)
    );

    ram_sdp_lut #(.WIDTH(8), .DEPTH_LOG2(4)) valid_rows (
        .clk     (clk),
        .wr_en   (valid_wr),
        .wr_addr (valid_row),
        .wr_data (valid_data),
        .rd_addr (scan[6:3]),
        .rd_data (scan_row)
    );

    wire [23:0] elapsed = now - check_start;

    // SCAN
    // The start time is registered once more before the compare, because the
    // block RAM output is slow. A restart of an entry that is being read or
    // compared cancels its check, since the value in flight predates the write.
    // While an expiry waits, the scan, the read (the RAM holds its output) and
    // the compare all stand still, so the two entries behind it are compared
    // once it is taken instead of waiting for the next scan.
    // The initiator restarts an entry whenever its valid bit changes, so the
    // bit is read only once, at the scan.
    always @(posedge clk) begin
        if (rst) begin
            now           <= 24'd0;
            scan          <= 7'd0;
            read          <= 1'b0;
            read_index    <= 7'd0;
            check         <= 1'b0;
            check_index   <= 7'd0;
            check_start   <= 24'd0;
            expired       <= 1'b0;
            expired_index <= 7'd0;
        end else begin
            now <= now + 24'd1;

            if (!expired) begin
                scan        <= scan + 7'd1;
                read        <= scan_row[scan[2:0]] && !(restart && restart_index == scan);
                read_index  <= scan;
                check       <= read && !(restart && restart_index == read_index);
                check_index <= read_index;
                check_start <= started;
            end else begin
                read  <= read && !(restart && restart_index == read_index);
                check <= check && !(restart && restart_index == check_index);
            end

            if (take || (restart && restart_index == expired_index))
                expired <= 1'b0;
            else if (!expired && check && !(restart && restart_index == check_index) &&
                     elapsed >= timeout) begin
                expired       <= 1'b1;
                expired_index <= check_index;
            end
        end
    end

endmodule
