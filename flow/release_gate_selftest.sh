#!/bin/bash
# The release gate must fail on missing runs, a failed nextpnr and a seed list without the committed seed.
set -u
work=${1:-build/gate_selftest}
rm -rf $work
mkdir -p $work/pnr/seed1 $work/pnr/seed2
failures=0

expect_fail() {
    local name=$1
    shift
    if python3 flow/release_gate.py "$@" > $work/$name.out 2>&1; then
        echo "FAIL $name: the gate passed"
        failures=$((failures + 1))
    elif ! grep -q "gate NOT met\|must include" $work/$name.out; then
        echo "FAIL $name: the gate failed without its verdict line"
        failures=$((failures + 1))
    else
        echo "ok   $name"
    fi
}

# EMPTY FOLDERS
expect_fail empty --committed 1 --build $work/pnr --log $work/empty.log 1 2

# NEXTPNR FAILED, REPORTS PRESENT BUT EMPTY
for seed in 1 2; do
    echo 1 > $work/pnr/seed$seed/nextpnr.status
    for name in routed.json pnr.log rnic.sdf report.json; do : > $work/pnr/seed$seed/$name; done
done
expect_fail nextpnr_failed --committed 1 --build $work/pnr --log $work/failed.log 1 2

# SEED LISTS
expect_fail no_committed --committed 3 --build $work/pnr --log $work/list.log 1 2
expect_fail one_seed --committed 1 --build $work/pnr --log $work/one.log 1

echo "release gate self-test: $failures failures"
[ $failures -eq 0 ]
