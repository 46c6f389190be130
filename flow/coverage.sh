#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
ROOT=$(pwd)
BUILD=$ROOT/build/release_sims/coverage
JOBS=${JOBS:-2}
TARGET=${TARGET:-90}
# The rates cases are left out, because each takes several minutes.
CASES=${CASES:-$(ls tests/cases/*.txt 2>/dev/null | grep -v /rates_)}

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $*"; }
fail() { failed=$((failed + 1)); echo "FAIL $*"; }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

rm -rf "$BUILD/data" "$BUILD/logs"
mkdir -p "$BUILD/obj" "$BUILD/data" "$BUILD/logs"

# BUILD
# Same sources and options as the top-level testbench, with line coverage added.
NET_MODELS="sim/phy_rgmii.sv sim/network.sv sim/network_peer.sv sim/sram_zbt.sv"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
        --coverage-line -Mdir "$BUILD/obj" --top-module tb_top \
        sim/network_pkg.sv tb/tb_top.sv $NET_MODELS sim/host_model.sv sim/ecp5/*.v rtl/*.v \
        > "$BUILD/logs/build.log" 2>&1; then
    pass "coverage build of tb_top"
else
    fail "coverage build of tb_top (log $BUILD/logs/build.log)"
    finish
fi

# CASES
# Every case must end with the testbench's summary line, pass at least one check and leave
# its data file. Its own check results are shown here and judged by the tb-smoke and
# tb-long runs.
run_case() {
    local case_file=$1
    local name
    name=$(basename "$case_file" .txt)
    local limit=7200
    case "$name" in smoke_*) limit=900 ;; esac
    timeout "$limit" "$BUILD/obj/Vtb_top" +case="$ROOT/$case_file" \
        +net_log="$BUILD/logs/$name.net.jsonl" \
        +verilator+coverage+file+"$BUILD/data/$name.dat" > "$BUILD/logs/$name.log" 2>&1
    echo $? > "$BUILD/logs/$name.rc"
}

running=0
for case_file in $CASES; do
    run_case "$case_file" &
    running=$((running + 1))
    if [ "$running" -ge "$JOBS" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

for case_file in $CASES; do
    name=$(basename "$case_file" .txt)
    summary=$(tail -n 20 "$BUILD/logs/$name.log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1)
    if [ -n "$summary" ] && [ "${summary%% *}" -gt 0 ] && [ -s "$BUILD/data/$name.dat" ]; then
        pass "$name ran to its end (testbench: $summary)"
    else
        fail "$name did not finish or wrote no coverage (exit $(cat "$BUILD/logs/$name.rc"), log $BUILD/logs/$name.log)"
    fi
done

# MERGE AND REPORT
if ls "$BUILD"/data/*.dat > /dev/null 2>&1 && \
        verilator_coverage --write "$BUILD/merged.dat" "$BUILD"/data/*.dat > "$BUILD/logs/merge.log" 2>&1 && \
        verilator_coverage --write-info "$BUILD/merged.info" "$BUILD/merged.dat" >> "$BUILD/logs/merge.log" 2>&1; then
    pass "coverage merged from $(ls "$BUILD"/data/*.dat | wc -l) runs"
else
    fail "coverage merge (log $BUILD/logs/merge.log)"
    finish
fi

if python3 flow/coverage_report.py --info "$BUILD/merged.info" --rtl rtl --target "$TARGET" \
        > "$BUILD/report.txt"; then
    cat "$BUILD/report.txt"
    pass "RTL line coverage meets ${TARGET}%"
else
    cat "$BUILD/report.txt"
    fail "RTL line coverage below ${TARGET}% or not measured"
fi

finish
