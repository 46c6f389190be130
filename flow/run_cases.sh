#!/bin/bash
# Runs top-level cases on tb_top, JOBS at a time, each followed by its reference check.
# Usage: run_cases.sh BINARY LOG_DIR TIMEOUT_S CASE...
set -u
binary=$1
logs=$2
limit=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${JOBS:-1}
mkdir -p "$logs"

# ONE CASE
# A result file is written for the run and for its reference check. A crash, a time-out,
# a missing summary line or a missing binary leaves FAIL in it.
judge() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1 && \
       tail -n 20 "$logs/$name.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
        echo "PASS $name" > "$logs/$name.result"
    else
        echo "FAIL $name (log $logs/$name.log)" > "$logs/$name.result"
    fi
}

run_case() {
    local case_file=$1
    local name
    name=$(basename "$case_file" .txt)
    judge "$name" timeout "$limit" "$binary" +case="$case_file" +net_log="$logs/$name.net.jsonl" \
        +hm_log="$logs/$name.host.jsonl"
    judge "$name.reference" python3 "$root/model/rnic_ref.py" "$case_file" "$logs/$name.host.jsonl" \
        "$logs/$name.net.jsonl"
}

# ALL CASES
names=()
for case_file in "$@"; do
    name=$(basename "$case_file" .txt)
    names+=("$name" "$name.reference")
    rm -f "$logs/$name.result" "$logs/$name.reference.result"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_case "$case_file" &
done
wait

# SUMMARY
pass=0
fail=0
for name in "${names[@]}"; do
    if [ -f "$logs/$name.result" ] && grep -q '^PASS' "$logs/$name.result"; then
        pass=$((pass + 1))
        cat "$logs/$name.result"
    else
        fail=$((fail + 1))
        [ -f "$logs/$name.result" ] && cat "$logs/$name.result" || echo "FAIL $name (no result)"
    fi
done
echo "$pass passed, $fail failed"
[ $fail -eq 0 ]
