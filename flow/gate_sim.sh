#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
ROOT=$(pwd)
BUILD=$ROOT/build/release_sims/gate
JOBS=${JOBS:-2}
CASE_TIMEOUT=${CASE_TIMEOUT:-5400}
CASES=${CASES:-$(ls tests/cases/smoke_*.txt 2>/dev/null)}
export TMPDIR=/tmp

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $*"; }
fail() { failed=$((failed + 1)); echo "FAIL $*"; }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

mkdir -p "$BUILD/logs" "$BUILD/units"
VERILATOR_FLAGS="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $JOBS"

# RTL SNAPSHOT
# Units are edited while this runs, so every step reads one copy. KEEP_SNAPSHOT=1
# reruns on the copy of the previous run.
if [ "${KEEP_SNAPSHOT:-0}" != 1 ] || ! ls "$BUILD"/rtl/*.v > /dev/null 2>&1; then
    rm -rf "$BUILD/rtl"
    mkdir -p "$BUILD/rtl"
    cp rtl/*.v "$BUILD/rtl/"
fi
RTL=$BUILD/rtl

# CELL MODELS ON COMMON UNITS
# Each RAM mode and the carry chain are checked against the behavioural cells first,
# so a model fault is not taken for a design fault.
unit() {
    local name=$1 top=$2 params=$3
    shift 3
    yosys -q -l "$BUILD/logs/unit_$name.log" -p "read_verilog -DSYNTHESIS $*; chparam $params $top; \
        synth_ecp5 -nowidelut -top $top; delete t:\$scopeinfo; rename $top gate_$name; \
        write_verilog -noattr $BUILD/units/gate_$name.v" > /dev/null 2>&1
}

units_ok=1
unit ram_x36 ram_sdp "-set WIDTH 72 -set DEPTH_LOG2 9" "$RTL/ram_sdp.v" || units_ok=0
unit ram_x18 ram_sdp "-set WIDTH 18 -set DEPTH_LOG2 10" "$RTL/ram_sdp.v" || units_ok=0
unit ram_x9 ram_sdp "-set WIDTH 9 -set DEPTH_LOG2 11" "$RTL/ram_sdp.v" || units_ok=0
unit ram_x4 ram_sdp "-set WIDTH 8 -set DEPTH_LOG2 12" "$RTL/ram_sdp.v" || units_ok=0
unit ram_x1 ram_sdp "-set WIDTH 1 -set DEPTH_LOG2 14" "$RTL/ram_sdp.v" || units_ok=0
unit lut_ram ram_sdp_lut "-set WIDTH 8 -set DEPTH_LOG2 7" "$RTL/ram_sdp_lut.v" || units_ok=0
FIFO_FILES="$RTL/async_fifo.v $RTL/hl_fifo.v $RTL/ram_sdp.v $RTL/ram_sdp_lut.v $RTL/reset_sync.v"
unit fifo_block async_fifo "-set WIDTH 20 -set DEPTH_LOG2 10" $FIFO_FILES || units_ok=0
unit fifo_lut async_fifo "-set WIDTH 20 -set DEPTH_LOG2 4" $FIFO_FILES || units_ok=0
unit hl_fifo_block hl_fifo "-set WIDTH 66 -set DEPTH_LOG2 10" $FIFO_FILES || units_ok=0
unit hl_fifo_lut hl_fifo "-set WIDTH 64 -set DEPTH_LOG2 4" $FIFO_FILES || units_ok=0
if [ "$units_ok" -eq 1 ]; then
    pass "common units synthesized"
else
    fail "common units synthesized (logs $BUILD/logs/unit_*.log)"
    finish
fi

rm -rf "$BUILD/obj_cells"
if ! verilator $VERILATOR_FLAGS -Mdir "$BUILD/obj_cells" --top-module tb_gate_cells \
        sim/ecp5_gate/tb_gate_cells.sv sim/ecp5_gate/*.v "$BUILD"/units/gate_*.v $FIFO_FILES \
        > "$BUILD/logs/build_cells.log" 2>&1; then
    fail "cell model testbench build (log $BUILD/logs/build_cells.log)"
    finish
fi
timeout 600 "$BUILD/obj_cells/Vtb_gate_cells" > "$BUILD/logs/cells.log" 2>&1
grep -E '^(PASS|FAIL) ' "$BUILD/logs/cells.log" | sed 's/^/    /'
cell_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/logs/cells.log" | tail -1)
cell_failed=${cell_summary#*, }
cell_failed=${cell_failed%% *}
if [ -z "$cell_summary" ] || [ "$cell_failed" != "0" ]; then
    fail "cell models agree with the behavioural units (${cell_summary:-no summary})"
    finish
fi
pass "cell models agree with the behavioural units ($cell_summary)"

# NETLIST
# The testbench shortens the start-up scrub with a parameter, and the netlist has no
# parameters left, so the same value is set before synthesis and a dummy parameter of
# that name is put back on the top module for the testbench to override.
SCRUB=$(sed -n 's/^ *parameter int SCRUB_CONTEXTS = \([0-9]*\);.*/\1/p' tb/tb_top.sv)
if [ -z "$SCRUB" ]; then
    fail "SCRUB_CONTEXTS read from tb/tb_top.sv"
    finish
