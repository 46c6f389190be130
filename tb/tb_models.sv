`timescale 1ns / 1ps

module tb_models;
    import network_pkg::*;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // CLOCKS
    reg clk_tx = 1'b0;

    always #4 clk_tx = ~clk_tx;

    // RGMII SENDERS AND RECEIVERS
    // A small MAC stand-in per port, on our ODDRX1F and IDDRX1F models
    reg  [3:0] send_en = 4'd0;
    reg  [7:0] send_byte [0:3];
    wire [3:0] txc, tx_ctl, rxc, rx_ctl;
    wire [15:0] txd, rxd;
    wire [3:0] mdio;

    wire        phy_tx_toggle [0:3];
    wire [15:0] phy_tx_len [0:3];
    frame_t     phy_tx_frame [0:3];
    wire        phy_rx_toggle [0:3];
    wire [15:0] phy_rx_len [0:3];
    frame_t     phy_rx_frame [0:3];
    reg  [3:0]  rxc_stop = 4'd0;

    wire [1:0]  rx_q [0:3];
    wire [7:0]  rx_low [0:3];

    for (genvar p = 0; p < 4; p++) begin : gen_port
        wire [1:0] ctl_pair;
        wire [7:0] data_pair;

        ODDRX1F clock_out (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc[p]));
        ODDRX1F control_out (.SCLK(clk_tx), .RST(1'b0), .D0(send_en[p]), .D1(send_en[p]), .Q(tx_ctl[p]));
        for (genvar b = 0; b < 4; b++) begin : gen_bit
            ODDRX1F data_out (.SCLK(clk_tx), .RST(1'b0), .D0(send_byte[p][b]), .D1(send_byte[p][b+4]),
                              .Q(txd[4*p+b]));
            IDDRX1F data_in (.D(rxd[4*p+b]), .SCLK(rxc[p]), .RST(1'b0), .Q0(data_pair[b]), .Q1(data_pair[b+4]));
        end
        IDDRX1F control_in (.D(rx_ctl[p]), .SCLK(rxc[p]), .RST(1'b0), .Q0(ctl_pair[0]), .Q1(ctl_pair[1]));

        phy_rgmii #(.PORT(p), .PHY_ADDRESS(p % 2), .PPM(p == 1 ? 100.0 : -100.0)) phy (
            .rst_n(1'b1), .txc(txc[p]), .tx_ctl(tx_ctl[p]), .txd(txd[4*p +: 4]),
            .rxc(rxc[p]), .rx_ctl(rx_ctl[p]), .rxd(rxd[4*p +: 4]),
            .mdc(1'b0), .mdio(mdio[p]), .rxc_stop(rxc_stop[p]),
            .tx_frame_toggle(phy_tx_toggle[p]), .tx_frame_len(phy_tx_len[p]), .tx_frame(phy_tx_frame[p]),
            .rx_frame_toggle(phy_rx_toggle[p]), .rx_frame_len(phy_rx_len[p]), .rx_frame(phy_rx_frame[p]));

        // Receiver: strip the preamble and keep the last frame
        frame_t got_frame;
        int     got_len = 0;
        int     got_count = 0;
        int     index = 0;
        bit     active = 1'b0;

        always @(posedge rxc[p]) begin
            if (ctl_pair == 2'b11) begin
                if (!active) begin
                    active = 1'b1;
                    index = 0;
                end
                if (index >= 8) got_frame[8*(index-8) +: 8] = data_pair;
                index++;
            end else if (active) begin
                active = 1'b0;
                got_len = index - 8;
                got_count++;
            end
        end
    end

    for (genvar p = 0; p < 4; p++) begin : gen_mdio
        pullup (mdio[p]);
    end

    network net (
        .nic_tx_toggle(phy_tx_toggle), .nic_tx_len(phy_tx_len), .nic_tx_frame(phy_tx_frame),
        .nic_rx_toggle(phy_rx_toggle), .nic_rx_len(phy_rx_len), .nic_rx_frame(phy_rx_frame));

    task automatic send_frame(input int port, input frame_t frame, input int length);
        @(posedge clk_tx);
        for (int i = 0; i < length + 8; i++) begin
            send_en[port] <= 1'b1;
            send_byte[port] <= (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : frame[8*(i-8) +: 8];
            @(posedge clk_tx);
        end
        send_en[port] <= 1'b0;
        send_byte[port] <= 8'h00;
        repeat (12) @(posedge clk_tx);
    endtask

    function automatic frame_info_t data_header(input int port, input bit [3:0] opcode, input bit [23:0] seq,
                                                input int length, input bit [31:0] msgid);
        frame_info_t info;
        info = '0;
        info.src_mac = 48'h02_00_00_00_00_00 + 48'(port);
        info.dst_mac = 48'h02_00_00_00_00_00 + 48'(port ^ 1);
        info.src_ip = 32'h0A_00_00_00 + 32'(port);
        info.dst_ip = 32'h0A_00_00_00 + 32'(port ^ 1);
        info.src_port = 16'h4D52;
        info.dst_port = 16'h4D52;
        info.opcode = opcode;
        info.conn = 4'd1;
        info.rx_index = 16'd5;
        info.tx_index = 16'd9;
        info.seq = seq;
        info.msgid = msgid;
        info.pay_len = 16'(length);
        info.last = 1'b1;
        return info;
    endfunction

    function automatic frame_t pattern_payload(input bit [31:0] msgid, input int length);
        frame_t payload;
        payload = '0;
        for (int i = 0; i < length; i++) payload[8*i +: 8] = pattern_byte(msgid, i);
        return payload;
    endfunction

    // SRAM AND ITS BUS
    reg         sram_clk = 1'b0;
    reg  [18:0] sram_a = 19'd0;
    reg         sram_ce_n = 1'b1, sram_we_n = 1'b1, sram_adv_ld_n = 1'b0, sram_oe_n = 1'b0;
    reg  [3:0]  sram_bw_n = 4'hF;
    reg  [35:0] fpga_dq = 36'd0;
    reg         fpga_drive = 1'b0;
    wire [35:0] sram_dq;

    assign sram_dq = fpga_drive ? fpga_dq : 36'bz;

    always #4 sram_clk = ~sram_clk;

    sram_zbt sram (.clk(sram_clk), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
                   .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n), .bw_n(sram_bw_n), .fpga_drive(fpga_drive));

    // Commands change 4 ns after the SRAM clock edge, which is centred
    task automatic sram_cycle(input bit select, input bit write, input int address);
        @(posedge sram_clk);
        #4;
        sram_ce_n = !select;
        sram_we_n = !write;
        sram_a = 19'(address);
        sram_bw_n = 4'h0;
    endtask

    // SEQUENCE
    frame_t    frame;
    frame_t    empty;
    int        length;
    int        earlier;
    bit        same;
    frame_info_t info;
    bit [35:0] read_back [0:7];

    initial begin
        empty = '0;
        for (int p = 0; p < 4; p++) begin
            send_byte[p] = 8'h00;
        end
        #200;

        // Pair 0 to 1, a 1,280-byte frame crosses unchanged
        length = build_frame(frame, data_header(0, OP_CONNECT_DATA, 24'd0, 1280, 32'd77), pattern_payload(32'd77, 1280));
        send_frame(0, frame, length);
        #14000;
        same = 1'b1;
        check(gen_port[1].got_count == 1 && gen_port[1].got_len == length && same, "pair 0 to 1 carries a frame unchanged");
        info = parse_frame(gen_port[1].got_frame, gen_port[1].got_len);
        check(info.fcs_ok && info.ip_ok && info.udp_ok && info.transport && info.pay_len == 1280,
              "frame build and parse agree on checksums");
        check(net.payload_errors == 0 && net.violations == 0, "monitor accepts a legal first frame");

        // Minimum frame padded to 60 bytes plus FCS
        length = build_frame(frame, data_header(2, OP_ACK, 24'd0, 0, 32'd0), empty);
        check(length == 70, $sformatf("ack frame is %0d bytes with FCS", length));

        // Drop, corrupt, duplicate and reorder on port 1 towards port 0
        earlier = gen_port[0].got_count;
        net.impair(1, "drop", 2, 1);
        length = build_frame(frame, data_header(1, OP_ACK, 24'd0, 0, 32'd0), empty);
        send_frame(1, frame, length);
        #3000;
        check(gen_port[0].got_count == earlier, "drop removes the frame");

        net.impair(1, "corrupt", 2, 1);
        send_frame(1, frame, length);
        #3000;
        info = parse_frame(gen_port[0].got_frame, gen_port[0].got_len);
        check(gen_port[0].got_count == earlier + 1 && !info.fcs_ok, "corrupt delivers a frame with a bad FCS");

        net.impair(1, "duplicate", 2, 1);
        send_frame(1, frame, length);
        #5000;
        check(gen_port[0].got_count == earlier + 3, "duplicate delivers two copies");

        net.impair(1, "reorder", 2, 1);
        length = build_frame(frame, data_header(1, OP_ACK, 24'd100, 0, 32'd0), empty);
        send_frame(1, frame, length);
        length = build_frame(frame, data_header(1, OP_ACK, 24'd200, 0, 32'd0), empty);
        send_frame(1, frame, length);
        #3000;
        info = parse_frame(gen_port[0].got_frame, gen_port[0].got_len);
        check(gen_port[0].got_count == earlier + 5 && info.seq == 24'd100, "reorder swaps two frames");

        // Peer on port 2: CONNECT_DATA is acked, then a scripted reject
        net.set_peer(2, 1'b1);
        length = build_frame(frame, data_header(2, OP_CONNECT_DATA, 24'd1000, 300, 32'd5), pattern_payload(32'd5, 300));
        send_frame(2, frame, length);
        #3000;
        info = parse_frame(gen_port[2].got_frame, gen_port[2].got_len);
        check(info.opcode == OP_ACK && info.ack == 24'd1300 && info.rx_index == 16'd9 && info.fcs_ok,
              $sformatf("peer acks to %0d", info.ack));
        check(net.gen_peer[2].peer.payload_errors == 0 && net.gen_peer[2].peer.bytes_accepted == 300,
              "peer checks the payload pattern");
        net.gen_peer[2].peer.reject_next(5, 1);
        length = build_frame(frame, data_header(2, OP_DATA, 24'd1300, 256, 32'd6), pattern_payload(32'd6, 256));
        send_frame(2, frame, length);
        #3000;
        info = parse_frame(gen_port[2].got_frame, gen_port[2].got_len);
        check(info.opcode == OP_REJECT && info.seq == 24'd1300, "peer rejects on request");

        // Monitor fails a frame past the window and a jump back to an unacked byte
        earlier = net.violations;
        length = build_frame(frame, data_header(3, OP_DATA, 24'd4096, 256, 32'd8), pattern_payload(32'd8, 256));
        send_frame(3, frame, length);
        #2000;
        check(net.violations == earlier + 1, "monitor flags a frame beyond the first window");
        earlier = net.violations;
        length = build_frame(frame, data_header(3, OP_DATA, 24'd100, 256, 32'd8), pattern_payload(32'd8, 256));
        send_frame(3, frame, length);
        #2000;
        check(net.violations > earlier, "monitor flags a DATA frame that jumps back");
        earlier = net.payload_errors;
        frame[8*(HEADER_BYTES+3) +: 8] ^= 8'h01;
        length = build_frame(frame, data_header(3, OP_DATA, 24'd356, 256, 32'd8), pattern_payload(32'd9, 256));
        send_frame(3, frame, length);
        #2000;
        check(net.payload_errors == earlier + 1, "monitor flags payload that is not the held message");

        // PHY setup check fails on TXD that changes at the sampling instant
        earlier = gen_port[0].phy.timing_errors;
        @(posedge clk_tx);
        #2.0 force txd[0] = ~txd[0];
        #3 release txd[0];
        check(gen_port[0].phy.timing_errors > earlier, "PHY flags TXD changing at its sampling edge");

        // Receive clocks drift apart by 200 ppm
        begin
            realtime start;
            int      edges1, edges3;
            start = $realtime;
            edges1 = 0;
            edges3 = 0;
            fork
                repeat (2000) begin @(posedge rxc[1]); edges1++; end
                repeat (2000) begin @(posedge rxc[3]); edges3++; end
            join_any
            disable fork;
            check(edges1 == 2000 && edges3 < 2000, "port 1 receive clock runs faster than port 3");
        end

        // SRAM: write eight words, one idle cycle, read them back
        for (int i = 0; i < 8; i++) sram_cycle(1'b1, 1'b1, 100 + i);
        sram_cycle(1'b0, 1'b0, 0);
        for (int i = 0; i < 8; i++) sram_cycle(1'b1, 1'b0, 100 + i);
        sram_cycle(1'b0, 1'b0, 0);
        sram_cycle(1'b0, 1'b0, 0);
        sram_cycle(1'b0, 1'b0, 0);
        check(sram.writes == 8 && sram.reads == 8, $sformatf("SRAM counts %0d writes and %0d reads", sram.writes, sram.reads));
        check(sram.contentions == 0 && sram.timing_errors == 0, "clean SRAM sequence has no contention or timing error");
        check(sram_read_ok, "SRAM returns the written words two cycles after the read");

        // A bit flip and a read that meets the FPGA still driving
        sram.flip_bit(103, 35);
        check(sram.peek(103) == ((36'h5_0000_0000 + 103) ^ (36'h1 << 35)), "SRAM flips a stored bit");
        earlier = sram.contentions;
        sram_cycle(1'b1, 1'b0, 100);
        sram_cycle(1'b0, 1'b0, 0);
        @(posedge sram_clk);
        #1 fpga_dq = 36'h0_FFFF_FFFF;
        fpga_drive = 1'b1;
        #12 fpga_drive = 1'b0;
        check(sram.contentions > earlier, "SRAM flags the FPGA driving into its read data");

        // Zeros from the FPGA leave the OR of the two drivers unchanged
        repeat (2) sram_cycle(1'b0, 1'b0, 0);
        earlier = sram.contentions;
        sram_cycle(1'b1, 1'b0, 100);
        sram_cycle(1'b0, 1'b0, 0);
        @(posedge sram_clk);
        #1 fpga_dq = 36'd0;
        fpga_drive = 1'b1;
        #12 fpga_drive = 1'b0;
        check(sram.contentions > earlier, "SRAM flags the FPGA driving zeros into its read data");

        // Turnarounds without the idle cycle
        repeat (2) sram_cycle(1'b0, 1'b0, 0);
        earlier = sram.contentions;
        sram_cycle(1'b1, 1'b0, 100);
        sram_cycle(1'b1, 1'b1, 108);
        repeat (3) sram_cycle(1'b0, 1'b0, 0);
        check(sram.contentions > earlier, "SRAM flags a write straight after a read");
        earlier = sram.contentions;
        sram_cycle(1'b1, 1'b1, 108);
        sram_cycle(1'b1, 1'b0, 100);
        repeat (3) sram_cycle(1'b0, 1'b0, 0);
        check(sram.contentions > earlier, "SRAM flags a read straight after a write");
        earlier = sram.timing_errors;
        @(posedge sram_clk);
        #7.9 sram_a = 19'd5;
        #1;
        check(sram.timing_errors > earlier, "SRAM flags an address change inside setup");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    bit sram_read_ok = 1'b1;
    int drive_owner = 0;
    int command_count = 0;

    // The FPGA drives write data from 4 ns after edge n + 1 to 4 ns after edge n + 2
    always @(posedge sram_clk) begin
        bit        command_write;
        bit        command_read;
        int        command_address;
        int        command_id;
        command_count++;
        command_id = command_count;
        command_write = sram_ce_n == 1'b0 && sram_we_n == 1'b0;
        command_read = sram_ce_n == 1'b0 && sram_we_n == 1'b1;
        command_address = sram_a;
        fork
            begin
                automatic bit write_here = command_write;
                automatic bit read_here = command_read;
                automatic int address_here = command_address;
                automatic int id_here = command_id;
                @(posedge sram_clk);
                #4;
                if (write_here) begin
                    fpga_dq = 36'h5_0000_0000 + 36'(address_here);
                    fpga_drive = 1'b1;
                    drive_owner = id_here;
                end
                @(posedge sram_clk);
                if (sram.contentions == 0 && read_here && sram_dq !== 36'h5_0000_0000 + 36'(address_here) &&
                    !(address_here == 103 && sram.flips > 0)) begin
                    sram_read_ok = 1'b0;
                    $display("%t SRAM read %0d gave %h", $realtime, address_here, sram_dq);
                end
                #4;
                if (write_here && drive_owner == id_here) fpga_drive = 1'b0;
            end
        join_none
    end

    initial begin
        #2000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
