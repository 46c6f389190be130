`timescale 1ns / 1ps

module tb_top;
    import network_pkg::*;

    parameter int SCRUB_CONTEXTS = 256;
    parameter real HOST_PPM = 80.0;
    parameter real REF_PPM = -30.0;

    // RESULTS
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("%t PASS %s", $realtime, what);
        end else begin
            failed++;
            $display("%t FAIL %s", $realtime, what);
        end
    endtask

    task automatic error(input string what);
        failed++;
        $display("%t FAIL %s", $realtime, what);
    endtask

    // BOARD CLOCK AND RESET
    reg ref_clk = 1'b0;
    reg board_rst_n = 1'b0;
    reg host_rst = 1'b1;

    initial begin
        forever #(4.0 * (1.0 - REF_PPM * 1.0e-6)) ref_clk = ~ref_clk;
    end

    // DUT PINS
    wire        hrx_clk;
    wire [9:0]  hrx_data;
    wire        htx_clk;
    wire [9:0]  htx_data;
    wire [3:0]  rgmii_txc;
    wire [3:0]  rgmii_tx_ctl;
    wire [15:0] rgmii_txd;
    wire [3:0]  rgmii_rxc;
    wire [3:0]  rgmii_rx_ctl;
    wire [15:0] rgmii_rxd;
    wire [1:0]  mdc;
    tri1 [1:0]  mdio;
    wire [1:0]  phy_rst_n;
    wire [18:0] sram_a;
    wire [35:0] sram_dq;
    wire        sram_clk;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_ld_n;
    wire [3:0]  sram_bw_n;

    rnic_top #(.SCRUB_CONTEXTS(SCRUB_CONTEXTS)) dut (
        .ref_clk(ref_clk),
        .board_rst_n(board_rst_n),
        .hrx_clk(hrx_clk),
        .hrx_data(hrx_data),
        .htx_clk(htx_clk),
        .htx_data(htx_data),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_rst_n(phy_rst_n),
        .sram_a(sram_a),
        .sram_dq(sram_dq),
        .sram_clk(sram_clk),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_oe_n(sram_oe_n),
        .sram_adv_ld_n(sram_adv_ld_n),
        .sram_bw_n(sram_bw_n)
    );

    // HOST
    wire host_link_up;

    host_model #(.CLOCK_PPM(HOST_PPM)) host (
        .rst(host_rst),
        .tx_clk(hrx_clk),
        .tx_data(hrx_data),
        .rx_clk(htx_clk),
        .rx_data(htx_data),
        .link_up(host_link_up)
    );

    // PHYS AND NETWORK
    wire        phy_tx_toggle [0:3];
    wire [15:0] phy_tx_len [0:3];
    frame_t     phy_tx_frame [0:3];
    wire        phy_rx_toggle [0:3];
    wire [15:0] phy_rx_len [0:3];
    frame_t     phy_rx_frame [0:3];
    reg  [3:0]  rxc_stop = 4'd0;

    for (genvar p = 0; p < 4; p++) begin : gen_phy
        phy_rgmii #(.PORT(p), .PHY_ADDRESS(p % 2), .PPM(0.0)) phy (
            .rst_n(phy_rst_n[p / 2]),
            .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p] && !(fault_rgmii && p == 1)), .txd(rgmii_txd[4*p +: 4]),
            .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]),
            .mdc(mdc[p / 2]), .mdio(mdio[p / 2]), .rxc_stop(rxc_stop[p]),
            .tx_frame_toggle(phy_tx_toggle[p]), .tx_frame_len(phy_tx_len[p]), .tx_frame(phy_tx_frame[p]),
            .rx_frame_toggle(phy_rx_toggle[p]), .rx_frame_len(phy_rx_len[p]), .rx_frame(phy_rx_frame[p]));
    end

    network net (
        .nic_tx_toggle(phy_tx_toggle), .nic_tx_len(phy_tx_len), .nic_tx_frame(phy_tx_frame),
        .nic_rx_toggle(phy_rx_toggle), .nic_rx_len(phy_rx_len), .nic_rx_frame(phy_rx_frame));

    // SRAM
    // sram_clk and DQ get 1.0 ns of trace each way (assumed board figure), and the
    // address and controls none. The read capture relies on this round trip.
    localparam real SRAM_TRACE_NS = 1.0;
    localparam real PAD_OFF_NS = 0.5;      // DQ buffer off after its enable register, assumed
    wire        sram_clk_board;
    wire [35:0] sram_dq_board;
    wire        sram_return_on;
    wire [35:0] sram_return;
    wire [35:0] sram_forward;

    assign #(SRAM_TRACE_NS) sram_clk_board = sram_clk;

    // A two-state net shows neither driver's enable, and Verilator resolves two
    // drivers as the OR of their values, so the FPGA driving zeros into read data
    // leaves no trace on DQ. Each side's value therefore crosses the board only
    // while that side's own enable is on. The SRAM's is read inside the model, and
    // the FPGA's is counted by probes bound into its DQ pad buffers (BB in the RTL,
    // TRELLIS_IO in the netlist, which use them for DQ alone).
    int dq_pad_probes = 0;
    int dq_pads_on = 0;
    wire fpga_drive_pins = dq_pads_on != 0;
    reg  fpga_drive_board = 1'b0;

    bind BB dq_pad_probe probe (.off(T));
    bind TRELLIS_IO dq_pad_probe probe (.off(T));

    always @(fpga_drive_pins)
        if (fpga_drive_pins) fpga_drive_board <= #(SRAM_TRACE_NS) 1'b1;
        else fpga_drive_board <= #(SRAM_TRACE_NS + PAD_OFF_NS) 1'b0;

    assign #(SRAM_TRACE_NS) {sram_return_on, sram_return} = {sram.driving && sram_oe_n === 1'b0, sram.drive_value};
    assign sram_dq = sram_return_on ? sram_return : 36'bz;
    assign #(SRAM_TRACE_NS) sram_forward = sram_dq;
    assign sram_dq_board = fpga_drive_board ? sram_forward : 36'bz;

    sram_zbt sram (
        .clk(sram_clk_board), .a(sram_a), .dq(sram_dq_board), .ce_n(sram_ce_n), .we_n(sram_we_n),
        .oe_n(sram_oe_n), .adv_ld_n(sram_adv_ld_n), .bw_n(sram_bw_n), .fpga_drive(fpga_drive_board));

    // RATE COUNTERS
    // +rate_fault_sram, +rate_fault_link and +rate_fault_rgmii feed counters a wrong signal
    // (every SRAM cycle a command, the lanes toward the NIC rotated, port 0 RX_CTL and port 1
    // TX_CTL held low), and +rate_fault_turns stops the SRAM counter's turnaround count, to
    // show that their figures then go wrong.
    bit      rate_open = 1'b0;
    realtime rate_opened = 0.0;
    bit      fault_sram = 1'b0;
    bit      fault_link = 1'b0;
    bit      fault_rgmii = 1'b0;
    bit      fault_turns = 1'b0;

    initial begin
        fault_sram = $test$plusargs("rate_fault_sram");
        fault_link = $test$plusargs("rate_fault_link");
        fault_rgmii = $test$plusargs("rate_fault_rgmii");
        fault_turns = $test$plusargs("rate_fault_turns");
    end

    for (genvar p = 0; p < 4; p++) begin : gen_rate
        rate_port #(.PORT(p)) counter (
            .open(rate_open),
            .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p] && !(fault_rgmii && p == 1)), .txd(rgmii_txd[4*p +: 4]),
            .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p] && !(fault_rgmii && p == 0)), .rxd(rgmii_rxd[4*p +: 4]));

        rate_sender #(.PORT(p)) sender (
            .nic_toggle(phy_tx_toggle[p]), .nic_length(phy_tx_len[p]), .nic_frame(phy_tx_frame[p]),
            .backlog(gen_phy[p].phy.queue_write - gen_phy[p].phy.queue_read));
    end

    rate_link #(.GAP(1)) rate_to_nic (
        .open(rate_open), .clk(hrx_clk), .lanes(fault_link ? {hrx_data[0], hrx_data[9:1]} : hrx_data));
    rate_link #(.GAP(6)) rate_to_host (.open(rate_open), .clk(htx_clk), .lanes(htx_data));

    rate_sram rate_bus (
        .open(rate_open), .clk(sram_clk_board), .ce_n(sram_ce_n && !fault_sram), .we_n(sram_we_n),
        .adv_ld_n(sram_adv_ld_n), .miss_turns(fault_turns));

    sram_turn_watch turn_watch (
        .open(rate_open), .clk(sram_clk_board), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n));

    task automatic rate_report(input real window_us);
        $display("RATE window %0.3f", window_us);
        for (int p = 0; p < 4; p++) rate_port_report(p);
        $display("RATE link to_nic beats %0d packet_beats %0d gap_beats %0d packets %0d errors %0d",
                 rate_to_nic.beats, rate_to_nic.packet_beats, rate_to_nic.gap_beats, rate_to_nic.packets,
                 rate_to_nic.errors);
        $display("RATE link to_host beats %0d packet_beats %0d gap_beats %0d packets %0d errors %0d",
                 rate_to_host.beats, rate_to_host.packet_beats, rate_to_host.gap_beats, rate_to_host.packets,
                 rate_to_host.errors);
        $display("RATE sram cycles %0d busy %0d reads %0d writes %0d turnarounds %0d", rate_bus.cycles,
                 rate_bus.busy, rate_bus.reads, rate_bus.writes, rate_bus.turnarounds);
        $display("RATE sram_pins turnarounds %0d changes %0d read_write %0d", turn_watch.window_turnarounds,
                 turn_watch.window_changes, turn_watch.window_read_write);
        check(rate_bus.turnarounds == turn_watch.window_turnarounds,
              $sformatf("SRAM turnarounds in the window: %0d counted, %0d from direction changes at the pins",
                        rate_bus.turnarounds, turn_watch.window_turnarounds));
        $display("RATE net dropped %0d phy_overflows %0d", net.frames_dropped,
                 gen_phy[0].phy.queue_overflows + gen_phy[1].phy.queue_overflows +
                 gen_phy[2].phy.queue_overflows + gen_phy[3].phy.queue_overflows);
    endtask

    `define RATE_PORT(number) \
        begin \
        $display("RATE sender %0d frames %0d probes %0d resends %0d rejects %0d", number, \
                 gen_rate[number].sender.frames, gen_rate[number].sender.probes, gen_rate[number].sender.resends, \
                 gen_rate[number].sender.rejects); \
        $display("RATE port %0d tx_data %0d tx_bytes %0d tx_acks %0d tx_zero_window %0d tx_resent %0d tx_other %0d %s", \
                 number, gen_rate[number].counter.tx_data, gen_rate[number].counter.tx_bytes, \
                 gen_rate[number].counter.tx_acks, gen_rate[number].counter.tx_zero_window, \
                 gen_rate[number].counter.tx_resent, gen_rate[number].counter.tx_other, \
                 $sformatf("rx_data %0d rx_bytes %0d rx_acks %0d rx_zero_window %0d rx_repeated %0d rx_other %0d %s", \
                           gen_rate[number].counter.rx_data, gen_rate[number].counter.rx_bytes, \
                           gen_rate[number].counter.rx_acks, gen_rate[number].counter.rx_zero_window, \
                           gen_rate[number].counter.rx_repeated, gen_rate[number].counter.rx_other, \
                           $sformatf("tx_short %0d tx_span_us %0.4f tx_first_bytes %0d rx_span_us %0.4f rx_first_bytes %0d %s", \
                                     gen_rate[number].counter.tx_short, \
                                     (gen_rate[number].counter.tx_last - gen_rate[number].counter.tx_first) / 1000.0, \
                                     gen_rate[number].counter.tx_first_bytes, \
                                     (gen_rate[number].counter.rx_last - gen_rate[number].counter.rx_first) / 1000.0, \
                                     gen_rate[number].counter.rx_first_bytes, \
                           $sformatf("round_trips %0d round_trip_sum_us %0.3f round_trip_max_us %0.3f unacked %0d overflows %0d", \
                                     gen_rate[number].counter.round_trips, gen_rate[number].counter.round_trip_sum, \
                                     gen_rate[number].counter.round_trip_max, gen_rate[number].counter.unacked(), \
                                     gen_rate[number].counter.overflows)))); \
        end

    task automatic rate_port_report(input int port);
        case (port)
            0: `RATE_PORT(0)
            1: `RATE_PORT(1)
            2: `RATE_PORT(2)
            default: `RATE_PORT(3)
        endcase
    endtask

    `undef RATE_PORT

    // ADDRESSING
    function automatic bit [47:0] port_mac(input int port);
        return 48'h02_00_00_00_00_00 + 48'(port);
    endfunction

    function automatic bit [31:0] port_ip(input int port);
        return 32'h0A_00_00_00 + 32'(port);
    endfunction

    localparam bit [15:0] UDP_PORT = 16'h4D52;

    // REGISTER ACCESS
    bit [7:0] read_tag = 8'd0;

    task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
        host.reg_write(address, data);
    endtask

    task automatic reg_read(input bit [15:0] address, output bit [31:0] data, output bit [7:0] status);
        bit [7:0] tag;
        bit       done;
        read_tag++;
        tag = read_tag;
        host.reg_read(address, tag);
        done = 1'b0;
        fork
            begin
                host.wait_reg_read(tag, data, status);
                done = 1'b1;
            end
            #50000;
        join_any
        disable fork;
        if (!done) begin
            error($sformatf("no REG_READ_DATA for address 0x%04x within 50 us", address));
            data = 32'hDEAD_BEEF;
            status = 8'hFF;
        end
    endtask

    // CONTEXTS
    task automatic write_context(input int port, input int index, input bit [47:0] peer_mac, input bit [31:0] peer_ip,
                                 input int peer_index);
        bit [63:0] words [0:3];
        bit [31:0] data;
        bit [7:0]  status;
        words[0] = {UDP_PORT, peer_mac};
        words[1] = {1'b0, 1'b1, 12'd0, 2'(port), 16'(peer_index), peer_ip};
        words[2] = 64'd0;
        words[3] = 64'd0;
        for (int w = 0; w < 4; w++) begin
            reg_write(16'h0040 + 16'(2 * w), words[w][31:0]);
            reg_write(16'h0041 + 16'(2 * w), words[w][63:32]);
        end
        reg_write(16'h0048, 32'(index));
        reg_write(16'h0049, 32'd2);
        for (int tries = 0; tries < 100; tries++) begin
            reg_read(16'h004A, data, status);
            if (!data[0]) break;
        end
        check(data[0] == 1'b0 && data[7:4] == 4'd0,
              $sformatf("context %0d on port %0d written (CTX_STATUS 0x%02x)", index, port, data[7:0]));

        // The write closes the send state and ends a quarantine, so the wire starts afresh
        net.context_written(port, index, words[2][47:24]);
        if (quarantined.exists(context_key(port, index))) quarantined.delete(context_key(port, index));
    endtask

    // MESSAGE RECORDS
    localparam int EXPECT_OK = 0;
    localparam int EXPECT_FAIL = 1;
    localparam int EXPECT_ANY = 2;

    typedef struct {
        int         port;
        int         target;
        int         length;
        int         expect_status;
        int         expect_reason;
        int         deliver_port;    // -1 for the remote peer
        int         deliver_index;
        bit         completed;
        bit [63:0]  blocks_seen;
        bit         delivered;
        realtime    sent_time;
    } message_t;

    message_t  messages [int];
    bit        reported_delivered [int];    // completion status 0 seen
    bit [31:0] next_msgid = 32'd1;
    int        outstanding = 0;
    realtime   engine_reset_at = -1.0;
    int        engine_resets = 0;
    int        pair_port [int];           // partner side of each configured context, key port * 65536 + index
    int        pair_index [int];
    bit        quarantined [int];

    function automatic int context_key(input int port, input int index);
        return port * 65536 + index;
    endfunction

    function automatic int blocks_of(input int length);
        return (length + 255) / 256;
    endfunction

    task automatic send_message(input int port, input int target, input int length, input int expect_status,
                                input int expect_reason, output bit [31:0] msgid);
        message_t record;
        msgid = next_msgid;
        next_msgid++;
        record.port = port;
        record.target = target;
        record.length = length;
        record.expect_status = expect_status;
        record.expect_reason = expect_reason;
        record.deliver_port = pair_port.exists(context_key(port, target)) ? pair_port[context_key(port, target)] : -2;
        record.deliver_index = pair_index.exists(context_key(port, target)) ? pair_index[context_key(port, target)] : 0;
        record.completed = 1'b0;
        record.blocks_seen = 64'd0;
        record.delivered = 1'b0;
        record.sent_time = $realtime;
        messages[msgid] = record;
        outstanding++;
        host.send_message(2'(port), 16'(target), length, msgid);
    endtask

    // RATE SENDERS
    // Their frames enter the network's delivery queue toward the port
    task automatic stream_frame(input int port, input frame_t frame, input int length);
        int slot;
        net.schedule(frame, length, port, $realtime, 1'b0, slot);
    endtask

    task automatic stream_message(input int port, input int index, input int length, output bit [31:0] msgid);
        message_t record;
        msgid = next_msgid;
        next_msgid++;
        record.port = -1;
        record.target = -1;
        record.length = length;
        record.expect_status = EXPECT_ANY;
        record.expect_reason = -1;
        record.deliver_port = port;
        record.deliver_index = index;
        record.completed = 1'b0;
        record.blocks_seen = 64'd0;
        record.delivered = 1'b0;
        record.sent_time = $realtime;
        messages[msgid] = record;
    endtask

    `define RATE_STREAM(number) \
        gen_rate[number].sender.configure(first, count, step, peer_first, length, enable)

    task automatic stream(input int port, input int first, input int count, input int step, input int peer_first,
                          input int length, input bit enable);
        case (port)
            0: `RATE_STREAM(0);
            1: `RATE_STREAM(1);
            2: `RATE_STREAM(2);
            default: `RATE_STREAM(3);
        endcase
    endtask

    `undef RATE_STREAM

    // TIME REFERENCE
    // The set value is loaded at some instant between queueing the writes (time_issue)
    // and the return of the register read behind them (time_landed).
    bit      time_known = 1'b0;
    real     time_base_ns;
    realtime time_issue;
    realtime time_landed;

    function automatic real counted_ns(input realtime elapsed);
        return elapsed / (1.0 + REF_PPM * 1.0e-6);
    endfunction

    function automatic real stamp_ns(input bit [47:0] seconds, input bit [31:0] cycles);
        return real'(seconds) * 1.0e9 + real'(cycles) * 8.0;
    endfunction

    // RECEIVED PACKETS
    int segments = 0;
    int completions = 0;
    int error_counts [0:15];
    int payload_mismatches = 0;
    real last_stamp = 0.0;
    realtime stamps_from = 0.0;     // order of stamps is checked from here on

    bit error_seen [int];           // key code * 65536 + context index
    int error_quiet = 1;            // start-up scrub records are counted but not printed
    int error_quiet_code = 2;

    initial for (int i = 0; i < 16; i++) error_counts[i] = 0;

    task automatic take_packet(input bit [7:0] ptype, input int length);
        bit [7:0] bytes [0:511];
        for (int i = 0; i < length; i++) bytes[i] = host.stage[i];
        case (ptype)
            8'h61: take_segment(bytes, length);
            8'h62: take_completion(bytes);
            8'h63: take_error(bytes);
            default: ;
        endcase
    endtask

    task automatic take_segment(input bit [7:0] bytes [0:511], input int length);
        bit [15:0] index;
        bit [1:0]  port;
        bit [7:0]  flags;
        bit [31:0] msgid;
        bit [15:0] offset;
        bit [15:0] data_length;
        int        bad;
        index = {bytes[1], bytes[0]};
        port = bytes[2][1:0];
        flags = bytes[3];
        msgid = {bytes[7], bytes[6], bytes[5], bytes[4]};
        offset = {bytes[9], bytes[8]};
        data_length = {bytes[11], bytes[10]};
        segments++;
        bad = 0;
        for (int i = 0; i < data_length && 16 + i < length; i++)
            if (bytes[16 + i] != pattern_byte(msgid, offset + i)) bad++;
        if (bad != 0 || data_length + 16 != length || data_length == 0 || data_length > 256) begin
            payload_mismatches++;
            error($sformatf("RX_SEGMENT msgid %0d offset %0d: %0d of %0d bytes differ (packet %0d bytes)",
                            msgid, offset, bad, data_length, length));
            return;
        end
        if (!messages.exists(msgid)) begin
            error($sformatf("RX_SEGMENT for unknown msgid %0d", msgid));
            return;
        end
        if (messages[msgid].deliver_port != port || messages[msgid].deliver_index != index) begin
            error($sformatf("RX_SEGMENT msgid %0d on port %0d ctx %0d, expected port %0d ctx %0d", msgid, port, index,
                            messages[msgid].deliver_port, messages[msgid].deliver_index));
            return;
        end
        if (offset % 256 != 0 || (offset + data_length != messages[msgid].length && data_length != 256)) begin
            error($sformatf("RX_SEGMENT msgid %0d breaks block boundaries (offset %0d, %0d bytes)", msgid, offset,
                            data_length));
            return;
        end
        if (flags[0] != (offset == 0) || flags[1] != (offset + data_length == messages[msgid].length))
            error($sformatf("RX_SEGMENT msgid %0d offset %0d has flags %0d", msgid, offset, flags));
        messages[msgid].blocks_seen[offset / 256] = 1'b1;
        if (messages[msgid].blocks_seen == (64'hFFFF_FFFF_FFFF_FFFF >> (64 - blocks_of(messages[msgid].length))))
            messages[msgid].delivered = 1'b1;
    endtask

    task automatic take_completion(input bit [7:0] bytes [0:511]);
        bit [31:0] msgid;
        bit [15:0] target;
        bit [1:0]  port;
        bit [7:0]  status;
        bit [7:0]  reason;
        bit [15:0] length;
        bit [47:0] seconds;
        bit [31:0] cycles;
        string     why;
        real       stamp;
        msgid = {bytes[3], bytes[2], bytes[1], bytes[0]};
        target = {bytes[5], bytes[4]};
        port = bytes[6][1:0];
        status = bytes[7];
        reason = bytes[8];
        length = {bytes[11], bytes[10]};
        seconds = {bytes[17], bytes[16], bytes[15], bytes[14], bytes[13], bytes[12]};
        cycles = {bytes[21], bytes[20], bytes[19], bytes[18]};
        completions++;

        if (!messages.exists(msgid)) begin
            error($sformatf("COMPLETION for unknown msgid %0d", msgid));
            return;
        end
        if (messages[msgid].completed) begin
            error($sformatf("second COMPLETION for msgid %0d", msgid));
            return;
        end
        messages[msgid].completed = 1'b1;
        outstanding--;
        if (status == 0) reported_delivered[msgid] = 1'b1;

        if (port != messages[msgid].port || target != messages[msgid].target || length != messages[msgid].length)
            error($sformatf("COMPLETION msgid %0d names port %0d target %0d length %0d", msgid, port, target, length));
        if (messages[msgid].expect_status != EXPECT_ANY && status != messages[msgid].expect_status)
            error($sformatf("COMPLETION msgid %0d status %0d reason %0d, expected status %0d", msgid, status, reason,
                            messages[msgid].expect_status));
        if (status == 1 && messages[msgid].expect_reason >= 0 && reason != messages[msgid].expect_reason)
            error($sformatf("COMPLETION msgid %0d failed with reason %0d, expected %0d", msgid, reason,
                            messages[msgid].expect_reason));

        // Delivered only after every byte is acked under the current generation
        if (status == 0 && !net.completion_covered(port, target, msgid, why))
            error($sformatf("COMPLETION msgid %0d reports delivery but %s", msgid, why));
        if (status == 0 && quarantined.exists(context_key(port, target)))
            error($sformatf("COMPLETION msgid %0d delivered on a quarantined context", msgid));

        // Time stamp
        if (cycles >= 32'd125_000_000) error($sformatf("COMPLETION msgid %0d cycles %0d out of range", msgid, cycles));
        stamp = stamp_ns(seconds, cycles);
        if (stamp < last_stamp && $realtime > stamps_from)
            error($sformatf("COMPLETION msgid %0d time stamp goes back by %0.0f ns", msgid, last_stamp - stamp));
        if ($realtime > stamps_from || stamp < last_stamp) last_stamp = stamp;
        if (time_known) begin
            real latest_ns;
            latest_ns = time_base_ns + counted_ns($realtime - time_issue);
            if (stamp > latest_ns + 16.0 || stamp < latest_ns - 100000.0)
                error($sformatf("COMPLETION msgid %0d stamp %0.0f ns, %0.0f ns after the latest the testbench allows",
                                msgid, stamp, stamp - latest_ns));
        end
    endtask

    task automatic take_error(input bit [7:0] bytes [0:511]);
        bit [7:0] code;
        code = bytes[0];
        error_counts[code % 16]++;

        // Messages held at an engine reset get no completion, so the controller fails them on record 7
        if (code == 8'd7 && engine_reset_at >= 0.0) begin
            foreach (messages[id]) begin
                if (!messages[id].completed && messages[id].port >= 0 && messages[id].sent_time < engine_reset_at) begin
                    messages[id].completed = 1'b1;
                    outstanding--;
                    $display("%t msgid %0d held at the engine reset, failed by the controller", $realtime, id);
                    if (messages[id].expect_status == EXPECT_OK)
                        error($sformatf("msgid %0d expected to deliver but held at the engine reset", id));
                end
            end
            engine_reset_at = -1.0;
        end
        if (error_quiet == 0) error_seen[int'(code) * 65536 + int'({bytes[3], bytes[2]})] = 1'b1;
        if (error_quiet == 0 || code != error_quiet_code)
            $display("%t ERROR_RECORD code %0d port %0d ctx %0d detail 0x%08x", $realtime, code, bytes[1],
                     {bytes[3], bytes[2]}, {bytes[7], bytes[6], bytes[5], bytes[4]});
    endtask

    // The testbench is the only reader of the host's receive ring
    always begin
        bit [7:0] ptype;
        bit [1:0] port;
        int       length;
        #100;
        forever begin
            host.pop_packet(ptype, port, length);
            if (length < 0) break;
            take_packet(ptype, length);
        end
    end

    // LATENCY PROBE
    bit [31:0] probe_msgid = 32'd0;
    realtime   probe_time = 0.0;

    for (genvar p = 0; p < 4; p++) begin : gen_probe
        always @(phy_tx_toggle[p]) begin
            frame_info_t info;
            info = parse_frame(phy_tx_frame[p], int'(phy_tx_len[p]));
            if (probe_msgid != 0 && info.transport && info.msgid == probe_msgid && info.msg_offset == 0 &&
                (info.opcode == OP_CONNECT_DATA || info.opcode == OP_DATA) && probe_time == 0.0)
                probe_time = gen_phy[p].phy.tx_frame_payload_time;
        end
    end

    // BACKGROUND LOAD
    // A spread load goes round load_count targets, load_step apart. Its limit on open
    // messages is above what the replay blocks allow, so the NIC's credits hold it back.
    bit load_on [0:3];
    bit load_pause = 1'b0;
    int load_target [0:3];
    int load_count [0:3];
    int load_step [0:3];
    int load_next [0:3];
    int load_limit [0:3];
    int load_length [0:3];

    initial
        for (int p = 0; p < 4; p++) begin
            load_on[p] = 1'b0;
            load_count[p] = 1;
            load_step[p] = 0;
            load_next[p] = 0;
            load_limit[p] = 96;
        end

    for (genvar p = 0; p < 4; p++) begin : gen_load
        always begin
            bit [31:0] msgid;
            wait (load_on[p]);
            while (load_on[p]) begin
                if (outstanding < load_limit[p] && !load_pause) begin
                    send_message(p, load_target[p] + load_step[p] * load_next[p], load_length[p], EXPECT_OK, -1,
                                 msgid);
                    load_next[p] = (load_next[p] + 1) % load_count[p];
                end else begin
                    #1000;
                end
            end
        end
    end

    // SCRIPTED FRAMES FROM A PEER
    int reply_base [0:3];

    task automatic peer_send(input int port, input int peer_index, input int nic_index, input string opcode,
                             input int conn, input int generation, input int seq, input int msgid,
                             input int offset, input int length, input int last);
        frame_info_t info;
        int          count;
        bit [3:0]    reply_opcode;
        bit [23:0]   reply_ack;
        bit [11:0]   reply_generation;
        bit [7:0]    reply_window;
        message_t    record;

        info = '0;
        info.dst_mac = port_mac(port);
        info.dst_ip = port_ip(port);
        info.dst_port = UDP_PORT;
        info.opcode = (opcode == "connect") ? OP_CONNECT_DATA : OP_DATA;
        info.conn = 4'(conn);
        info.rx_index = 16'(nic_index);
        info.tx_index = 16'(peer_index);
        info.generation = 12'(generation);
        info.seq = 24'(seq);
        info.msgid = 32'(msgid);
        info.msg_offset = 8'(offset);
        info.pay_len = 16'(length);
        info.last = last != 0;

        if (!messages.exists(msgid)) begin
            record.port = -1;
            record.target = peer_index;
            record.length = 65535;
            record.expect_status = EXPECT_ANY;
            record.expect_reason = -1;
            record.deliver_port = port;
            record.deliver_index = nic_index;
            record.completed = 1'b0;
            record.blocks_seen = 64'd0;
            record.delivered = 1'b0;
            record.sent_time = $realtime;
            messages[msgid] = record;
        end
        if (last != 0) messages[msgid].length = 256 * offset + length;

        net.peer_reply(port, count, reply_opcode, reply_ack, reply_generation, reply_window);
        reply_base[port] = count;
        net.peer_inject(port, info);
    endtask

    task automatic peer_expect(input int port, input string what, input int ack, input bit check_ack);
        int        count;
        bit [3:0]  reply_opcode;
        bit [23:0] reply_ack;
        bit [11:0] reply_generation;
        bit [7:0]  reply_window;
        realtime   start;
        start = $realtime;
        do begin
            #500;
            net.peer_reply(port, count, reply_opcode, reply_ack, reply_generation, reply_window);
        end while (count == reply_base[port] && $realtime - start < 30000.0);
        if (what == "none") begin
            check(count == reply_base[port], $sformatf("no reply to the peer on port %0d", port));
        end else begin
            check(count > reply_base[port] && reply_opcode == ((what == "ack") ? OP_ACK : OP_REJECT) &&
                  (!check_ack || reply_ack == 24'(ack)),
                  $sformatf("peer on port %0d got %s ack %0d generation %0d window %0d, expected %s%s",
                            port, (count == reply_base[port]) ? "nothing" : opcode_name(reply_opcode), reply_ack,
                            reply_generation, reply_window, what, check_ack ? $sformatf(" ack %0d", ack) : ""));
        end
        reply_base[port] = count;
    endtask

    // SCENARIO
    string case_path;
    int    case_file;
    int    line_number = 0;
    real   limit_us = 2000.0;

    task automatic wait_ready(input real timeout_us);
        bit [31:0] data;
        bit [7:0]  status;
        realtime   start;
        start = $realtime;
        while (!host_link_up && $realtime - start < timeout_us * 1000.0) #1000;
        check(host_link_up, "host link up");
        data = 32'd0;
        while ($realtime - start < timeout_us * 1000.0) begin
            reg_read(16'h0003, data, status);
            if (data[0] && data[1] && data[12]) break;
            #2000;
        end
        check(data[0] && data[1] && data[12], $sformatf("NIC ready, STATUS 0x%08x", data));

        // Contexts never written hold no valid code, so the start-up scrub reports them. Those
        // records are let through before the counts start.
        begin
            int total;
            do begin
                total = 0;
                for (int i = 0; i < 16; i++) total += error_counts[i];
                #20000;
            end while (total != error_total());
            $display("%t %0d error records during start-up", $realtime, total);
            error_quiet = 0;
            for (int i = 0; i < 16; i++) error_counts[i] = 0;
        end
    endtask

    function automatic int error_total();
        int total;
        total = 0;
        for (int i = 0; i < 16; i++) total += error_counts[i];
        return total;
    endfunction

    task automatic configure_ports();
        for (int p = 0; p < 4; p++) begin
            reg_write(16'h0100 + 16'(32 * p), port_mac(p)[31:0]);
            reg_write(16'h0101 + 16'(32 * p), {16'd0, port_mac(p)[47:32]});
            reg_write(16'h0102 + 16'(32 * p), port_ip(p));
            reg_write(16'h0103 + 16'(32 * p), {16'd0, UDP_PORT});
        end
    endtask

    task automatic wait_complete(input real timeout_us);
        realtime start;
        int      undelivered;
        start = $realtime;
        while (outstanding > 0 && $realtime - start < timeout_us * 1000.0) #1000;
        check(outstanding == 0, $sformatf("all completions in (%0d outstanding)", outstanding));
        #20000;
        undelivered = 0;
        foreach (messages[id]) begin
            if (messages[id].completed && messages[id].deliver_port >= 0 && !messages[id].delivered &&
                (messages[id].expect_status == EXPECT_OK || reported_delivered.exists(id))) begin
                undelivered++;
                if (reported_delivered.exists(id))
                    $display("%t msgid %0d reported delivered, %0d of %0d blocks reached the host", $realtime, id,
                             $countones(messages[id].blocks_seen), blocks_of(messages[id].length));
            end
        end
        check(undelivered == 0, $sformatf("every completed message delivered to the receiving host port (%0d missing)",
                                          undelivered));
    endtask

    task automatic flip_context(input int index, input int word, input int bit_a, input int bit_b);
        int address;
        int bit_index;
        // Word w bit b sits in SRAM word 2w (bits 35:0) or 2w + 1 (bits 63:36 at 27:0)
        for (int k = 0; k < 2; k++) begin
            bit_index = (k == 0) ? bit_a : bit_b;
            if (bit_index < 0) continue;
            address = index * 8 + 2 * word + (bit_index >= 36);
            sram.flip_bit(address, (bit_index >= 36) ? bit_index - 36 : bit_index);
        end
    endtask

    task automatic pair_contexts(input int port_a, input int index_a, input int port_b, input int index_b);
        if (index_a == index_b)
            error($sformatf("%s line %0d: context %0d on two ports, but a context index names one context",
                            case_path, line_number, index_a));
        write_context(port_a, index_a, port_mac(port_b), port_ip(port_b), index_b);
        write_context(port_b, index_b, port_mac(port_a), port_ip(port_a), index_a);
        pair_port[context_key(port_a, index_a)] = port_b;
        pair_index[context_key(port_a, index_a)] = index_b;
        pair_port[context_key(port_b, index_b)] = port_a;
        pair_index[context_key(port_b, index_b)] = index_a;
    endtask

    task automatic peer_context(input int port, input int index, input int peer_index);
        net.set_peer(port, 1'b1);
        write_context(port, index, 48'h02_00_00_00_10_00 + 48'(port), 32'h0A_00_01_00 + 32'(port), peer_index);
        pair_port[context_key(port, index)] = -1;
        pair_index[context_key(port, index)] = peer_index;
    endtask

    task automatic run_line(input string line);
        string     words [$];
        string     command;
        int        start;
        int        value [0:7];
        bit [31:0] data;
        bit [7:0]  status;
        bit [31:0] msgid;

        // Split on spaces, drop comments
        start = -1;
        for (int i = 0; i <= line.len(); i++) begin
            if (i < line.len() && line[i] == "#") begin
                if (start >= 0) words.push_back(line.substr(start, i - 1));
                start = -1;
                break;
            end
            if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
                if (start >= 0) words.push_back(line.substr(start, i - 1));
                start = -1;
            end else if (start < 0) begin
                start = i;
            end
        end
        if (words.size() == 0) return;
        command = words[0];
        for (int i = 0; i < 8; i++) value[i] = (i + 1 < words.size()) ? words[i + 1].atoi() : 0;
        for (int i = 0; i < 8; i++)
            if (i + 1 < words.size() && words[i + 1].len() > 2 && words[i + 1].substr(0, 1) == "0x")
                value[i] = words[i + 1].substr(2, words[i + 1].len() - 1).atohex();

        case (command)
            "limit_us": limit_us = value[0];
            "ppm": gen_phy_ppm(value[0], words[2].atoreal());
            "wander": gen_phy_wander(value[0], words[2].atoreal());
            "ready": wait_ready(value[0] > 0 ? value[0] : 500);
            "ports": configure_ports();
            "pair": pair_contexts(value[0], value[1], value[2], value[3]);
            "pair_range":
                for (int i = 0; i < value[4]; i++)
                    pair_contexts(value[0], value[1] + i * value[5], value[2], value[3] + i * value[5]);
            "peer": peer_context(value[0], value[1], value[2]);
            "peer_range":
                for (int i = 0; i < value[2]; i++) peer_context(value[0], value[1] + i * value[3], value[4] + i);
            "send": begin
                int count;
                int expect_status;
                int expect_reason;
                count = (words.size() > 4) ? value[3] : 1;
                expect_status = EXPECT_OK;
                expect_reason = -1;
                if (words.size() > 5) begin
                    if (words[5] == "fail") expect_status = EXPECT_FAIL;
                    else if (words[5] == "any") expect_status = EXPECT_ANY;
                end
                if (words.size() > 6) expect_reason = value[5];
                for (int i = 0; i < count; i++)
                    send_message(value[0], value[1], value[2], expect_status, expect_reason, msgid);
            end
            "wait_complete": wait_complete(value[0] > 0 ? value[0] : 1000);
            "wait_us": #(real'(value[0]) * 1000.0);
            "reg_write": reg_write(16'(value[0]), value[1]);
            "reg_read": begin
                reg_read(16'(value[0]), data, status);
                if (words.size() > 3) data = data & value[2];
                check(data == value[1] && status == 0,
                      $sformatf("register 0x%04x reads 0x%08x (status %0d), expected 0x%08x", value[0], data, status,
                                value[1]));
            end
            "reg_print": begin
                reg_read(16'(value[0]), data, status);
                check(status == 0, $sformatf("register 0x%04x reads 0x%08x", value[0], data));
            end
            "reg_absent": begin
                reg_read(16'(value[0]), data, status);
                check(status == 1 && data == 0, $sformatf("register 0x%04x absent (status %0d)", value[0], status));
            end
            "net": net.impair(value[0], words[2], kind_of(words[3]), value[3]);
            "net_rate": net.impair_rate(value[0], words[2], kind_of(words[3]), value[3]);
            "net_delay": net.set_delay(value[0], real'(value[1]));
            "net_clear": net.clear_impairments();
            "peer_reject": net.peer_control(value[0], "reject", value[1], value[2]);
            "peer_generation": net.peer_control(value[0], "generation", value[1], 0);
            "peer_reclaim": net.peer_control(value[0], "reclaim", value[1], 0);
            "peer_window": net.peer_control(value[0], "window", value[1], value[2]);
            "peer_hold_acks": net.peer_control(value[0], "hold_acks", value[1], value[2]);
            "peer_send": peer_send(value[0], value[1], value[2], words[4], value[4], value[5], value[6], value[7],
                                   (words.size() > 9) ? words[9].atoi() : 0, (words.size() > 10) ? words[10].atoi() : 0,
                                   (words.size() > 11) ? words[11].atoi() : 1);
            "peer_expect": peer_expect(value[0], words[2], value[2], words.size() > 3);
            "credits_hold": host.withhold_credits(16'(value[0]));
            "credits_release": host.release_credits();
            "crc_error": host.inject_crc_error(value[0]);
            "lane_skew": host.inject_lane_skew(value[0], value[1]);
            "sram_flip": flip_context(value[0], value[1], value[2], (words.size() > 4) ? value[3] : -1);
            "quarantine": begin
                quarantined[context_key(value[0], value[1])] = 1'b1;
                net.forbid(value[0], value[1]);
            end
            "soft_reset": begin
                // A core reset restarts the time counter, so the stamps start again
                int fresh_before;
                fresh_before = error_counts[4];
                if (value[0] & 4) begin
                    engine_reset_at = $realtime;
                    engine_resets++;
                end
                reg_write(16'h0002, value[0]);

                // Packets in flight at an engine reset are lost, so the next access waits for the fresh start
                if (value[0] & 4) begin
                    realtime start;
                    start = $realtime;
                    while (error_counts[4] == fresh_before && $realtime - start < 100000.0) #100;
                    check(error_counts[4] > fresh_before, "host link fresh start after the engine reset");
                end
                if (value[0] & 1) begin
                    net.core_reset();
                    time_known = 1'b0;
                    stamps_from = $realtime + 100000.0;
                end
            end
            "rxc_stop": begin
                rxc_stop[value[0]] = 1'b1;
                #(real'(value[1]) * 1000.0);
                rxc_stop[value[0]] = 1'b0;
            end
            "time_set": begin
                reg_write(16'h0010, value[0]);
                reg_write(16'h0011, 32'd0);
                reg_write(16'h0012, value[1]);
                time_issue = $realtime;
                reg_write(16'h0013, 32'd1);
                reg_read(16'h0000, data, status);
                time_landed = $realtime;
                time_known = 1'b1;
                time_base_ns = real'(value[0]) * 1.0e9 + real'(value[1]) * 8.0;
            end
            "time_check": begin
                bit [31:0] seconds, cycles;
                real       earliest_ns, latest_ns, stamp;
                realtime   asked;
                asked = $realtime;
                reg_read(16'h0010, seconds, status);
                reg_read(16'h0012, cycles, status);
                earliest_ns = time_base_ns + counted_ns(asked - time_landed);
                latest_ns = time_base_ns + counted_ns($realtime - time_issue);
                stamp = stamp_ns({16'd0, seconds}, cycles);
                check(time_known && cycles < 125_000_000 && stamp >= earliest_ns - 16.0 && stamp <= latest_ns + 16.0,
                      $sformatf("time reads %0d s %0d cycles, within %0.0f to %0.0f ns of the set value", seconds,
                                cycles, earliest_ns - time_base_ns, latest_ns - time_base_ns));
            end
            "load": begin
                load_target[value[0]] = value[1];
                load_count[value[0]] = 1;
                load_step[value[0]] = 0;
                load_limit[value[0]] = 96;
                load_length[value[0]] = value[2];
                load_on[value[0]] = (value[3] != 0);
            end
            "load_spread": begin
                load_target[value[0]] = value[1];
                load_count[value[0]] = (value[2] > 0) ? value[2] : 1;
                load_step[value[0]] = value[3];
                load_next[value[0]] = 0;
                load_limit[value[0]] = 1024;
                load_length[value[0]] = value[4];
                load_on[value[0]] = (value[5] != 0);
            end
            "stream": stream(value[0], value[1], value[2], value[3], value[4], value[5], value[6] != 0);
            "rates_open": begin
                rate_opened = $realtime;
                rate_open = 1'b1;
            end
            "rates_close": begin
                real window_us;
                rate_open = 1'b0;
                window_us = ($realtime - rate_opened) / 1000.0;

                // Acks of the last frames in the window are let in before the report
                #100000;
                rate_report(window_us);

                // "rates_close read_write" asks for an SRAM read followed by a write within 64 ns
                if (words.size() > 1 && words[1] == "read_write")
                    check(turn_watch.window_read_write > 0,
                          $sformatf("SRAM read followed by a write within 64 ns %0d times in the window (shortest %0d ns)",
                                    turn_watch.window_read_write, 8 * turn_watch.shortest_read_write));
            end
            "latency": begin
                realtime trailer;

                // A load sender already waiting for credit can still send its descriptor
                // after this message is posted, so the trailer beat is matched by message id.
                load_pause = 1'b1;
                while (host.pend_wr != host.pend_rd) #100;
                #1000;
                probe_time = 0.0;
                send_message(value[0], value[1], value[2], EXPECT_OK, -1, msgid);
                probe_msgid = msgid;
                while (host.desc_trailer_msgid != msgid) #10;
                trailer = host.desc_trailer_ps / 1000.0;
                load_pause = 1'b0;
                wait (probe_time != 0.0);
                check(probe_time - trailer <= real'(value[3]) && probe_time > trailer,
                      $sformatf("first payload byte %0.1f ns after the descriptor trailer beat (limit %0d ns)",
                                probe_time - trailer, value[3]));
                probe_msgid = 0;
            end
            "expect_error": check(error_counts[value[0] % 16] >= ((words.size() > 2) ? value[1] : 1),
                                  $sformatf("%0d error records of code %0d", error_counts[value[0] % 16], value[0]));
            "expect_error_ctx": check(error_seen.exists(value[0] * 65536 + value[1]),
                                      $sformatf("error record of code %0d for context %0d", value[0], value[1]));
            "expect_no_error": check(error_counts[value[0] % 16] == 0,
                                     $sformatf("no error record of code %0d (%0d seen)", value[0],
                                               error_counts[value[0] % 16]));
            "end": ;
            default: error($sformatf("%s line %0d: unknown command %s", case_path, line_number, command));
        endcase
    endtask

    function automatic int kind_of(input string name);
        if (name == "data") return 0;
        if (name == "ack") return 1;
        return 2;
    endfunction

    task automatic gen_phy_ppm(input int port, input real ppm);
        case (port)
            0: gen_phy[0].phy.ppm_setting = ppm;
            1: gen_phy[1].phy.ppm_setting = ppm;
            2: gen_phy[2].phy.ppm_setting = ppm;
            default: gen_phy[3].phy.ppm_setting = ppm;
        endcase
    endtask

    task automatic gen_phy_wander(input int port, input real ppm);
        case (port)
            0: gen_phy[0].phy.wander_setting = ppm;
            1: gen_phy[1].phy.wander_setting = ppm;
            2: gen_phy[2].phy.wander_setting = ppm;
            default: gen_phy[3].phy.wander_setting = ppm;
        endcase
    endtask

    // END OF CASE CHECKS
    task automatic final_checks();
        int phy_timing, phy_preamble, phy_tx_er, peer_errors, sent;
        phy_timing = 0;
        phy_preamble = 0;
        phy_tx_er = 0;
        phy_timing += gen_phy[0].phy.timing_errors + gen_phy[1].phy.timing_errors +
                      gen_phy[2].phy.timing_errors + gen_phy[3].phy.timing_errors;
        phy_preamble += gen_phy[0].phy.preamble_errors + gen_phy[1].phy.preamble_errors +
                        gen_phy[2].phy.preamble_errors + gen_phy[3].phy.preamble_errors;
        phy_tx_er += gen_phy[0].phy.tx_errors + gen_phy[1].phy.tx_errors +
                     gen_phy[2].phy.tx_errors + gen_phy[3].phy.tx_errors;
        peer_errors = net.gen_peer[0].peer.payload_errors + net.gen_peer[1].peer.payload_errors +
                      net.gen_peer[2].peer.payload_errors + net.gen_peer[3].peer.payload_errors;
        sent = 0;
        foreach (messages[id]) sent++;
        check(outstanding == 0, $sformatf("%0d messages sent, none left without a completion (%0d open)", sent,
                                          outstanding));
        check(payload_mismatches == 0, "every delivered payload byte matches");

        // With nothing open, every replay block is free again and granted to the host
        if (outstanding == 0) begin
            bit [11:0] room [0:3];
            for (int p = 0; p < 4; p++) room[p] = host.peer_limit[p] - host.sent_count[p];
            check(room[0] == 12'd128 && room[1] == 12'd128 && room[2] == 12'd128 && room[3] == 12'd128,
                  $sformatf("payload credits back to 128 on every port (%0d %0d %0d %0d)", room[0], room[1], room[2],
                            room[3]));
        end
        begin
            int missing;
            missing = 0;
            foreach (messages[id])
                if (messages[id].port < 0 && messages[id].length != 65535 && !messages[id].delivered) missing++;
            check(missing == 0, $sformatf("every message from a peer reached the host (%0d missing)", missing));
        end
        check(net.violations == 0 && net.payload_errors == 0,
              $sformatf("wire monitor: %0d window, replay or payload violations", net.violations));
        check(net.frames_bad_from_nic <= 4 * engine_resets, $sformatf("%0d malformed frames from the NIC", net.frames_bad_from_nic));
        check(peer_errors == 0, "remote peers saw only held payload");
        check(phy_timing == 0 && phy_preamble == 0 && phy_tx_er <= 4 * engine_resets,
              $sformatf("RGMII transmit: %0d timing, %0d preamble, %0d TX_ER errors", phy_timing, phy_preamble,
                        phy_tx_er));
        check(dq_pad_probes == 36, $sformatf("FPGA drive watched on %0d of 36 DQ pads", dq_pad_probes));
        check(sram.contentions == 0, $sformatf("SRAM bus contention in %0d cycles", sram.contentions));
        check(turn_watch.no_idle == 0,
              $sformatf("SRAM direction changes without an idle cycle: %0d of %0d (%0d reads followed by a write within 64 ns)",
                        turn_watch.no_idle, turn_watch.changes, turn_watch.read_write));
        check(sram.timing_errors == 0, $sformatf("SRAM setup or hold violated %0d times", sram.timing_errors));
        check(host.credit_violations == 0 && host.protocol_errors == 0,
              $sformatf("host link: %0d credit violations, %0d protocol errors", host.credit_violations,
                        host.protocol_errors));
        check(error_counts[2] == 0 || sram.flips > 0, "no uncorrectable ECC record without an injected fault");
    endtask

    initial begin
        string line;
        int    code;

        if (!$value$plusargs("case=%s", case_path)) begin
            $display("FAIL no +case=<file> given");
            $display("0 passed, 1 failed");
            $finish;
        end
        case_file = $fopen(case_path, "r");
        if (case_file == 0) begin
            $display("FAIL cannot open %s", case_path);
            $display("0 passed, 1 failed");
            $finish;
        end

        // Board reset
        #200 host_rst = 1'b0;
        #300 board_rst_n = 1'b1;

        while (!$feof(case_file)) begin
            code = $fgets(line, case_file);
            if (code == 0) break;
            line_number++;
            run_line(line);
        end
        $fclose(case_file);
        for (int p = 0; p < 4; p++) load_on[p] = 1'b0;

        final_checks();
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out, read from the case before it is reached
    initial begin
        #1000;
        while ($realtime < limit_us * 1000.0) #10000;
        error($sformatf("time-out at %0.0f us in %s line %0d", limit_us, case_path, line_number));
        final_checks();
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

// Counts the FPGA's DQ pad buffers that drive, for the SRAM's contention check.
module dq_pad_probe (
    input wire off
);
    bit on = 1'b0;

    initial tb_top.dq_pad_probes++;

    always @(off) begin
        if (on == off) begin
            on = !off;
            tb_top.dq_pads_on += on ? 1 : -1;
        end
    end

endmodule

// Frames of one RGMII direction, rebuilt from the pins.
module rate_rgmii_frames
    import network_pkg::*;
#(
    parameter real SAMPLE_NS = 0.0
) (
    input  wire       clk,
    input  wire       ctl,
    input  wire [3:0] data,
    output reg        done,
    output frame_t    frame,
    output int        length,
    output realtime   last_byte
);
    reg       sample_clk = 1'b0;
    reg [3:0] low_nibble;
    reg       valid = 1'b0;
    bit       active = 1'b0;
    int       count = 0;
    realtime  last_time = 0.0;
    frame_t   collect;

    initial done = 1'b0;

    always @(clk) sample_clk <= #(SAMPLE_NS) clk;

    always @(posedge sample_clk) begin
        low_nibble = data;
        valid = ctl;
    end

    always @(negedge sample_clk) begin
        if (valid) begin
            if (!active) begin
                active = 1'b1;
                count = 0;
            end
            if (count >= 8 && count < MAX_FRAME + 8) collect[8*(count-8) +: 8] = {data, low_nibble};
            count++;
            last_time = $realtime - SAMPLE_NS;
        end else if (active) begin
            active = 1'b0;
            if (count > 8 + 14) begin
                frame = collect;
                length = (count - 8 > MAX_FRAME) ? MAX_FRAME : count - 8;
                last_byte = last_time;
                done = ~done;
            end
        end
    end

endmodule

// Transport frames of one port counted at its RGMII pins while the window is open.
module rate_port
    import network_pkg::*;
#(
    parameter int PORT = 0
) (
    input wire       open,
    input wire       txc,
    input wire       tx_ctl,
    input wire [3:0] txd,
    input wire       rxc,
    input wire       rx_ctl,
    input wire [3:0] rxd
);
    localparam int CONTEXTS = 4096;
    localparam int HELD = 64;

    // COUNTERS
    longint tx_data = 0;
    longint tx_bytes = 0;
    longint tx_acks = 0;
    longint tx_zero_window = 0;
    longint tx_resent = 0;
    longint tx_other = 0;
    longint rx_data = 0;
    longint rx_bytes = 0;
    longint rx_acks = 0;
    longint rx_zero_window = 0;
    longint rx_repeated = 0;
    longint rx_other = 0;
    longint tx_short = 0;           // data frames under five blocks that do not end a message
    realtime tx_first = 0.0;
    realtime tx_last = 0.0;
    longint  tx_first_bytes = 0;
    realtime rx_first = 0.0;
    realtime rx_last = 0.0;
    longint  rx_first_bytes = 0;
    longint round_trips = 0;
    real    round_trip_sum = 0.0;
    real    round_trip_max = 0.0;
    longint overflows = 0;

    // FRAMES AT THE PINS
    // The PHY samples TXD 2 ns after each TXC edge (internal delay), and RXD is launched
    // 2 ns ahead of RXC, so receive data is taken on the RXC edges.
    wire     tx_done, rx_done;
    frame_t  tx_frame, rx_frame;
    int      tx_length, rx_length;
    realtime tx_time, rx_time;

    rate_rgmii_frames #(.SAMPLE_NS(2.0)) tx_pins (
        .clk(txc), .ctl(tx_ctl), .data(txd), .done(tx_done), .frame(tx_frame), .length(tx_length),
        .last_byte(tx_time));
    rate_rgmii_frames #(.SAMPLE_NS(0.0)) rx_pins (
        .clk(rxc), .ctl(rx_ctl), .data(rxd), .done(rx_done), .frame(rx_frame), .length(rx_length),
        .last_byte(rx_time));

    // SENT DATA AWAITING ITS ACK
    bit [23:0] sent_end [0:CONTEXTS-1][0:HELD-1];
    realtime   sent_time [0:CONTEXTS-1][0:HELD-1];
    int        sent_head [0:CONTEXTS-1];
    int        sent_tail [0:CONTEXTS-1];
    bit [23:0] sent_high [0:CONTEXTS-1];
    bit        sent_seen [0:CONTEXTS-1];

    // RECEIVED DATA AWAITING OUR ACK
    bit [23:0] taken_end [0:CONTEXTS-1][0:HELD-1];
    int        taken_head [0:CONTEXTS-1];
    int        taken_tail [0:CONTEXTS-1];
    bit [23:0] taken_high [0:CONTEXTS-1];
    bit        taken_seen [0:CONTEXTS-1];

    initial begin
        for (int i = 0; i < CONTEXTS; i++) begin
            sent_head[i] = 0;
            sent_tail[i] = 0;
            sent_seen[i] = 1'b0;
            taken_head[i] = 0;
            taken_tail[i] = 0;
            taken_seen[i] = 1'b0;
        end
    end

    function automatic bit good(input frame_info_t info);
        return info.fcs_ok && info.ip_ok && info.udp_ok && info.transport;
    endfunction

    // Frames received in the window and never covered by an ack of ours
    function automatic longint unacked();
        longint total;
        total = 0;
        for (int i = 0; i < CONTEXTS; i++) total += taken_tail[i] - taken_head[i];
        return total;
    endfunction

    // TRANSMIT
    always @(tx_done) begin
        frame_info_t info;
        int          index;
        bit [23:0]   frame_end;
        bit          resent;
        info = parse_frame(tx_frame, tx_length);
        if (!good(info)) begin
            if (open) tx_other++;
        end else if ((info.opcode == OP_CONNECT_DATA || info.opcode == OP_DATA) && info.pay_len != 0) begin
            index = info.tx_index % CONTEXTS;
            frame_end = info.seq + 24'(info.pay_len);
            resent = sent_seen[index] && seq_before(info.seq, sent_high[index]);
            if (!sent_seen[index] || seq_before(sent_high[index], frame_end)) sent_high[index] = frame_end;
            sent_seen[index] = 1'b1;

            // A resent frame keeps the time of its first copy
            if (!resent) begin
                if (sent_tail[index] - sent_head[index] >= HELD) begin
                    sent_head[index]++;
                    overflows++;
                end
                sent_end[index][sent_tail[index] % HELD] = frame_end;
                sent_time[index][sent_tail[index] % HELD] = tx_time;
                sent_tail[index]++;
            end
            if (open) begin
                if (tx_data == 0) begin
                    tx_first = tx_time;
                    tx_first_bytes = info.pay_len;
                end
                tx_last = tx_time;
                tx_data++;
                tx_bytes += info.pay_len;
                if (resent) tx_resent++;
                if (info.pay_len < 1280 && !info.last) tx_short++;
            end
        end else if (info.opcode == OP_ACK) begin
            index = info.tx_index % CONTEXTS;
            while (taken_head[index] != taken_tail[index] &&
                   !seq_before(info.ack, taken_end[index][taken_head[index] % HELD]))
                taken_head[index]++;
            if (open) begin
                tx_acks++;
                if (info.window == 8'd0) tx_zero_window++;
            end
        end else if (open) begin
            tx_other++;
        end
    end

    // RECEIVE
    always @(rx_done) begin
        frame_info_t info;
        int          index;
        bit [23:0]   frame_end;
        real         trip;
        info = parse_frame(rx_frame, rx_length);
        if (!good(info)) begin
            if (open) rx_other++;
        end else if ((info.opcode == OP_CONNECT_DATA || info.opcode == OP_DATA) && info.pay_len != 0) begin
            index = info.rx_index % CONTEXTS;
            frame_end = info.seq + 24'(info.pay_len);
            if (open) begin
                if (rx_data == 0) begin
                    rx_first = rx_time;
                    rx_first_bytes = info.pay_len;
                end
                rx_last = rx_time;
                rx_data++;
                rx_bytes += info.pay_len;
                if (taken_seen[index] && seq_before(info.seq, taken_high[index])) rx_repeated++;
                if (taken_tail[index] - taken_head[index] >= HELD) begin
                    taken_head[index]++;
                    overflows++;
                end
                taken_end[index][taken_tail[index] % HELD] = frame_end;
                taken_tail[index]++;
            end
            if (!taken_seen[index] || seq_before(taken_high[index], frame_end)) taken_high[index] = frame_end;
            taken_seen[index] = 1'b1;
        end else if (info.opcode == OP_ACK) begin
            index = info.rx_index % CONTEXTS;
            while (sent_head[index] != sent_tail[index] &&
                   !seq_before(info.ack, sent_end[index][sent_head[index] % HELD])) begin
                trip = (rx_time - sent_time[index][sent_head[index] % HELD]) / 1000.0;
                if (open) begin
                    round_trips++;
                    round_trip_sum += trip;
                    if (trip > round_trip_max) round_trip_max = trip;
                end
                sent_head[index]++;
            end
            if (open) begin
                rx_acks++;
                if (info.window == 8'd0) rx_zero_window++;
            end
        end else if (open) begin
            rx_other++;
        end
    end

endmodule

// Beats of one host link direction counted at its lanes while the window is open.
module rate_link #(
    parameter int GAP = 1       // idle beats that the sender must leave after each packet
) (
    input wire       open,
    input wire       clk,
    input wire [9:0] lanes
);
    longint beats = 0;
    longint packet_beats = 0;
    longint gap_beats = 0;
    longint packets = 0;
    longint errors = 0;
    int     phase = -1;

    // The forwarded clock is edge aligned, so each lane is taken half a bit after each edge.
    // Bit k of a lane's nibble is the k-th bit in time.
    bit [3:0]  nibble [0:9];
    int        samples = 0;
    int        idle_hits [0:3] = '{0, 0, 0, 0};
    bit        in_packet = 1'b0;
    int        beats_left = 0;
    int        since_packet = 1000;

    function automatic bit [7:0] crc8(input bit [7:0] crc, input bit [7:0] data);
        bit [7:0] value;
        value = crc ^ data;
        for (int k = 0; k < 8; k++) value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
        return value;
    endfunction

    function automatic bit idle_beat(input bit [39:0] beat);
        return beat[7:0] == 8'h3C &&
               beat[39:32] == crc8(crc8(crc8(crc8(8'h00, beat[7:0]), beat[15:8]), beat[23:16]), beat[31:24]);
    endfunction

    function automatic bit packet_type(input bit [7:0] kind);
        return (kind >= 8'h41 && kind <= 8'h44) || (kind >= 8'h61 && kind <= 8'h64);
    endfunction

    always @(clk) begin
        bit [39:0] beat;
        #(1.0);
        for (int lane = 0; lane < 10; lane++) begin
            nibble[lane] = {lanes[lane] === 1'b1, nibble[lane][3:1]};
            beat[4*lane +: 4] = nibble[lane];
        end
        samples++;

        // Word alignment from the checked idle beats
        if (phase < 0) begin
            if (idle_beat(beat)) idle_hits[samples % 4]++;
            if (idle_hits[samples % 4] >= 16) phase = samples % 4;
            if (open) errors++;
        end else if (samples % 4 == phase) begin
            take_beat(beat);
        end
    end

    task automatic take_beat(input bit [39:0] beat);
        if (open) beats++;
        if (in_packet) begin
            if (open) packet_beats++;
            beats_left--;
            if (beats_left == 0) begin
                in_packet = 1'b0;
                since_packet = 0;
                if (beat[39:32] != 8'hC3 && open) errors++;
            end
        end else if (packet_type(beat[7:0])) begin
            in_packet = 1'b1;
            beats_left = (int'(beat[32:24]) + 4) / 5 + 1;
            if (open) begin
                packet_beats++;
                packets++;
            end
        end else begin
            if (since_packet < GAP && open) gap_beats++;
            since_packet++;
            if (!(beat[7:0] inside {8'h3C, 8'h5A, 8'hA5, 8'h11, 8'hEE}) && open) errors++;
        end
    endtask

endmodule

// SRAM bus cycles counted at the pins while the window is open. A cycle is busy when it
// carries a command or the data of one, which follows its command by two cycles on a
// pipelined NoBL part, reads and writes alike. A turnaround is the idle command cycle
// between a read and a write in either order. It always carries the data of the earlier
// command, and the idle data cycle that it makes always carries a command of the later
// burst, so turnarounds are counted on their own and never add to busy.
module rate_sram (
    input wire open,
    input wire clk,
    input wire ce_n,
    input wire we_n,
    input wire adv_ld_n,
    input wire miss_turns
);
    longint cycles = 0;
    longint busy = 0;
    longint reads = 0;
    longint writes = 0;
    longint turnarounds = 0;

    // Last three cycles, index 0 the newest
    bit command [0:2] = '{3{1'b0}};
    bit command_write [0:2] = '{3{1'b0}};
    bit counted [0:2] = '{3{1'b0}};
    bit burst_active = 1'b0;
    bit burst_write = 1'b0;

    always @(posedge clk) begin
        bit take, write;

        for (int i = 2; i > 0; i--) begin
            command[i] = command[i-1];
            command_write[i] = command_write[i-1];
            counted[i] = counted[i-1];
        end

        take = 1'b0;
        write = 1'b0;
        if (adv_ld_n === 1'b0) begin
            burst_active = ce_n === 1'b0;
            if (ce_n === 1'b0) begin
                take = 1'b1;
                write = we_n === 1'b0;
                burst_write = write;
            end
        end else if (burst_active) begin
            take = 1'b1;
            write = burst_write;
        end
        command[0] = take;
        command_write[0] = write;
        counted[0] = open;

        if (open) begin
            cycles++;
            if (take || command[2]) busy++;
            if (command[2] && command_write[2]) writes++;
            if (command[2] && !command_write[2]) reads++;
        end

        // One idle cycle between commands of opposite direction
        if (counted[1] && take && !command[1] && command[2] && write != command_write[2] && !miss_turns)
            turnarounds++;
    end

endmodule

// Changes of direction between SRAM commands at the pins, kept apart from rate_sram as a
// second count of its turnarounds. The gap is in clk_sram edges from the last command of one
// direction to the first of the other, so one idle cycle gives a gap of 2. The window
// counts follow rate_sram's and take a change whose cycle before the new command was open.
module sram_turn_watch (
    input wire open,
    input wire clk,
    input wire ce_n,
    input wire we_n,
    input wire adv_ld_n
);
    longint edges = 0;
    longint last_command = -1;
    bit     last_write = 1'b0;
    bit     in_burst = 1'b0;
    bit     burst_write = 1'b0;
    bit     open_before = 1'b0;

    int changes = 0;
    int no_idle = 0;                   // no idle cycle at the change
    int read_write = 0;                // read followed by a write within 8 cycles (64 ns)
    int shortest_read_write = 0;
    int window_changes = 0;
    int window_turnarounds = 0;        // exactly one idle cycle
    int window_read_write = 0;

    always @(posedge clk) begin
        bit     command, write;
        longint gap;

        // NoBL decode: a load with CE# low starts a burst, an advance continues it
        command = 1'b0;
        write = 1'b0;
        if (adv_ld_n === 1'b0) begin
            in_burst = ce_n === 1'b0;
            burst_write = we_n === 1'b0;
            command = in_burst;
            write = burst_write;
        end else if (adv_ld_n === 1'b1 && in_burst) begin
            command = 1'b1;
            write = burst_write;
        end

        if (command && last_command >= 0 && write != last_write) begin
            gap = edges - last_command;
            changes++;
            if (gap < 2) no_idle++;
            if (write && gap <= 8) begin
                if (read_write == 0 || gap < shortest_read_write) shortest_read_write = int'(gap);
                read_write++;
            end
            if (open_before) begin
                window_changes++;
                if (gap == 2) window_turnarounds++;
                if (write && gap <= 8) window_read_write++;
            end
        end
        if (command) begin
            last_command = edges;
            last_write = write;
        end

        open_before = open;
        edges++;
    end

endmodule

// Remote initiator that streams messages into one NIC port at line rate, for the receive
// rate cases. It keeps the window that the NIC's acks give and probes a zero window.
module rate_sender
    import network_pkg::*;
#(
    parameter int PORT = 0
) (
    input wire        nic_toggle,
    input wire [15:0] nic_length,
    input frame_t     nic_frame,
    input int         backlog        // frames waiting in the PHY's receive queue
);
    localparam int        TARGETS = 64;
    localparam bit [47:0] SENDER_MAC = 48'h02_00_00_00_10_00 + 48'(PORT);
    localparam bit [31:0] SENDER_IP = 32'h0A_00_01_00 + 32'(PORT);
    localparam real       PROBE_NS = 5000.0;
    localparam real       RESEND_NS = 300000.0;
    localparam int        HELD_BLOCKS = 128;     // open messages fill at most a sending NIC's replay buffer

    bit on = 1'b0;
    int count = 0;
    int length = 256;

    longint frames = 0;
    longint probes = 0;
    longint resends = 0;
    longint rejects = 0;

    // STATE PER TARGET
    int        nic_index [0:TARGETS-1];
    int        peer_index [0:TARGETS-1];
    bit [3:0]  conn [0:TARGETS-1];
    bit [11:0] generation [0:TARGETS-1];
    bit        opened [0:TARGETS-1];
    bit [23:0] una [0:TARGETS-1];
    bit [23:0] next [0:TARGETS-1];
    bit [23:0] sent_high [0:TARGETS-1];
    bit [7:0]  window [0:TARGETS-1];
    bit        active [0:TARGETS-1];
    bit [31:0] msgid [0:TARGETS-1];
    bit [23:0] message_start [0:TARGETS-1];
    realtime   progress_at [0:TARGETS-1];
    realtime   probe_at [0:TARGETS-1];
    int        slot_of [int];
    bit [15:0] ip_id = 16'd0;

    task automatic configure(input int first, input int targets, input int step, input int peer_first,
                             input int message_length, input bit enable);
        if (targets > TARGETS) targets = TARGETS;
        if (enable && !on) begin
            count = targets;
            length = message_length;
            for (int i = 0; i < targets; i++) begin
                nic_index[i] = first + i * step;
                peer_index[i] = peer_first + i;
                slot_of[first + i * step] = i;
                conn[i] = 4'd1;
                generation[i] = 12'd0;
                opened[i] = 1'b0;
                una[i] = 24'd0;
                next[i] = 24'd0;
                sent_high[i] = 24'd0;
                window[i] = 8'd8;
                active[i] = 1'b0;
                progress_at[i] = $realtime;
                probe_at[i] = $realtime;
            end
        end
        on = enable;
    endtask

    // Open messages are finished after the stream is switched off
    function automatic int open_messages();
        int total;
        total = 0;
        for (int i = 0; i < count; i++) total += active[i];
        return total;
    endfunction

    // FRAMES
    task automatic send_frame(input int slot, input bit [23:0] seq, input int bytes);
        frame_info_t info;
        frame_t      payload;
        frame_t      built;
        int          frame_length;
        int          offset;
        offset = int'(seq - message_start[slot]);
        info = '0;
        info.dst_mac = 48'h02_00_00_00_00_00 + 48'(PORT);
        info.src_mac = SENDER_MAC;
        info.dst_ip = 32'h0A_00_00_00 + 32'(PORT);
        info.src_ip = SENDER_IP;
        info.src_port = 16'h4D52;
        info.dst_port = 16'h4D52;
        info.ip_id = ip_id;
        info.opcode = opened[slot] ? OP_DATA : OP_CONNECT_DATA;
        info.conn = conn[slot];
        info.rx_index = 16'(nic_index[slot]);
        info.tx_index = 16'(peer_index[slot]);
        info.generation = generation[slot];
        info.seq = seq;
        info.msgid = msgid[slot];
        info.msg_offset = 8'(offset / 256);
        info.pay_len = 16'(bytes);
        info.last = offset + bytes == length;
        ip_id++;
        payload = '0;
        for (int i = 0; i < bytes; i++) payload[8*i +: 8] = pattern_byte(msgid[slot], offset + i);
        frame_length = build_frame(built, info, payload);
        tb_top.stream_frame(PORT, built, frame_length);
        if (seq_before(sent_high[slot], seq + 24'(bytes))) sent_high[slot] = seq + 24'(bytes);
        opened[slot] = 1'b1;
        frames++;
    endtask

    // Bytes of the slot's message that the window lets out now, whole blocks unless the
    // message ends. With bytes in flight a frame waits for five blocks or half the window,
    // as the NIC's initiator does.
    function automatic int sendable(input int slot);
        int left, room, bytes;
        if (!active[slot]) return 0;
        left = int'(message_start[slot] + 24'(length) - next[slot]);
        room = int'(una[slot] + 24'(256 * int'(window[slot])) - next[slot]);
        if (left <= 0 || room <= 0) return 0;
        if (una[slot] != next[slot] && room < 1280 && room / 256 < int'(window[slot]) / 2) return 0;
        bytes = (left < 1280) ? left : 1280;
        if (bytes > room) bytes = (room / 256) * 256;
        return bytes;
    endfunction

    initial begin
        int turn;
        turn = 0;
        forever begin
            bit sent;
            sent = 1'b0;
            if ((on || open_messages() > 0) && backlog < 2) begin
                for (int k = 0; k < count && !sent; k++) begin
                    int slot, bytes;
                    slot = (turn + k) % count;

                    // New message on an idle target
                    if (!active[slot] && on && open_messages() < HELD_BLOCKS / ((length + 255) / 256)) begin
                        tb_top.stream_message(PORT, nic_index[slot], length, msgid[slot]);
                        message_start[slot] = next[slot];
                        active[slot] = 1'b1;
                        progress_at[slot] = $realtime;
                    end

                    // Resend from the first unacknowledged byte when acks stop, probe a zero window
                    if (active[slot] && una[slot] != next[slot] && $realtime - progress_at[slot] > RESEND_NS) begin
                        next[slot] = una[slot];
                        progress_at[slot] = $realtime;
                        resends++;
                    end
                    bytes = sendable(slot);
                    if (bytes == 0 && active[slot] && window[slot] == 8'd0 && una[slot] == next[slot] &&
                        $realtime - probe_at[slot] > PROBE_NS) begin
                        int left;
                        left = int'(message_start[slot] + 24'(length) - next[slot]);
                        probe_at[slot] = $realtime;
                        send_frame(slot, next[slot], (left < 256) ? left : 256);
                        probes++;
                        sent = 1'b1;
                    end else if (bytes > 0) begin
                        send_frame(slot, next[slot], bytes);
                        next[slot] += 24'(bytes);
                        sent = 1'b1;
                    end
                    if (sent) turn = slot + 1;
                end
            end
            #(sent ? 200.0 : 100.0);
        end
    end

    // ACKS AND REJECTS FROM THE NIC
    always @(nic_toggle) begin
        frame_info_t info;
        int          slot;
        info = parse_frame(nic_frame, int'(nic_length));
        slot = slot_of.exists(int'(info.tx_index)) ? slot_of[int'(info.tx_index)] : -1;
        if (info.transport && info.fcs_ok && (info.opcode == OP_ACK || info.opcode == OP_REJECT) && slot >= 0 &&
            int'(info.rx_index) == peer_index[slot]) begin
            if (info.conn == conn[slot] && info.opcode == OP_REJECT) begin
                generation[slot] = info.generation;
                conn[slot] = conn[slot] + 4'd1;
                opened[slot] = 1'b0;
                next[slot] = una[slot];
                rejects++;
            end else if (info.conn == conn[slot] && info.generation == generation[slot]) begin
                // An accepted probe moves the ack past the send cursor
                if (seq_before(una[slot], info.ack) && !seq_before(sent_high[slot], info.ack)) begin
                    una[slot] = info.ack;
                    if (seq_before(next[slot], una[slot])) next[slot] = una[slot];
                    progress_at[slot] = $realtime;
                end
                window[slot] = info.window;
                if (window[slot] != 8'd0) probe_at[slot] = $realtime;
                if (active[slot] && !seq_before(una[slot], message_start[slot] + 24'(length))) active[slot] = 1'b0;
            end
        end
    end

endmodule
