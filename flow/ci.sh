#!/bin/bash
# Runs every CI check, keeps going after a failure and ends with the count.
mkdir -p build/ci
rm -f build/ci/*.status

# Checks run side by side in chains, each chain in order. A Verilator build
# takes two cores, so half the cores are used, and at most six chains.
cores=$(nproc)
slots=${CI_JOBS:-$(( cores / 2 > 6 ? 6 : cores / 2 > 0 ? cores / 2 : 1 ))}
order=()

run_check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        echo "PASS $((SECONDS - start))" > build/ci/$name.status
    else
        echo "FAIL $((SECONDS - start))" > build/ci/$name.status
    fi
}

start_chain() {
    while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
        wait -n
    done
    "$@" &
}

# TOOLS
order+=(tools)
run_check tools bash flow/check_tools.sh

# CHAINS
# The longest chains start first.
implementation() {
    run_check synth make synth
    run_check sync-inputs make sync-inputs
    run_check pack make pack
}
order+=(synth sync-inputs pack)

unit_dirs=()
for dir in tb/unit/*/; do
    name=$(basename $dir)
    [ "$name" = common ] && continue
    [ -f $dir/Makefile ] && unit_dirs+=($name)
done
for name in common "${unit_dirs[@]}"; do
    order+=(unit-$name)
done

static() {
    run_check lint make lint
    run_check pincheck make pincheck
    run_check pincheck-selftest make pincheck-selftest
    run_check routed-selftest make routed-selftest
    run_check regions-selftest make regions-selftest
    run_check sync-inputs-selftest make sync-inputs-selftest
    run_check release-gate-selftest make release-gate-selftest
}
order+=(lint pincheck pincheck-selftest routed-selftest regions-selftest sync-inputs-selftest release-gate-selftest)

host() {
    run_check model-selftest make model-selftest
    run_check host-loopback make host-loopback
    run_check host-interop make host-interop
}
order+=(model-selftest host-loopback host-interop tb-smoke mutants)

start_chain implementation
for name in ini hl; do
    [ -d tb/unit/$name ] && start_chain run_check unit-$name make -C tb/unit/$name
done
start_chain run_check tb-smoke make tb-smoke
start_chain run_check mutants python3 flow/mutants.py run
start_chain host
for name in common "${unit_dirs[@]}"; do
    [ "$name" = ini ] || [ "$name" = hl ] && continue
    start_chain run_check unit-$name make -C tb/unit/$name
done
start_chain static
wait

# SUMMARY
# A check without a result counts as failed.
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
    log=build/ci/$name.log
    if [ -f build/ci/$name.status ]; then
        read result seconds < build/ci/$name.status
    else
        result=FAIL
        seconds=0
        echo "no result" >> $log
    fi
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($seconds s), last lines of $log:"
        tail -15 $log | sed 's/^/    /'
    fi
done

if [ $failed -ne 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
