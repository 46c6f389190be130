#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
out=$here/../../../build/ini/mutants
mkdir -p "$out"

# one planted fault in a copy of the initiator
run_mutant() {
    name=$1
    from=$2
    to=$3
    dir=$out/$name
    mkdir -p "$dir"
    sed "s#$from#$to#" "$rtl/initiator.v" > "$dir/initiator.v"
    if cmp -s "$rtl/initiator.v" "$dir/initiator.v"; then
        echo "$name: pattern not found"
        return 1
    fi
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_ini \
        --Mdir "$dir/obj" -o Vtb_ini "$rtl/ram_sdp.v" "$rtl/ram_sdp_lut.v" "$rtl/ini_cam.v" \
        "$rtl/ini_timer.v" "$rtl/ini_stream.v" "$dir/initiator.v" "$here/tb_ini.sv" > "$dir/build.log" 2>&1 || {
        echo "$name: does not build"
        return 1
    }
    # A fault can leave a case waiting for ever, and a run stopped by the
    # time-out has not passed.
    timeout 1200 "$dir/obj/Vtb_ini" > "$dir/run.log" 2>&1
    if [ $? -eq 124 ]; then
        echo "$name: caught, stopped after 1200 s with $(grep -c '^FAIL' "$dir/run.log") tests failed"
        return 0
    fi
    if grep -q " 0 failed" "$dir/run.log"; then
        echo "$name: not caught"
        return 1
    fi
    echo "$name: caught, $(grep -c '^FAIL' "$dir/run.log") tests fail"
    return 0
}

# the unit test must fail on every mutant
status=0
run_mutant window_ignored 'if (e_cur_valid \&\& e_room_ok) begin' 'if (e_cur_valid) begin' || status=1
run_mutant failure_as_delivery 'cpl_status      <= fw_mode != FREE_ACK;' 'cpl_status      <= 1'"'"'b0;' || status=1
run_mutant replay_not_rewound 'e_cur_block  <= e_head;' 'e_cur_block  <= e_cur_block;' || status=1
run_mutant sum_not_folded 'txi_sum      <= oc_add(f_sum\[15:0\], {13'"'"'d0, f_sum\[18:16\]});' 'txi_sum      <= f_sum[15:0];' || status=1
run_mutant walk_stops_early 'if (wk_hit) begin' 'if (wk_hit || wk_count == 8'"'"'d0) begin' || status=1
run_mutant empty_descriptor_walked 'state     <= d_empty ? S_MSG_CPL : S_FREE_RD;' 'state     <= S_FREE_RD;' || status=1
run_mutant probe_as_connect 'e_connect \&\& f_len != 11'"'"'d0 ? 4'"'"'d1 : 4'"'"'d2' 'e_connect ? 4'"'"'d1 : 4'"'"'d2' || status=1
run_mutant replay_keeps_window '^                    e_window     <= c_window;' '                    e_window     <= e_window;' || status=1
run_mutant ack_without_entry_ignored 'end else if (!cam_hit \&\& r_opcode == 4'"'"'d3) begin' 'end else if (1'"'"'b0) begin' || status=1
run_mutant timeout_always_connects 'e_connect   <= e_connect || e_window != 8'"'"'d0 || e_sent != 8'"'"'d0;' 'e_connect   <= 1'"'"'b1;' || status=1
run_mutant window_update_dropped 'e_window  <= c_window;' 'e_window  <= e_window;' || status=1
run_mutant sweep_skipped 'state          <= S_CLEAR;' 'state          <= S_IDLE;' || status=1
run_mutant removal_keeps_timer 'tmr_restart <= e_restart || e_remove;' 'tmr_restart <= e_restart \&\& !e_remove;' || status=1
run_mutant slot_is_first_block 'bt_slot_value  <= d_last;' 'bt_slot_value  <= d_first;' || status=1
run_mutant idle_count_ignores_send 'else if (!tx_idle || (op_valid \&\& op_code == OP_SEND))' 'else if (!tx_idle)' || status=1
run_mutant idle_limit_short 'IDLE_PRIO_CYCLES = 10'"'"'d512;' 'IDLE_PRIO_CYCLES = 10'"'"'d256;' || status=1
exit $status
