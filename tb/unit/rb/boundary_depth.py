#!/usr/bin/env python3
import argparse
import json
import sys
from functools import lru_cache

COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "TRELLIS_DPR16X4": (("RAD",), ("DO",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
}


def pin_base(pin):
    return pin.rstrip("0123456789[]") if pin.startswith(("RAD", "DO")) else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--input-levels", type=int, default=3)
    parser.add_argument("--output-levels", type=int, default=1)
    parser.add_argument("--skip", nargs="*", default=[], help="ports not checked (clock, reset)")
    parser.add_argument("--allow", nargs="*", default=[], help="ports reported but not failed")
    parser.add_argument("--trace", help="print the deepest path from this input port")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR: cannot read {args.top} from {args.netlist}: {error}")
        return 2

    # NET MAPS
    sinks = {}
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (name, cell["type"], pin)
                else:
                    sinks.setdefault(bit, []).append((name, cell["type"], pin))

    input_bits = {}
    output_bits = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            if info["direction"] == "input":
                input_bits[bit] = (port, index)
            else:
                output_bits[bit] = (port, index)

    def comb_pins(cell_type):
        return COMBINATIONAL.get(cell_type)

    def cell_outputs(cell_name, cell_type):
        outputs = comb_pins(cell_type)[1]
        connections = module["cells"][cell_name]["connections"]
        for pin, bits in connections.items():
            if pin_base(pin) in outputs:
                for bit in bits:
                    if not isinstance(bit, str):
                        yield bit

    def cell_inputs(cell_name, cell_type):
        inputs = comb_pins(cell_type)[0]
        connections = module["cells"][cell_name]["connections"]
        for pin, bits in connections.items():
            if pin_base(pin) in inputs:
                for bit in bits:
                    if not isinstance(bit, str):
                        yield bit

    sys.setrecursionlimit(100000)

    # LEVELS FROM A NET FORWARD TO A REGISTER OR RAM WRITE PORT
    @lru_cache(maxsize=None)
    def forward(bit):
        deepest = 0
        feedthrough = bit in output_bits
        for name, cell_type, pin in sinks.get(bit, []):
            pins = comb_pins(cell_type)
            if pins and pin_base(pin) in pins[0]:
                for out in cell_outputs(name, cell_type):
                    levels, through = forward(out)
                    deepest = max(deepest, levels + 1)
                    feedthrough = feedthrough or through
        return deepest, feedthrough

    # LEVELS FROM A NET BACK TO A REGISTER OR RAM OUTPUT
    @lru_cache(maxsize=None)
    def backward(bit):
        if bit in input_bits:
            return 0, input_bits[bit][0] not in args.skip
        if bit not in drivers:
            return 0, False
        name, cell_type, pin = drivers[bit]
        pins = comb_pins(cell_type)
        if not pins or pin_base(pin) not in pins[1]:
            return 0, False
        deepest = 1
        through = False
        for source in cell_inputs(name, cell_type):
            levels, from_input = backward(source)
            deepest = max(deepest, levels + 1)
            through = through or from_input
        return deepest, through

    # DEEPEST PATH OF ONE INPUT
    if args.trace:
        start = max((forward(bit)[0], bit) for bit, (port, _) in input_bits.items() if port == args.trace)[1]
        bit = start
        while True:
            steps = [(forward(out)[0], name, out) for name, cell_type, pin in sinks.get(bit, [])
                     if comb_pins(cell_type) and pin_base(pin) in comb_pins(cell_type)[0]
                     for out in cell_outputs(name, cell_type)]
            if not steps:
                break
            levels, name, bit = max(steps)
            print(f"    {name} ({levels} after)")
            if levels == 0:
                print("    ends at " + ", ".join(f"{n}.{p}" for n, _, p in sinks.get(bit, [])[:4]))
                break

    # REPORT
    failures = 0
    worst = {}
    for bit, (port, _) in input_bits.items():
        if port in args.skip:
            continue
        levels, through = forward(bit)
        old = worst.get(("in", port), (0, False))
        worst[("in", port)] = (max(old[0], levels), old[1] or through)
    for bit, (port, _) in output_bits.items():
        if port in args.skip:
            continue
        levels, through = backward(bit)
        old = worst.get(("out", port), (0, False))
        worst[("out", port)] = (max(old[0], levels), old[1] or through)

    for (direction, port), (levels, through) in sorted(worst.items()):
        limit = args.input_levels if direction == "in" else args.output_levels
        bad = levels > limit or through
        verdict = "ok"
        if bad and port in args.allow:
            verdict = "allowed"
        elif bad:
            verdict = "FAIL"
            failures += 1
        note = " combinational to a port" if through else ""
        print(f"{verdict:8s}{direction:4s}{port:24s}{levels:3d} levels{note}")

    print(f"{failures} ports over the limit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
