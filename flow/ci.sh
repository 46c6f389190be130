#!/bin/bash
# Runs every CI check, keeps going after a failure and ends with the count.
mkdir -p build/ci
passed=0
failed=0
failures=()

run_check() {
    local name=$1
    shift
    local log=build/ci/$name.log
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
run_check tools bash flow/check_tools.sh

# STATIC CHECKS
run_check lint make lint
run_check pincheck make pincheck
run_check pincheck-selftest make pincheck-selftest

# SIMULATION
run_check unit-common make -C tb/unit/common
for dir in tb/unit/*/; do
    name=$(basename $dir)
    [ "$name" = common ] && continue
    [ -f $dir/Makefile ] && run_check unit-$name make -C $dir
done
run_check model-selftest make model-selftest
run_check host-loopback make host-loopback
run_check host-interop make host-interop
run_check tb-smoke make tb-smoke

# IMPLEMENTATION
run_check synth make synth
run_check pack make pack
run_check routed-selftest make routed-selftest
run_check regions-selftest make regions-selftest
run_check release-gate-selftest make release-gate-selftest

# PLANTED BUGS
# A missing script fails here like any other check.
run_check mutants python3 flow/mutants.py run

if [ $failed -ne 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
