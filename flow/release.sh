#!/bin/bash
# Runs every release step, keeps going after a failure and ends with the count.
mkdir -p build/release
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    local log=build/release/$name.log
    local start=$SECONDS
    if "$@" > $log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 $log | sed 's/^/    /'
    fi
}

# CONTINUOUS INTEGRATION
run_step ci make ci

# PLACE AND ROUTE, ALL SEEDS SIDE BY SIDE
# The seeds start first because they take longest, and the simulations run beside them.
make -j4 -k $(for seed in $(cat flow/seed) 2 3 4; do echo build/pnr/seed$seed/nextpnr.status; done) \
    > build/release/nextpnr.log 2>&1 &
nextpnr_job=$!

# SIMULATIONS
run_step tb-long make tb-long
run_step rates make rates
run_step model make model
run_step gate-sim make gate-sim
run_step fourstate make fourstate
run_step coverage make coverage

wait $nextpnr_job
run_step pnr-seeds make pnr-seeds
run_step placement python3 flow/plot_placement.py build/pnr/seed$(cat flow/seed)/routed.json \
    build/pnr/seed$(cat flow/seed)/placement.png
run_step bit make bit

if [ $failed -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
