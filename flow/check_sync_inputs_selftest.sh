#!/bin/bash
set -u
out=${1:-build/sync_inputs_selftest}
rm -rf $out
mkdir -p $out
failures=0

expect_pass() {
    local name=$1
    if python3 flow/check_sync_inputs.py $out/$name.json > $out/$name.check 2>&1; then
        echo "ok   $name: $(tail -1 $out/$name.check)"
    else
        echo "FAIL $name: the check failed"
        tail -5 $out/$name.check
        failures=$((failures + 1))
    fi
}

expect_fail() {
    local name=$1 reason=$2
    if python3 flow/check_sync_inputs.py $out/$name.json > $out/$name.check 2>&1; then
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

# NETLISTS
python3 - $out <<'EOF'
import copy
import json
import sys

out = sys.argv[1]
SYNC = {"async_reg": "true", "src": "rtl/sync_bit.v:12.5-12.40"}
RESET = {"async_reg": "true", "src": "rtl/reset_sync.v:8.5-8.40"}
POINTER = {"async_reg": "true", "src": "rtl/async_fifo.v:60.5-60.40"}


def flop(clock, data, q, **extra):
    connections = {"CLK": [clock], "DI": [data], "Q": [q]}
    parameters = {"CEMUX": "1 ", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"}
    if "lsr" in extra:
        connections["LSR"] = [extra["lsr"]]
        parameters["SRMODE"] = extra.get("srmode", "ASYNC")
    if "ce" in extra:
        connections["CE"] = [extra["ce"]]
        parameters["CEMUX"] = "CE"
    directions = {pin: "output" if pin == "Q" else "input" for pin in connections}
    return {"type": "TRELLIS_FF", "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}


def logic(kind, inputs, output):
    pins = {"LUT4": ["A", "B", "C", "D"], "CCU2C": ["A0", "B0", "C0", "D0"], "PFUMX": ["ALUT", "BLUT", "C0"]}[kind]
    out_pin = {"LUT4": "Z", "CCU2C": "S0", "PFUMX": "Z"}[kind]
    connections = {pin: [bit] for pin, bit in zip(pins, inputs)}
    connections[out_pin] = [output]
    directions = {pin: "output" if pin == out_pin else "input" for pin in connections}
    return {"type": kind, "parameters": {}, "attributes": {}, "port_directions": directions, "connections": connections}


# Bits: 2 clk_a, 3 clk_b, 4 pin, 5 reset request
cells = {
    "source": flop(2, 4, 10),
    "sync.meta": flop(3, 10, 11),
    "sync.stage": flop(3, 11, 12),
    "reset.first": flop(3, "0", 13, lsr=5),
    "reset.second": flop(3, 13, 14, lsr=5),
    "reset.third": flop(3, 14, 20, lsr=5),
    "fifo.gray": flop(2, 4, 15),
    "fifo.clear": flop(3, 4, 30),
    "fifo.clear_lut": logic("LUT4", [30, 13], 31),
    "fifo.meta": flop(3, 15, 16, lsr=31, srmode="LSR_OVER_CE"),
    "fifo.sync": flop(3, 16, 17, lsr=31, srmode="LSR_OVER_CE"),
    "pin.meta": flop(3, 4, 18),
    "pin.stage": flop(3, 18, 19),
    "pll": {"type": "EHXPLLL", "parameters": {}, "attributes": {},
            "port_directions": {"CLKI": "input", "LOCK": "output"}, "connections": {"CLKI": [2], "LOCK": [40]}},
    "lock.meta": flop(3, 40, 41),
    "lock.stage": flop(3, 41, 42),
}
netnames = {
    "clk_a": {"hide_name": 0, "bits": [2], "attributes": {}},
    "clk_b": {"hide_name": 0, "bits": [3], "attributes": {}},
    "pin": {"hide_name": 0, "bits": [4], "attributes": {}},
    "source.q": {"hide_name": 0, "bits": [10], "attributes": {}},
    "fifo.wr_gray": {"hide_name": 0, "bits": [15], "attributes": {}},
    "sync.sync_reg": {"hide_name": 0, "bits": [11, 12], "attributes": SYNC},
    "reset.sync_reg": {"hide_name": 0, "bits": [13, 14, 20], "attributes": RESET},
    "fifo.wr_gray_meta": {"hide_name": 0, "bits": [16], "attributes": POINTER},
    "fifo.wr_gray_sync": {"hide_name": 0, "bits": [17], "attributes": POINTER},
    "pin.sync_reg": {"hide_name": 0, "bits": [18, 19], "attributes": SYNC},
    "lock.sync_reg": {"hide_name": 0, "bits": [41, 42], "attributes": SYNC},
}
ports = {
    "clk_a": {"direction": "input", "bits": [2]},
    "clk_b": {"direction": "input", "bits": [3]},
    "pin": {"direction": "input", "bits": [4]},
    "reset_request": {"direction": "input", "bits": [5]},
    "out": {"direction": "output", "bits": [12, 14, 17, 19, 42]},
}
good = {"creator": "hand-made", "modules": {
    "TRELLIS_FF": {"attributes": {"blackbox": "00000000000000000000000000000001"}, "ports": {}, "cells": {}, "netnames": {}},
    "top": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells, "netnames": netnames}}}


def write(name, change=None):
    design = copy.deepcopy(good)
    if change:
        change(design["modules"]["top"])
    with open(f"{out}/{name}.json", "w") as handle:
        json.dump(design, handle, indent=1)


def between(kind):
    def change(top):
        top["cells"]["glue"] = logic(kind, [10, 15], 50)
        top["cells"]["sync.meta"]["connections"]["DI"] = [50]
    return change


def set_pin(cell, pin, bits):
    def change(top):
        top["cells"][cell]["connections"][pin] = bits
    return change


write("good")
write("lut_between", between("LUT4"))
write("carry_between", between("CCU2C"))
write("mux_between", between("PFUMX"))


def pointer_logic(top):
    top["cells"]["fifo.binary"] = logic("LUT4", [15, 10], 51)
    top["cells"]["fifo.meta"]["connections"]["DI"] = [51]


write("pointer_logic", pointer_logic)


def reset_logic(top):
    top["cells"]["reset.glue"] = logic("LUT4", [10], 52)
    top["cells"]["reset.first"]["connections"]["DI"] = [52]


write("reset_logic", reset_logic)


def foreign_enable(top):
    top["cells"]["sync.meta"] = flop(3, 10, 11, ce=15)


write("foreign_enable", foreign_enable)


def foreign_clear(top):
    top["cells"]["fifo.clear_lut"] = logic("LUT4", [30, 10], 31)


write("foreign_clear", foreign_clear)


def no_second_flop(top):
    del top["cells"]["sync.stage"]


write("no_second_flop", no_second_flop)


def constant_input(top):
    top["cells"]["sync.meta"]["connections"]["DI"] = ["0"]


write("constant_input", constant_input)
write("undriven", set_pin("sync.meta", "DI", [99]))


def not_a_flop(top):
    top["cells"]["sync.meta"] = logic("LUT4", [10], 11)


write("not_a_flop", not_a_flop)


def unmarked(top):
    for net in top["netnames"].values():
        net["attributes"].pop("async_reg", None)


write("unmarked", unmarked)


bad = copy.deepcopy(good)
bad["modules"]["TRELLIS_FF"]["attributes"]["top"] = "00000000000000000000000000000001"
with open(f"{out}/two_tops.json", "w") as handle:
    json.dump(bad, handle)
with open(f"{out}/truncated.json", "w") as handle:
    handle.write(json.dumps(good)[:300])
open(f"{out}/empty.json", "w").close()
EOF
[ $? -eq 0 ] || { echo "FAIL making the netlists"; exit 1; }

# CHECKS
expect_pass good
for line in "ok   level       1 bits into clk_b        sync.sync_reg  from clk_a" \
            "ok   reset       1 bits into clk_b        reset.sync_reg  from constant 0, asynchronous set from reset_request" \
            "ok   pointer     1 bits into clk_b        fifo.wr_gray_meta  from clk_a" \
            "ok   level       1 bits into clk_b        pin.sync_reg  from pin pin" \
            "ok   level       1 bits into clk_b        lock.sync_reg  from PLL lock pll"; do
    grep -qF "$line" $out/good.check || { echo "FAIL good: missing \"$line\""; failures=$((failures + 1)); }
done
expect_fail lut_between "FAIL level     sync.sync_reg\[0\] into clk_b: D (net 50) is driven by LUT4 glue"
expect_fail carry_between "is driven by CCU2C glue (S0); its inputs reach 2 from clk_a"
expect_fail mux_between "is driven by PFUMX glue"
expect_fail pointer_logic "FAIL pointer   fifo.wr_gray_meta\[0\] into clk_b: D (net 51) is driven by LUT4"
expect_fail reset_logic "FAIL reset     reset.sync_reg\[0\] into clk_b: D (net 52) is driven by LUT4"
expect_fail foreign_enable "clock enable fifo.wr_gray reaches 1 from clk_a"
expect_fail foreign_clear "synchronous set or reset net 31 reaches"
expect_fail no_second_flop "drives no second flop"
expect_fail constant_input "D is the constant 0 and the flop has no asynchronous set or reset"
expect_fail undriven "has no driver"
expect_fail not_a_flop "is driven by LUT4 sync.meta (Z), not by a flip-flop"
expect_fail unmarked "no synchronizer found"
expect_fail two_tops "cannot read"
expect_fail truncated "cannot read"
expect_fail empty "cannot read"
expect_fail absent "cannot read"

echo "synchronizer input check self-test: $failures failures"
[ $failures -eq 0 ]
