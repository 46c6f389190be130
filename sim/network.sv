`timescale 1ns / 1ps

// Scripted network between the four PHYs, with a remote peer on any port.
module network
    import network_pkg::*;
#(
    // A frame can reach the wire long after the initiator asked for it, and may still follow a
    // first unacknowledged byte that a later ack has replaced. The terms are those of the
    // specification's resend window, the ack's wait behind a descriptor and a ready frame at
    // the initiator behind a TIMEOUT job and a ready frame (804 engine cycles of 12 ns) among them.
    parameter real RESEND_WINDOW_NS = 2000.0 + 650.0 + 804.0 * 12.0 + 512.0 * 80.0 + 20.0 * 720.0 + 280.0
) (
    input  wire        nic_tx_toggle [0:3],
    input  wire [15:0] nic_tx_len [0:3],
    input  frame_t     nic_tx_frame [0:3],
    output reg         nic_rx_toggle [0:3],
    output reg  [15:0] nic_rx_len [0:3],
    output frame_t     nic_rx_frame [0:3]
);

    localparam int   SLOTS = 256;
    localparam real  WIRE_NS = 1000.0;
    localparam int   KIND_DATA = 0;
    localparam int   KIND_ACK = 1;
    localparam int   KIND_ANY = 2;

    // ROUTING
    // Port 0 pairs with 1 and 2 with 3, unless a port is given to its remote peer.
    bit peer_mode [0:3];

    function automatic int partner(input int port);
        return port ^ 1;
    endfunction

    // IMPAIRMENTS
    // Counts apply to the next frames of the kind from the given sending port. Rates are
    // per thousand frames. Sending port 4 + n is the peer on port n.
    int drop_left [0:7][0:2];
    int corrupt_left [0:7][0:2];
    int duplicate_left [0:7][0:2];
    int reorder_left [0:7][0:2];
    int drop_rate [0:7][0:2];
    int corrupt_rate [0:7][0:2];
    int duplicate_rate [0:7][0:2];
    int reorder_rate [0:7][0:2];
    real extra_delay [0:7];

    int frames_sent [0:7];
    int frames_dropped = 0;
    int frames_corrupted = 0;
    int frames_duplicated = 0;
    int frames_reordered = 0;
    int frames_bad_from_nic = 0;

    initial begin
        for (int s = 0; s < 8; s++) begin
            for (int k = 0; k < 3; k++) begin
                drop_left[s][k] = 0;
                corrupt_left[s][k] = 0;
                duplicate_left[s][k] = 0;
                reorder_left[s][k] = 0;
                drop_rate[s][k] = 0;
                corrupt_rate[s][k] = 0;
                duplicate_rate[s][k] = 0;
                reorder_rate[s][k] = 0;
            end
            extra_delay[s] = 0.0;
            frames_sent[s] = 0;
        end
        for (int p = 0; p < 4; p++) peer_mode[p] = 1'b0;
    end

    task automatic set_peer(input int port, input bit on);
        peer_mode[port] = on;
    endtask

    task automatic impair(input int source, input string action, input int kind, input int count);
        case (action)
            "drop": drop_left[source][kind] += count;
            "corrupt": corrupt_left[source][kind] += count;
            "duplicate": duplicate_left[source][kind] += count;
            "reorder": reorder_left[source][kind] += count;
            default: $display("%t network: unknown impairment %s", $realtime, action);
        endcase
    endtask

    task automatic impair_rate(input int source, input string action, input int kind, input int per_thousand);
        case (action)
            "drop": drop_rate[source][kind] = per_thousand;
            "corrupt": corrupt_rate[source][kind] = per_thousand;
            "duplicate": duplicate_rate[source][kind] = per_thousand;
            "reorder": reorder_rate[source][kind] = per_thousand;
            default: $display("%t network: unknown impairment %s", $realtime, action);
        endcase
    endtask

    task automatic set_delay(input int source, input real nanoseconds);
        extra_delay[source] = nanoseconds;
    endtask

    task automatic clear_impairments();
        for (int s = 0; s < 8; s++) begin
            for (int k = 0; k < 3; k++) begin
                drop_left[s][k] = 0;
                corrupt_left[s][k] = 0;
                duplicate_left[s][k] = 0;
                reorder_left[s][k] = 0;
                drop_rate[s][k] = 0;
                corrupt_rate[s][k] = 0;
                duplicate_rate[s][k] = 0;
                reorder_rate[s][k] = 0;
            end
            extra_delay[s] = 0.0;
        end
    endtask

    // One of the counters or the rate fires for this frame
    localparam int DO_DROP = 0;
    localparam int DO_CORRUPT = 1;
    localparam int DO_DUPLICATE = 2;
    localparam int DO_REORDER = 3;

    function automatic bit take(input int action, input int source, input int kind);
        int rate;
        for (int k = 0; k < 3; k++) begin
            if (k != kind && k != KIND_ANY) continue;
            case (action)
                DO_DROP: if (drop_left[source][k] > 0) begin drop_left[source][k]--; return 1'b1; end
                DO_CORRUPT: if (corrupt_left[source][k] > 0) begin corrupt_left[source][k]--; return 1'b1; end
                DO_DUPLICATE: if (duplicate_left[source][k] > 0) begin duplicate_left[source][k]--; return 1'b1; end
                default: if (reorder_left[source][k] > 0) begin reorder_left[source][k]--; return 1'b1; end
            endcase
        end
        case (action)
            DO_DROP: rate = drop_rate[source][kind] + drop_rate[source][KIND_ANY];
            DO_CORRUPT: rate = corrupt_rate[source][kind] + corrupt_rate[source][KIND_ANY];
            DO_DUPLICATE: rate = duplicate_rate[source][kind] + duplicate_rate[source][KIND_ANY];
            default: rate = reorder_rate[source][kind] + reorder_rate[source][KIND_ANY];
        endcase
        if (rate > 0) return ($urandom() % 1000) < rate;
        return 1'b0;
    endfunction

    // DELIVERY QUEUE
    // Destination 0..3 is a NIC port and 4..7 the peer on that port.
    frame_t  slot_frame [0:SLOTS-1];
    int      slot_len [0:SLOTS-1];
    int      slot_dest [0:SLOTS-1];
    realtime slot_time [0:SLOTS-1];
    bit      slot_used [0:SLOTS-1];
    bit      slot_corrupt [0:SLOTS-1];
    int      pending = 0;
    int      slot_held [0:7];        // frame kept back for reorder, -1 when none
    realtime held_since [0:7];

    initial begin
        for (int i = 0; i < SLOTS; i++) slot_used[i] = 1'b0;
        for (int s = 0; s < 8; s++) slot_held[s] = -1;
    end

    function automatic int free_slot();
        for (int i = 0; i < SLOTS; i++) if (!slot_used[i]) return i;
        return -1;
    endfunction

    task automatic schedule(input frame_t frame, input int length, input int dest, input realtime when,
                            input bit corrupted, output int slot);
        slot = free_slot();
        if (slot < 0) begin
            $display("%t network: delivery queue full, frame lost", $realtime);
            frames_dropped++;
        end else begin
            slot_frame[slot] = frame;
            slot_len[slot] = length;
            slot_dest[slot] = dest;
            slot_time[slot] = when;
            slot_used[slot] = 1'b1;
            slot_corrupt[slot] = corrupted;
            pending++;
        end
    endtask

    // FRAME ENTRY
    task automatic enter(input int source, input frame_t frame_in, input int length);
        frame_info_t info;
        frame_t      frame;
        int          kind;
        int          dest;
        int          slot;
        int          position;
        int          flipped;
        bit          corrupted;
        realtime     when;

        if (length < 14) return;
        frame = frame_in;
        info = parse_frame(frame, length);
        kind = (info.opcode == OP_ACK || info.opcode == OP_REJECT) ? KIND_ACK : KIND_DATA;
        if (source < 4) begin
            log_frame("nic_tx", source, info, frame, 1'b1);
            sent(source, info, frame);
            if (!info.fcs_ok || !info.ip_ok || !info.udp_ok || !info.transport) frames_bad_from_nic++;
            dest = peer_mode[source] ? 4 + source : partner(source);
        end else begin
            dest = source - 4;
        end
        frames_sent[source]++;

        if (take(DO_DROP, source, kind)) begin
            frames_dropped++;
            return;
        end

        corrupted = 1'b0;
        if (take(DO_CORRUPT, source, kind)) begin
            // Draw the bit before flipping it. Verilator evaluates the index of a compound
            // assignment twice, so a $urandom inside ^= could leave the frame intact.
            position = 14 + ($urandom() % (length - 18));
            flipped = 8 * position + ($urandom() % 8);
            frame[flipped] = ~frame[flipped];
            corrupted = 1'b1;
            frames_corrupted++;
        end

        when = $realtime + WIRE_NS + extra_delay[source];

        // A held frame goes out just behind the one that follows it
        if (slot_held[source] >= 0) begin
            slot_time[slot_held[source]] = when + 20.0;
            slot_held[source] = -1;
        end

        if (take(DO_REORDER, source, kind)) begin
            schedule(frame, length, dest, when + 1.0e9, corrupted, slot);
            slot_held[source] = slot;
            held_since[source] = $realtime;
            frames_reordered++;
        end else begin
            schedule(frame, length, dest, when, corrupted, slot);
        end

        if (take(DO_DUPLICATE, source, kind)) begin
            schedule(frame, length, dest, when + 2000.0, corrupted, slot);
            frames_duplicated++;
        end
    endtask

    // A frame held for reorder with nothing behind it goes out after 20 us
    always begin
        #1000;
        for (int s = 0; s < 8; s++) begin
            if (slot_held[s] >= 0 && $realtime - held_since[s] > 20000.0) begin
                slot_time[slot_held[s]] = $realtime;
                slot_held[s] = -1;
            end
        end
    end

    // Arrivals from the NICs
    for (genvar p = 0; p < 4; p++) begin : gen_nic_in
        always @(nic_tx_toggle[p]) enter(p, nic_tx_frame[p], int'(nic_tx_len[p]));
    end

    // Arrivals from the peers
    wire        peer_out_toggle [0:3];
    wire [15:0] peer_out_len [0:3];
    frame_t     peer_out_frame [0:3];
    reg         peer_in_toggle [0:3];
    reg  [15:0] peer_in_len [0:3];
    frame_t     peer_in_frame [0:3];

    for (genvar p = 0; p < 4; p++) begin : gen_peer
        network_peer #(
            .PORT(p),
            .PEER_MAC(48'h02_00_00_00_10_00 + 48'(p)),
            .PEER_IP(32'h0A_00_01_00 + 32'(p))
        ) peer (
            .in_toggle(peer_in_toggle[p]),
            .in_len(peer_in_len[p]),
            .in_frame(peer_in_frame[p]),
            .out_toggle(peer_out_toggle[p]),
            .out_len(peer_out_len[p]),
            .out_frame(peer_out_frame[p])
        );

        always @(peer_out_toggle[p]) enter(4 + p, peer_out_frame[p], int'(peer_out_len[p]));
    end

    // Script control of the peer on one port
    task automatic peer_control(input int port, input string action, input int index, input int value);
        case (port)
            0: peer_action0(action, index, value);
            1: peer_action1(action, index, value);
            2: peer_action2(action, index, value);
            default: peer_action3(action, index, value);
        endcase
    endtask

    `define PEER_ACTION(name, number) \
    task automatic name(input string action, input int index, input int value); \
        case (action) \
            "reject": gen_peer[number].peer.reject_next(index, value); \
            "generation": gen_peer[number].peer.change_generation(index); \
            "reclaim": gen_peer[number].peer.reclaim(index); \
            "window": gen_peer[number].peer.set_window(index, value); \
            "hold_acks": gen_peer[number].peer.hold_acks(index, value != 0); \
            default: $display("%t network: unknown peer action %s", $realtime, action); \
        endcase \
    endtask

    `PEER_ACTION(peer_action0, 0)
    `PEER_ACTION(peer_action1, 1)
    `PEER_ACTION(peer_action2, 2)
    `PEER_ACTION(peer_action3, 3)

    `undef PEER_ACTION

    task automatic peer_inject(input int port, input frame_info_t info);
        case (port)
            0: gen_peer[0].peer.inject(info);
            1: gen_peer[1].peer.inject(info);
            2: gen_peer[2].peer.inject(info);
            default: gen_peer[3].peer.inject(info);
        endcase
    endtask

    // Last reply a peer saw: count, opcode, ack, generation, window
    task automatic peer_reply(input int port, output int count, output bit [3:0] opcode, output bit [23:0] ack,
                              output bit [11:0] generation, output bit [7:0] window);
        case (port)
            0: begin count = gen_peer[0].peer.replies_seen; opcode = gen_peer[0].peer.reply_opcode;
                     ack = gen_peer[0].peer.reply_ack; generation = gen_peer[0].peer.reply_generation;
                     window = gen_peer[0].peer.reply_window; end
            1: begin count = gen_peer[1].peer.replies_seen; opcode = gen_peer[1].peer.reply_opcode;
                     ack = gen_peer[1].peer.reply_ack; generation = gen_peer[1].peer.reply_generation;
                     window = gen_peer[1].peer.reply_window; end
            2: begin count = gen_peer[2].peer.replies_seen; opcode = gen_peer[2].peer.reply_opcode;
                     ack = gen_peer[2].peer.reply_ack; generation = gen_peer[2].peer.reply_generation;
                     window = gen_peer[2].peer.reply_window; end
            default: begin count = gen_peer[3].peer.replies_seen; opcode = gen_peer[3].peer.reply_opcode;
                     ack = gen_peer[3].peer.reply_ack; generation = gen_peer[3].peer.reply_generation;
                     window = gen_peer[3].peer.reply_window; end
        endcase
    endtask

    // DELIVERY
    // Frames to one destination leave in time order and at least 20 ns apart, so every
    // toggle is seen on its own.
    initial begin
        for (int p = 0; p < 4; p++) begin
            nic_rx_toggle[p] = 1'b0;
            nic_rx_len[p] = 16'd0;
            nic_rx_frame[p] = '0;
            peer_in_toggle[p] = 1'b0;
            peer_in_len[p] = 16'd0;
            peer_in_frame[p] = '0;
        end
    end

    int      best [0:7];
    realtime best_time [0:7];

    always begin
        #20;
        if (pending > 0) begin
            for (int dest = 0; dest < 8; dest++) best[dest] = -1;
            for (int i = 0; i < SLOTS; i++) begin
                if (slot_used[i] && slot_time[i] <= $realtime &&
                    (best[slot_dest[i]] < 0 || slot_time[i] < best_time[slot_dest[i]])) begin
                    best[slot_dest[i]] = i;
                    best_time[slot_dest[i]] = slot_time[i];
                end
            end
            for (int dest = 0; dest < 8; dest++) begin
                if (best[dest] >= 0) deliver(dest, best[dest]);
            end
        end
    end

    task automatic deliver(input int dest, input int slot);
        frame_info_t info;
        slot_used[slot] = 1'b0;
        pending--;
        if (dest < 4) begin
            info = parse_frame(slot_frame[slot], slot_len[slot]);
            log_frame("nic_rx", dest, info, slot_frame[slot], !slot_corrupt[slot]);
            if (!slot_corrupt[slot]) delivered(dest, info);
            nic_rx_frame[dest] = slot_frame[slot];
            nic_rx_len[dest] = 16'(slot_len[slot]);
            nic_rx_toggle[dest] = ~nic_rx_toggle[dest];
        end else begin
            peer_in_frame[dest-4] = slot_frame[slot];
            peer_in_len[dest-4] = 16'(slot_len[slot]);
            peer_in_toggle[dest-4] = ~peer_in_toggle[dest-4];
        end
    endtask

    // WIRE RECORD
    // One JSON object per frame for the reference model, with +net_log=<path>.
    int log_file = 0;

    initial begin
        string path;
        if ($value$plusargs("net_log=%s", path)) log_file = $fopen(path, "w");
    end

    task automatic log_frame(input string event_name, input int port, input frame_info_t info, input frame_t frame,
                             input bit good);
        string text;
        if (log_file == 0) return;
        text = $sformatf("{\"t\":%0d,\"src\":\"net\",\"ev\":\"%s\",\"port\":%0d,\"op\":%0d,\"last\":%0d,\"conn\":%0d,",
                         longint'($realtime * 1000.0), event_name, port, info.opcode, info.last, info.conn);
        text = {text, $sformatf("\"rx_index\":%0d,\"tx_index\":%0d,\"gen\":%0d,\"seq\":%0d,\"ack\":%0d,\"window\":%0d,",
                                info.rx_index, info.tx_index, info.generation, info.seq, info.ack, info.window)};
        text = {text, $sformatf("\"msg_off\":%0d,\"msgid\":%0d,\"len\":%0d", info.msg_offset, info.msgid, info.pay_len)};
        if (event_name == "nic_rx") text = {text, good ? ",\"delivered\":true" : ",\"delivered\":false"};
        if (info.transport && info.pay_len > 0) begin
            text = {text, ",\"data\":\""};
            for (int i = 0; i < info.pay_len; i++) text = {text, $sformatf("%02x", frame[8*(HEADER_BYTES+i) +: 8])};
            text = {text, "\""};
        end
        $fdisplay(log_file, "%s}", text);
    endtask

    // WIRE MONITOR
    // State per NIC port and context index, as the frames delivered to that port show it.
    // The NIC acts on an ack some time after the wire shows it, so the last eight acks are
    // kept and a data frame is legal under any of them.
    localparam int CONTEXTS = 4096;
    localparam int HISTORY = 8;
    localparam int UNA_HISTORY = 64;        // acks at one a block within RESEND_WINDOW_NS
    localparam real FRAME_OVERHEAD_NS = 78.0 * 8.0;

    // A core reset loses the frames in the transmit FIFOs, so the next frame of a context
    // may start beyond the last one seen
    localparam real CORE_RESET_NS = 50000.0;

    int        first_window = 8;
    int        violations = 0;
    int        payload_errors = 0;

    bit [23:0] ack_seq [0:3][0:CONTEXTS-1][0:HISTORY-1];
    bit [7:0]  ack_window [0:3][0:CONTEXTS-1][0:HISTORY-1];
    realtime   ack_time [0:3][0:CONTEXTS-1][0:HISTORY-1];
    int        ack_count [0:3][0:CONTEXTS-1];
    bit [11:0] target_gen [0:3][0:CONTEXTS-1];
    bit        target_gen_valid [0:3][0:CONTEXTS-1];
    bit [23:0] acked_seq [0:3][0:CONTEXTS-1];
    bit [11:0] acked_gen [0:3][0:CONTEXTS-1];
    bit        acked_valid [0:3][0:CONTEXTS-1];
    bit [23:0] next_seq [0:3][0:CONTEXTS-1];
    bit [23:0] connect_seq [0:3][0:CONTEXTS-1];
    bit [3:0]  send_conn [0:3][0:CONTEXTS-1];
    bit [3:0]  rejected_conn [0:3][0:CONTEXTS-1];
    bit        rejected_valid [0:3][0:CONTEXTS-1];
    int        acks_since_connect [0:3][0:CONTEXTS-1];
    realtime   acked_at [0:3][0:CONTEXTS-1];
    bit        sending_seen [0:3][0:CONTEXTS-1];

    bit [23:0] una_seq [0:3][0:CONTEXTS-1][0:UNA_HISTORY-1];
    realtime   una_until [0:3][0:CONTEXTS-1][0:UNA_HISTORY-1];
    int        una_count [0:3][0:CONTEXTS-1];
    bit [11:0] ack_gen [0:3][0:CONTEXTS-1][0:HISTORY-1];
    realtime   core_reset_at = -1.0;
    realtime   jumped_at [0:3][0:CONTEXTS-1];
    bit        written [0:3][0:CONTEXTS-1];
    bit [23:0] written_nxt [0:3][0:CONTEXTS-1];

    bit [23:0] message_end [bit [33:0]];
    bit        forbidden [0:3][0:CONTEXTS-1];

    // A quarantined context must send nothing more
    task automatic forbid(input int port, input int index);
        forbidden[port][index % CONTEXTS] = 1'b1;
    endtask

    initial begin
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < CONTEXTS; i++) begin
                ack_count[p][i] = 0;
                acks_since_connect[p][i] = 0;
                acked_valid[p][i] = 1'b0;
                rejected_valid[p][i] = 1'b0;
                target_gen_valid[p][i] = 1'b0;
                sending_seen[p][i] = 1'b0;
                forbidden[p][i] = 1'b0;
                una_count[p][i] = 0;
                jumped_at[p][i] = -1.0;
                written[p][i] = 1'b0;
            end
    end

    // A context written by the controller starts again from the words written, and the
    // write also ends a quarantine. Its send state is stored closed, so the next frame must be
    // CONNECT_DATA at the nxt written.
    task automatic context_written(input int port, input int index, input bit [23:0] nxt);
        index = index % CONTEXTS;
        ack_count[port][index] = 0;
        acks_since_connect[port][index] = 0;
        acked_valid[port][index] = 1'b0;
        rejected_valid[port][index] = 1'b0;
        target_gen_valid[port][index] = 1'b0;
        forbidden[port][index] = 1'b0;
        una_count[port][index] = 0;
        sending_seen[port][index] = 1'b0;
        written[port][index] = 1'b1;
        written_nxt[port][index] = nxt;
    endtask

    task automatic core_reset();
        core_reset_at = $realtime;
    endtask

    // First unacknowledged byte as the wire shows it, with the time each value was replaced
    task automatic push_una(input int port, input int index, input bit [23:0] seq);
        if (una_count[port][index] > 0)
            una_until[port][index][(una_count[port][index] - 1) % UNA_HISTORY] = $realtime;
        una_seq[port][index][una_count[port][index] % UNA_HISTORY] = seq;
        una_count[port][index]++;
    endtask

    function automatic bit recent_una(input int port, input int index, input bit [23:0] seq, input realtime since);
        for (int h = 0; h < UNA_HISTORY && h < una_count[port][index]; h++) begin
            int k;
            k = (una_count[port][index] - 1 - h) % UNA_HISTORY;
            if (una_seq[port][index][k] == seq && (h == 0 || una_until[port][index][k] >= since)) return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic violation(input string text);
        violations++;
        $display("%t FAIL network monitor: %s", $realtime, text);
    endtask

    // Acks and rejects reaching a NIC port
    task automatic delivered(input int port, input frame_info_t info);
        int index;
        int slot;
        if (!info.transport || !info.fcs_ok) return;
        if (info.opcode != OP_ACK && info.opcode != OP_REJECT) return;
        index = info.rx_index % CONTEXTS;
        target_gen[port][index] = info.generation;
        target_gen_valid[port][index] = 1'b1;

        // A reject of the current connection sends the initiator to a new one, and the
        // old connection's acks that arrive afterwards are ignored by it
        if (info.opcode == OP_REJECT && sending_seen[port][index] && info.conn == send_conn[port][index]) begin
            rejected_conn[port][index] = info.conn;
            rejected_valid[port][index] = 1'b1;
        end
        if (info.opcode != OP_ACK) return;
        if (rejected_valid[port][index] && info.conn == rejected_conn[port][index]) return;
        if (!acked_valid[port][index] || info.generation != acked_gen[port][index] ||
            seq_before(acked_seq[port][index], info.ack)) begin
            acked_seq[port][index] = info.ack;
            acked_gen[port][index] = info.generation;
            acked_valid[port][index] = 1'b1;
            acked_at[port][index] = $realtime;
            push_una(port, index, info.ack);
        end
        slot = ack_count[port][index] % HISTORY;
        ack_seq[port][index][slot] = info.ack;
        ack_gen[port][index][slot] = info.generation;
        ack_window[port][index][slot] = info.window;
        ack_time[port][index][slot] = $realtime;
        ack_count[port][index]++;
        acks_since_connect[port][index]++;
    endtask

    // Data frames leaving a NIC port
    task automatic sent(input int port, input frame_info_t info, input frame_t frame);
        int        index;
        bit [23:0] frame_end;
        bit        legal;
        bit        from_ack;
        bit [33:0] key;
        realtime   first_byte;

        if (!info.transport || (info.opcode != OP_CONNECT_DATA && info.opcode != OP_DATA)) return;
        index = info.tx_index % CONTEXTS;
        frame_end = info.seq + 24'(info.pay_len);
        if (forbidden[port][index])
            violation($sformatf("port %0d ctx %0d sends from a quarantined context", port, index));

        // Held bytes only
        for (int i = 0; i < info.pay_len; i++) begin
            if (frame[8*(HEADER_BYTES+i) +: 8] != pattern_byte(info.msgid, 256 * info.msg_offset + i)) begin
                payload_errors++;
                violation($sformatf("port %0d ctx %0d msgid %0d byte %0d differs from the held payload",
                                    port, index, info.msgid, 256 * info.msg_offset + i));
                break;
            end
        end
        if (info.pay_len > 1280 || (!info.last && info.pay_len % 256 != 0))
            violation($sformatf("port %0d ctx %0d frame of %0d bytes breaks the block rule", port, index, info.pay_len));

        key = {port[1:0], info.msgid};
        if (info.last) message_end[key] = frame_end;

        // Bytes acked under the frame's generation are freed, and only a frame asked for before
        // the ack reached the initiator may carry them again
        first_byte = $realtime - FRAME_OVERHEAD_NS - 8.0 * real'(info.pay_len);
        for (int h = 0; h < HISTORY && h < ack_count[port][index]; h++) begin
            if (first_byte - ack_time[port][index][h] > RESEND_WINDOW_NS && info.pay_len > 0 &&
                ack_gen[port][index][h] == info.generation && !seq_before(ack_seq[port][index][h], frame_end) &&
                seq_before(ack_seq[port][index][h] - 24'h400000, info.seq)) begin
                violation($sformatf("port %0d ctx %0d sends seq %0d to %0d, acked to %0d %0.0f ns before its %s",
                                    port, index, info.seq, frame_end, ack_seq[port][index][h],
                                    first_byte - ack_time[port][index][h], "first byte"));
                break;
            end
        end

        // Continuation, a resend from a recent first unacknowledged byte (a timeout or a replay
        // asked for before a later ack was seen), the cursor moved to the new head by an ack,
        // a probe, or a jump over frames lost at a core reset
        if (sending_seen[port][index] && info.seq != next_seq[port][index]) begin
            legal = 1'b0;
            if (info.opcode == OP_CONNECT_DATA) begin
                if (!seq_before(info.seq, next_seq[port][index])) legal = 1'b1;
                if (recent_una(port, index, info.seq, first_byte - RESEND_WINDOW_NS)) legal = 1'b1;
            end else if (seq_before(next_seq[port][index], info.seq) || info.pay_len == 0) begin
                if (recent_una(port, index, info.seq, first_byte - RESEND_WINDOW_NS)) legal = 1'b1;
            end
            if (!legal && core_reset_at >= 0.0 && first_byte - core_reset_at < CORE_RESET_NS &&
                jumped_at[port][index] < core_reset_at && seq_before(next_seq[port][index], info.seq)) begin
                jumped_at[port][index] = $realtime;
                legal = 1'b1;
            end
            if (!legal)
                violation($sformatf("port %0d ctx %0d %s at seq %0d, expected %0d or a resend from a recent %s",
                                    port, index, opcode_name(info.opcode), info.seq, next_seq[port][index],
                                    "first unacknowledged byte"));
        end

        if (written[port][index] && (info.opcode != OP_CONNECT_DATA || info.seq != written_nxt[port][index]))
            violation($sformatf("port %0d ctx %0d %s at seq %0d after the context write, expected %s at %0d",
                                port, index, opcode_name(info.opcode), info.seq, "CONNECT_DATA",
                                written_nxt[port][index]));
        written[port][index] = 1'b0;

        if (info.opcode == OP_CONNECT_DATA && (!sending_seen[port][index] || info.conn != send_conn[port][index])) begin
            connect_seq[port][index] = info.seq;
            acks_since_connect[port][index] = 0;
            push_una(port, index, info.seq);
        end

        // Window, counted in bytes from the acked byte, which is looser than whole blocks
        legal = !seq_before(connect_seq[port][index] + 24'(256 * first_window), frame_end);
        begin
            for (int h = 0; h < HISTORY && h < ack_count[port][index]; h++) begin
                if (!seq_before(ack_seq[port][index][h] + 24'(256 * ack_window[port][index][h]), frame_end))
                    legal = 1'b1;
                if (ack_window[port][index][h] == 8'd0 && info.seq == ack_seq[port][index][h] && info.pay_len == 0)
                    legal = 1'b1;
            end
        end
        if (!legal)
            violation($sformatf("port %0d ctx %0d frame ending at %0d is beyond the window", port, index, frame_end));

        sending_seen[port][index] = 1'b1;
        if (info.conn != send_conn[port][index]) rejected_valid[port][index] = 1'b0;
        send_conn[port][index] = info.conn;
        next_seq[port][index] = frame_end;
    endtask

    // Asked by the testbench when a completion reports delivery
    function automatic bit completion_covered(input int port, input int index, input bit [31:0] msgid,
                                              output string reason);
        bit [33:0] key;
        key = {port[1:0], msgid};
        index = index % CONTEXTS;
        if (!message_end.exists(key)) begin
            reason = "no last frame of the message was seen";
            return 1'b0;
        end
        if (!acked_valid[port][index]) begin
            reason = "no ack reached the port";
            return 1'b0;
        end
        if (target_gen_valid[port][index] && target_gen[port][index] != acked_gen[port][index]) begin
            reason = "covering ack is from a stale generation";
            return 1'b0;
        end
        if (seq_before(acked_seq[port][index], message_end[key])) begin
            reason = $sformatf("acked to %0d, message ends at %0d", acked_seq[port][index], message_end[key]);
            return 1'b0;
        end
        reason = "";
        return 1'b1;
    endfunction

endmodule
