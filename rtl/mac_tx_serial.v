// Transmit byte sequencer: preamble, frame bytes from the two queues, FCS and inter-frame gap.
module mac_tx_serial (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,          // FIFOs reset from the engine side

    input  wire        fifo_valid,     // a frame is shown only once it may start
    output wire        fifo_ready,
    input  wire [67:0] fifo_data,      // {last, bytes - 1, data}

    input  wire        control_valid,  // whole frames only
    output wire        control_ready,
    input  wire [67:0] control_data,

    output reg  [7:0]  tx_byte,
    output reg         tx_en,
    output reg         tx_er
);

    localparam S_GAP  = 3'd0;
    localparam S_IDLE = 3'd1;
    localparam S_PRE  = 3'd2;
    localparam S_DATA = 3'd3;
    localparam S_FCS  = 3'd4;
    localparam S_DROP = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [2:0]  index;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg         from_control;  // frame in progress comes from the control queue
    reg  [6:0]  credit;        // data entries sent, less 32 per control frame sent ahead of data

    // The sequencer fills a byte stage, and the FCS is formed from that stage
    // one cycle later, so the CRC tree starts at a register.
    reg  [7:0]  stage_byte;
    reg         stage_en;
    reg         stage_er;
    reg         stage_data;    // byte counts toward the FCS
    reg         stage_fcs;     // send FCS byte stage_index
    reg  [1:0]  stage_index;

    wire        entry_valid = from_control ? control_valid : fifo_valid;
    wire [67:0] entry       = from_control ? control_data : fifo_data;
    wire [7:0]  data_byte   = entry[8*index +: 8];
    wire        word_end    = index == entry[66:64];
    wire        frame_end   = entry[67];
    wire        entry_taken = ((state == S_DATA) && entry_valid && word_end) ||
                              ((state == S_DROP) && entry_valid);

    // SOURCE CHOICE
    // A control frame goes first at a frame boundary. Each one sent while a
    // data frame is also ready costs 32 credits, and every data entry sent
    // earns one back up to 96, so a stream of acks cannot hold data back.
    localparam [6:0] CREDIT_FULL  = 7'd96;
    localparam [6:0] CREDIT_AHEAD = 7'd32;

    wire        start         = (state == S_IDLE) && (fifo_valid || control_valid);
    wire        control_first = control_valid && (!fifo_valid || credit >= CREDIT_AHEAD);

    assign fifo_ready    = entry_taken && !from_control;
    assign control_ready = entry_taken && from_control;

    mac_crc32 fcs_calc (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

    // SEQUENCE
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_GAP;
            count        <= 4'd0;
            index        <= 3'd0;
            stage_byte   <= 8'd0;
            stage_en     <= 1'b0;
            stage_er     <= 1'b0;
            stage_data   <= 1'b0;
            stage_fcs    <= 1'b0;
            stage_index  <= 2'd0;
            from_control <= 1'b0;
            credit       <= CREDIT_FULL;
        end else if (flush) begin
            // The frame on the wire is cut. Its remaining entries were cleared
            // with the FIFO, so waiting in S_DROP would eat the next frame.
            state        <= S_GAP;
            count        <= 4'd0;
            stage_en     <= 1'b0;
            stage_er     <= 1'b0;
            stage_data   <= 1'b0;
            stage_fcs    <= 1'b0;
            from_control <= 1'b0;
            credit       <= CREDIT_FULL;
        end else begin
            stage_en   <= 1'b0;
            stage_er   <= 1'b0;
            stage_data <= 1'b0;
            stage_fcs  <= 1'b0;

            if (fifo_ready && credit != CREDIT_FULL)
                credit <= credit + 7'd1;

            case (state)
                S_GAP: begin
                    count <= count + 4'd1;
                    if (count == 4'd10)
                        state <= S_IDLE;
                end

                S_IDLE: begin
                    count <= 4'd0;
                    if (start) begin
                        state        <= S_PRE;
                        from_control <= control_first;
                        if (control_first && fifo_valid)
                            credit <= credit - CREDIT_AHEAD;
                    end
                end

                S_PRE: begin
                    stage_en   <= 1'b1;
                    stage_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
                    count      <= count + 4'd1;
                    index      <= 3'd0;
                    if (count == 4'd7)
                        state <= S_DATA;
                end

                S_DATA: begin
                    stage_en <= 1'b1;
                    count    <= 4'd0;
                    if (entry_valid) begin
                        stage_byte <= data_byte;
                        stage_data <= 1'b1;
                        index      <= word_end ? 3'd0 : index + 3'd1;
                        if (word_end && frame_end)
                            state <= S_FCS;
                    end else begin
                        // On an underrun the byte is sent with TX_ER so the partner
                        // discards the frame, and the rest of it is read and thrown away.
                        stage_er <= 1'b1;
                        state    <= S_DROP;
                    end
                end

                S_FCS: begin
                    stage_en    <= 1'b1;
                    stage_fcs   <= 1'b1;
                    stage_index <= count[1:0];
                    count       <= count + 4'd1;
                    if (count == 4'd3) begin
                        state <= S_GAP;
                        count <= 4'd0;
                    end
                end

                default: begin
                    if (entry_valid && frame_end) begin
                        state <= S_GAP;
                        count <= 4'd0;
                    end
                end
            endcase
        end
    end

    // FCS AND OUTPUT
    // The CRC needs no reset, because S_PRE starts it for every frame.
    always @(posedge clk) begin
        if (state == S_PRE)
            crc <= 32'hFFFFFFFF;
        else if (stage_data)
            crc <= crc_next;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tx_byte <= 8'd0;
            tx_en   <= 1'b0;
            tx_er   <= 1'b0;
        end else begin
            tx_byte <= stage_fcs ? ~crc[8*stage_index +: 8] : stage_byte;
            tx_en   <= stage_en;
            tx_er   <= stage_er;
        end
    end

endmodule
