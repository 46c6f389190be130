#!/bin/bash
# The routing check must fail on a design whose buffered reset finds no fabric
# global, and pass on one whose only buffered clock is routed last.
set -u
out=${1:-build/routed_selftest}
mkdir -p $out
status=0

for design in starved buffered; do
    yosys -q -p "read_verilog tests/cases/globals/$design.v; synth_ecp5 -nowidelut -top $design; write_json $out/$design.json" \
        || { echo "FAIL synthesis of $design"; exit 1; }
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/$design.json --placer static --seed 1 \
        --write $out/${design}_routed.json --log $out/$design.log > /dev/null 2>&1 \
        || { echo "FAIL nextpnr on $design"; exit 1; }
done

if python3 flow/check_routed.py $out/starved_routed.json $out/starved.log > $out/starved.check; then
    echo "FAIL the check passed the starved design"
    status=1
else
    grep -q "FAIL DCCA output" $out/starved.check && echo "PASS starved design rejected: $(grep -c '^FAIL' $out/starved.check) lines" \
        || { echo "FAIL the starved design was rejected for the wrong reason"; status=1; }
fi

if python3 flow/check_routed.py $out/buffered_routed.json $out/buffered.log > $out/buffered.check; then
    echo "PASS buffered design accepted"
else
    echo "FAIL the check rejected the buffered design"
    cat $out/buffered.check
    status=1
fi
exit $status
