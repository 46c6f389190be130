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

# TOOLS
run_step tools bash flow/check_tools.sh release

# PLACE AND ROUTE, ALL SEEDS SIDE BY SIDE
# The netlist is made first, so that the seeds and CI read the same one, and the seeds
# start at once because they take longest. CI and the simulations run beside them.
run_step synth make synth
make -j4 -k pnr-routes > build/release/nextpnr.log 2>&1 &
nextpnr_job=$!

# CONTINUOUS INTEGRATION
run_step ci env CI_JOBS=3 make ci

# SIMULATIONS
# Three chains run side by side. Each step leaves its verdict in a file, read back below,
# so a chain that dies leaves its remaining steps counted as failed.
chain() {
    for step in "$@"; do
        run_step $step make $step > build/release/$step.verdict
    done
}
# The long and rates cases share one testbench binary, built here first.
run_step tb-top make -C tb top
steps=(tb-long gate-sim fourstate rates coverage)
rm -f build/release/*.verdict
chain tb-long gate-sim fourstate &
chains=$!
chain rates &
chains="$chains $!"
chain coverage &
chains="$chains $!"
wait $chains

# MODELS
# The Murphi runs are held to five minutes each, so they start once the other
# simulations are done and share the machine with place and route only.
steps+=(model)
chain model &
wait $!
for step in "${steps[@]}"; do
    if grep -q '^PASS' build/release/$step.verdict 2> /dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$step")
    fi
    cat build/release/$step.verdict 2> /dev/null || echo "FAIL $step (no verdict)"
done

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
