`timescale 1ns / 1ps

// Pipelined NoBL (ZBT) synchronous SRAM, 512K x 36, with bus and timing checks.
module sram_zbt #(
    parameter real TKQ_NS = 3.0,       // clock to data valid
    parameter real TKQX_NS = 1.3,      // data hold after the next clock
    parameter real TKQLZ_NS = 1.3,     // clock to output turn-on
    parameter real TKQHZ_NS = 3.0,     // clock to output turn-off
    parameter real SETUP_NS = 1.4,
    parameter real HOLD_NS = 0.4,
    parameter int  ADDRESS_BITS = 19
) (
    input  wire                    clk,
    input  wire [ADDRESS_BITS-1:0] a,
    inout  wire [35:0]             dq,
    input  wire                    ce_n,
    input  wire                    we_n,
    input  wire                    oe_n,
    input  wire                    adv_ld_n,
    input  wire [3:0]              bw_n,
    input  wire                    fpga_drive    // FPGA's DQ output enable at these pins
);

    localparam int WORDS = 1 << ADDRESS_BITS;

    bit [35:0] memory [0:WORDS-1];

    // Counters read by the testbench
    int reads = 0;
    int writes = 0;
    int contentions = 0;
    int timing_errors = 0;
    int unknown_inputs = 0;
    int flips = 0;

    bit        driving = 1'b0;
    bit [35:0] drive_value = 36'd0;
    int        output_epoch = 0;

    bit trace = 1'b0;               // +sram_trace prints every command

    initial begin
        for (int i = 0; i < WORDS; i++) memory[i] = 36'd0;
        trace = $test$plusargs("sram_trace");
    end

    // BACKDOOR
    task automatic flip_bit(input int address, input int bit_index);
        memory[address][bit_index] = ~memory[address][bit_index];
        flips++;
    endtask

    function automatic bit [35:0] peek(input int address);
        return memory[address];
    endfunction

    task automatic poke(input int address, input bit [35:0] value);
        memory[address] = value;
    endtask

    // INPUT TIMING
    // Address, control and write data must be steady SETUP_NS before and HOLD_NS after
    // every rising clock edge. Write data is checked only on the edges that take it. An
    // input that changes in the same time step as the edge is taken at its old value and
    // counted as a hold violation, so the result does not depend on event order.
    localparam int CONTROL_BITS = ADDRESS_BITS + 7;

    realtime control_change = -100.0;
    realtime data_change = -100.0;
    realtime last_edge = -100.0;
    bit      data_edge = 1'b0;         // the last edge took write data
    bit [CONTROL_BITS-1:0] control_now = '1, control_before = '1;
    bit [35:0] data_now = '0, data_before = '0;

    always @(a or ce_n or we_n or adv_ld_n or bw_n) begin
        if ($realtime - last_edge < HOLD_NS && last_edge > 0.0) timing_error("control hold");
        control_before = control_now;
        control_now = {a, ce_n, we_n, adv_ld_n, bw_n};
        control_change = $realtime;
    end

    always @(dq) begin
        if (!driving && data_edge && $realtime - last_edge < HOLD_NS && last_edge > 0.0) timing_error("write data hold");
        data_before = data_now;
        data_now = dq;
        data_change = $realtime;
    end

    task automatic timing_error(input string what);
        timing_errors++;
        if (timing_errors <= 10) $display("%t FAIL sram: %s violation", $realtime, what);
    endtask

    // PIPELINE
    // A command taken on edge n moves its data on the bus between edges n + 1 and n + 2.
    // Write data and the byte enables of that command are taken on edge n + 2.
    bit        stage1_valid = 1'b0, stage2_valid = 1'b0;
    bit        stage1_write, stage2_write;
    bit [ADDRESS_BITS-1:0] stage1_address, stage2_address;
    bit [3:0]  stage1_bytes, stage2_bytes;
    bit [ADDRESS_BITS-1:0] burst_address;
    bit        burst_write;
    bit        burst_active = 1'b0;
    bit [35:0] read_value;

    always @(posedge clk) begin
        bit                    take;
        bit                    write;
        bit [ADDRESS_BITS-1:0] address;

        bit [CONTROL_BITS-1:0] control;
        bit [35:0]             data;
        bit [ADDRESS_BITS-1:0] a_in;
        bit                    ce_in, we_in, adv_in;
        bit [3:0]              bw_in;

        if (control_change == $realtime) begin
            control = control_before;
            timing_error("control hold");
        end else begin
            control = control_now;
            if ($realtime - control_change < SETUP_NS && control_change > 0.0) timing_error("control setup");
        end
        {a_in, ce_in, we_in, adv_in, bw_in} = control;
        data = (data_change == $realtime) ? data_before : data_now;

        // Write data of the command two edges back
        data_edge = stage2_valid && stage2_write;
        if (data_edge) begin
            if (data_change == $realtime) timing_error("write data hold");
            else if ($realtime - data_change < SETUP_NS) timing_error("write data setup");
            for (int lane = 0; lane < 4; lane++) begin
                if (!stage2_bytes[lane]) begin
                    if ($isunknown(dq[9*lane +: 9])) unknown_inputs++;
                    memory[stage2_address][9*lane +: 9] = data[9*lane +: 9];
                end
            end
            writes++;
        end

        // New command, burst continue or deselect
        take = 1'b0;
        write = 1'b0;
        address = '0;
        if ($isunknown({ce_n, adv_ld_n, we_n})) unknown_inputs++;
        if (adv_in == 1'b0) begin
            if (ce_in == 1'b0) begin
                take = 1'b1;
                write = (we_in == 1'b0);
                address = a_in;
                if ($isunknown(a)) unknown_inputs++;
                burst_address = a_in;
                burst_write = write;
                burst_active = 1'b1;
            end else begin
                burst_active = 1'b0;
            end
        end else if (adv_in == 1'b1 && burst_active) begin
            burst_address = {burst_address[ADDRESS_BITS-1:2], burst_address[1:0] + 2'd1};
            take = 1'b1;
            write = burst_write;
            address = burst_address;
        end

        stage2_valid = stage1_valid;
        stage2_write = stage1_write;
        stage2_address = stage1_address;
        stage2_bytes = stage1_bytes;
        if (trace && take) $display("%t sram %s %05x", $realtime, write ? "write" : "read ", address);
        stage1_valid = take;
        stage1_write = write;
        stage1_address = address;
        stage1_bytes = bw_in;
        last_edge = $realtime;

        // Read data for the command of the previous edge
        if (stage2_valid && !stage2_write) begin
            reads++;
            read_value = memory[stage2_address];
            start_output(read_value);
        end else begin
            stop_output();
        end
    end

    // OUTPUT DRIVER
    // The driver turns on TKQLZ after the edge and shows valid data at TKQ. Until then it
    // drives the inverse of the data, so a read-back can see another driver on every bit.
    // It turns off TKQHZ after the following edge unless another read follows.
    assign dq = (driving && oe_n === 1'b0) ? drive_value : 36'bz;

    task automatic start_output(input bit [35:0] value);
        int epoch;
        output_epoch++;
        epoch = output_epoch;
        fork
            begin
                if (!driving) begin
                    #(TKQLZ_NS);
                    if (epoch == output_epoch) begin
                        drive_value = ~value;
                        driving = 1'b1;
                    end
                    #(TKQ_NS - TKQLZ_NS);
                end else begin
                    #(TKQ_NS);
                end
                if (epoch == output_epoch) drive_value = value;
            end
        join_none
    endtask

    task automatic stop_output();
        int epoch;
        if (!driving) return;
        output_epoch++;
        epoch = output_epoch;
        fork
            begin
                #(TKQHZ_NS);
                if (epoch == output_epoch) driving = 1'b0;
            end
        join_none
    endtask

    // CONTENTION
    // A clock cycle counts once if the SRAM and the FPGA both drive DQ at any time in it.
    // The SRAM drives from TKQLZ after a read's first edge to TKQHZ after the edge that
    // ends it. The FPGA's enable comes in on fpga_drive, because a two-state resolved bus
    // hides a driver whose bits add nothing to the other's. A read-back that differs from
    // the driven value for more than 50 ps also counts, for a bench that leaves
    // fpga_drive open and relies on four-state resolution.
    wire sram_on = driving && oe_n === 1'b0;
    wire conflict = sram_on && dq !== drive_value;
    bit  sram_drove = 1'b0, fpga_drove = 1'b0, value_conflict = 1'b0;

    always @(posedge sram_on) sram_drove = 1'b1;

    always @(posedge fpga_drive) fpga_drove = 1'b1;

    always @(posedge conflict) begin
        #0.05;
        if (conflict) value_conflict = 1'b1;
    end

    always @(posedge clk) begin
        if ((sram_drove && fpga_drove) || value_conflict) begin
            contentions++;
            if (contentions <= 10) $display("%t FAIL sram: bus contention in the cycle before this edge (FPGA enable %b, read-back differs %b)",
                                             $realtime, fpga_drove, value_conflict);
        end
        sram_drove = sram_on;
        fpga_drove = fpga_drive === 1'b1;
        value_conflict = 1'b0;
    end

endmodule
