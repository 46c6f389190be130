#!/bin/bash
# The region check must pass a small design placed with the floorplan and fail
# on damaged copies of it. The region repair must bring lone cells back into a
# region the placer never saw, and fail when that region has no bel for them.
set -u
out=${1:-build/regions_selftest}
rm -rf $out
mkdir -p $out
failures=0

expect_pass() {
    local name=$1
    shift
    if "$@" > $out/$name.check 2>&1; then
        echo "ok   $name: $(tail -1 $out/$name.check)"
    else
        echo "FAIL $name: the check failed"
        tail -5 $out/$name.check
        failures=$((failures + 1))
    fi
}

expect_fail() {
    local name=$1 reason=$2
    shift 2
    if "$@" > $out/$name.check 2>&1; then
        echo "FAIL $name: the check passed"
        failures=$((failures + 1))
    elif ! grep -q "$reason" $out/$name.check; then
        echo "FAIL $name: the check failed without \"$reason\""
        tail -5 $out/$name.check
        failures=$((failures + 1))
    else
        echo "ok   $name: $(grep -m1 "$reason" $out/$name.check)"
    fi
}

place() {
    local name=$1 floorplan=$2
    shift 2
    mkdir -p $out/$name
    REGION_ASSIGNMENT=$out/$name/regions.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/units.json \
        --placer static --seed 1 --pre-place $floorplan "$@" --write $out/$name/routed.json --log $out/$name/pnr.log \
        > $out/$name/stdout.txt 2>&1
}

# SYNTHESIS
for design in units two_rams; do
    yosys -q -p "read_verilog tests/cases/regions/$design.v; synth_ecp5 -top $design; write_json $out/$design.json" \
        || { echo "FAIL synthesis of tests/cases/regions/$design.v"; exit 1; }
done

# FLOORPLAN AND REPAIR
place good constraints/floorplan.py --pre-route flow/region_repair.py \
    || { echo "FAIL nextpnr with the floorplan and the repair"; tail -5 $out/good/stdout.txt; exit 1; }
expect_pass good python3 flow/check_regions.py $out/good/regions.json $out/good/routed.json

# DAMAGED COPIES
python3 - $out <<'EOF'
import json
import os
import sys

out = sys.argv[1]
assignment = json.load(open(f"{out}/good/regions.json"))
design = json.load(open(f"{out}/good/routed.json"))
cells = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")][0]["cells"]
left = sorted(name for name, region in assignment["cells"].items()
              if region == "ports_left" and cells[name]["type"] == "TRELLIS_COMB")[0]
cache = sorted(name for name, region in assignment["cells"].items() if region == "cache")[0]


def write(name, content):
    with open(f"{out}/{name}", "w") as handle:
        json.dump(content, handle)


attributes = cells[left]["attributes"]
bel, strength = attributes["NEXTPNR_BEL"], attributes.get("BEL_STRENGTH")
attributes["NEXTPNR_BEL"] = "X120/Y50/SLICEA.K0"
write("moved.json", design)
attributes["BEL_STRENGTH"] = format(6, "032b")
write("user_bound.json", design)
attributes["NEXTPNR_BEL"], attributes["BEL_STRENGTH"] = bel, strength

del cells[cache]["attributes"]["NEXTPNR_BEL"]
write("unplaced.json", design)

write("spare_region.json", dict(assignment, regions=dict(assignment["regions"], spare=[2, 2, 10, 10])))
write("unknown_cell.json", dict(assignment, cells=dict(assignment["cells"], **{"ports[0].unit.absent": "ports_left"})))
with open(f"{out}/truncated.json", "w") as handle:
    handle.write(open(f"{out}/good/regions.json").read()[:200])
open(f"{out}/empty.json", "w").close()
EOF
[ $? -eq 0 ] || { echo "FAIL making the damaged copies"; exit 1; }
assignment=$out/good/regions.json
routed=$out/good/routed.json
expect_fail moved "FAIL TRELLIS_COMB   X120/Y50" python3 flow/check_regions.py $assignment $out/moved.json
expect_pass user_bound python3 flow/check_regions.py $assignment $out/user_bound.json
grep -q "^USER TRELLIS_COMB   X120/Y50" $out/user_bound.check \
    || { echo "FAIL user_bound: the user-bound cell is not listed"; failures=$((failures + 1)); }
expect_fail unplaced "has no bel" python3 flow/check_regions.py $assignment $out/unplaced.json
expect_fail spare_region "no cell is assigned to region spare" python3 flow/check_regions.py $out/spare_region.json $routed
expect_fail unknown_cell "is not in the routed design" python3 flow/check_regions.py $out/unknown_cell.json $routed
expect_fail truncated_assignment "cannot read" python3 flow/check_regions.py $out/truncated.json $routed
expect_fail empty_design "cannot read" python3 flow/check_regions.py $assignment $out/empty.json
expect_fail missing_design "cannot read" python3 flow/check_regions.py $assignment $out/absent.json

# CELLS OUTSIDE, WITHOUT AND WITH THE REPAIR
place escape tests/cases/regions/escape.py || { echo "FAIL nextpnr without the repair"; exit 1; }
expect_fail escape "FAIL TRELLIS" python3 flow/check_regions.py $out/escape/regions.json $out/escape/routed.json
place repaired tests/cases/regions/escape.py --pre-route flow/region_repair.py \
    || { echo "FAIL nextpnr with the repair"; tail -5 $out/repaired/stdout.txt; exit 1; }
expect_pass repaired python3 flow/check_regions.py $out/repaired/regions.json $out/repaired/routed.json
grep -q "region repair: [1-9][0-9]* cells moved" $out/repaired/region_repair.log \
    || { echo "FAIL repaired: the repair moved no cell"; failures=$((failures + 1)); }

# Column 0 holds only I/O bels, so the repair finds no slice for the cells.
if ESCAPE_CORNER=0,60,0,70 place no_bel tests/cases/regions/escape.py --pre-route flow/region_repair.py; then
    echo "FAIL no_bel: nextpnr passed with a region that has no slice"
    failures=$((failures + 1))
elif ! grep -q "no free legal" $out/no_bel/region_repair.log; then
    echo "FAIL no_bel: nextpnr failed without the repair's message"
    failures=$((failures + 1))
else
    echo "ok   no_bel: $(grep -m1 "no free legal" $out/no_bel/region_repair.log)"
fi

# A FULL REGION
mkdir -p $out/trade
REGION_ASSIGNMENT=$out/trade/regions.json REGION_REPAIR=flow/region_repair.py nextpnr-ecp5 --85k --package CABGA381 \
    --speed 8 --json $out/two_rams.json --placer static --seed 1 --pre-route tests/cases/regions/trade.py \
    --write $out/trade/routed.json --log $out/trade/pnr.log > $out/trade/stdout.txt 2>&1 \
    || { echo "FAIL nextpnr with a full region"; tail -5 $out/trade/stdout.txt; exit 1; }
expect_pass trade python3 flow/check_regions.py $out/trade/regions.json $out/trade/routed.json
grep -q "region repair: 1 cells moved (1 by trading places)" $out/trade/region_repair.log \
    || { echo "FAIL trade: the repair did not trade places"; failures=$((failures + 1)); }

echo "region check self-test: $failures failures"
[ $failures -eq 0 ]