fi

stamp=$( (cat "$RTL"/*.v; echo "SCRUB_CONTEXTS=$SCRUB") | sha256sum | cut -d' ' -f1)
if [ -s "$BUILD/rnic_gate.v" ] && [ "$(cat "$BUILD/netlist.sha" 2>/dev/null)" = "$stamp" ]; then
    pass "netlist up to date with the RTL snapshot (SCRUB_CONTEXTS $SCRUB)"
else
    rm -f "$BUILD/rnic_gate.v" "$BUILD/netlist.sha"
    if yosys -q -l "$BUILD/logs/synth.log" -p "read_verilog -DSYNTHESIS $RTL/*.v; \
            chparam -set SCRUB_CONTEXTS $SCRUB rnic_top; synth_ecp5 -nowidelut -top rnic_top; \
            tee -q -o $BUILD/stat.txt stat; delete t:\$scopeinfo; write_verilog -noattr $BUILD/rnic_gate.v" \
            > /dev/null 2>&1; then
        sed -i "0,/^module rnic_top(/s//module rnic_top #(parameter SCRUB_CONTEXTS = $SCRUB) (/" "$BUILD/rnic_gate.v"
        echo "$stamp" > "$BUILD/netlist.sha"
        pass "netlist synthesized (SCRUB_CONTEXTS $SCRUB)"
    else
        fail "netlist synthesis (log $BUILD/logs/synth.log)"
        finish
    fi
fi

if python3 flow/gate_sim_cells.py "$BUILD/rnic_gate.v" --models sim/ecp5 sim/ecp5_gate \
        > "$BUILD/logs/cells_used.log" 2>&1; then
    pass "every netlist cell has a checked model ($(awk '{s += $1} END {print s}' "$BUILD/logs/cells_used.log") instances)"
else
    grep FAIL "$BUILD/logs/cells_used.log"
    fail "every netlist cell has a checked model (log $BUILD/logs/cells_used.log)"
    finish
fi

# GATE-LEVEL TESTBENCH
# The netlist's register updates come out as C++ functions of over a megabyte each, and
# g++ -Os had not finished the unit holding them after 15 minutes, so the gate build uses
# -O0. A binary newer than every input is kept.
NET_MODELS="sim/phy_rgmii.sv sim/network.sv sim/network_peer.sv sim/sram_zbt.sv"
TOP_INPUTS="sim/network_pkg.sv tb/tb_top.sv $NET_MODELS sim/host_model.sv sim/ecp5/*.v sim/ecp5_gate/*.v"
binary=$BUILD/obj_top/Vtb_top
if [ -x "$binary" ] && [ -z "$(find $TOP_INPUTS "$BUILD/rnic_gate.v" -newer "$binary")" ]; then
    pass "gate-level tb_top binary up to date"
elif rm -rf "$BUILD/obj_top" && verilator $VERILATOR_FLAGS -CFLAGS -O0 -Mdir "$BUILD/obj_top" --top-module tb_top \
        $TOP_INPUTS "$BUILD/rnic_gate.v" > "$BUILD/logs/build_top.log" 2>&1; then
    pass "gate-level tb_top build"
else
    fail "gate-level tb_top build (log $BUILD/logs/build_top.log)"
    finish
fi

# RTL REFERENCE
# The same cases on the behavioural RTL of the snapshot, so that a failure the design
# already has is told apart from one that only the netlist shows.
rm -rf "$BUILD/obj_rtl"
if ! verilator $VERILATOR_FLAGS -Mdir "$BUILD/obj_rtl" --top-module tb_top $TOP_INPUTS "$RTL"/*.v \
        > "$BUILD/logs/build_rtl.log" 2>&1; then
    fail "RTL reference build (log $BUILD/logs/build_rtl.log)"
fi

# SMOKE CASES
for case_file in $CASES; do
    name=$(basename "$case_file" .txt)
    start=$(date +%s)
    timeout "$CASE_TIMEOUT" "$BUILD/obj_top/Vtb_top" +case="$ROOT/$case_file" \
        +net_log="$BUILD/logs/$name.net.jsonl" > "$BUILD/logs/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(tail -n 20 "$BUILD/logs/$name.log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1)
    if [ "$status" -eq 0 ] && [ -n "$summary" ] && [ "${summary#*, }" = "0 failed" ]; then
        pass "$name on the netlist ($summary, ${seconds} s)"
    else
        grep -E ' FAIL ' "$BUILD/logs/$name.log" | grep -v ' FAIL sram:' | head -5
        fail "$name on the netlist (${summary:-no summary}, exit $status, ${seconds} s, log $BUILD/logs/$name.log)"
    fi

    timeout 900 "$BUILD/obj_rtl/Vtb_top" +case="$ROOT/$case_file" \
        +net_log="$BUILD/logs/$name.rtl.net.jsonl" > "$BUILD/logs/$name.rtl.log" 2>&1
    if python3 flow/gate_sim_compare.py "$BUILD/logs/$name.rtl.log" "$BUILD/logs/$name.log"; then
        pass "$name gives the same check results on the netlist and the RTL"
    else
        fail "$name gives different check results on the netlist and the RTL"
    fi
done

finish
