#!/usr/bin/env python3

import argparse
import json
import sys

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "EHXPLLL", "MULT18X18D"}
ROUTE_ONLY = {"$scopeinfo"}


def input_cost(cell_type, port):
    if cell_type == "LUT4":
        return 1
    if cell_type == "CCU2C":
        return 0 if port == "CIN" else 1
    if cell_type == "TRELLIS_DPR16X4":
        return 1 if port == "RAD" else None
    if cell_type in ("PFUMX", "L6MUX21"):
        return 0 if port in ("ALUT", "BLUT") else 1
    raise SystemExit("boundary_levels: unknown cell type %s" % cell_type)


def main():
    parser = argparse.ArgumentParser(description="LUT levels between the ports of a unit and its flops")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="clock and reset ports")
    parser.add_argument("--input-levels", type=int, default=3)
    parser.add_argument("--output-levels", type=int, default=1)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        raise SystemExit("boundary_levels: no module %s in %s" % (args.top, args.netlist))
    module = design["modules"][args.top]

    # NET DRIVERS AND LOADS
    driver = {}
    loads = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ROUTE_ONLY:
            continue
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    loads.setdefault(bit, []).append((name, port))

    port_bit = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if not isinstance(bit, str):
                port_bit.setdefault(bit, []).append((name, index, port["direction"]))

    inputs = {bit for bit, uses in port_bit.items()
              for name, _, direction in uses if direction == "input" and name not in args.skip}
    outputs = [(name, index, bit) for bit, uses in port_bit.items()
               for name, index, direction in uses if direction == "output"]

    # LEVELS FROM THE INPUTS
    # Depth of every net from the nearest unskipped input, None when no input reaches it.
    sys.setrecursionlimit(100000)
    from_input = {}

    def input_depth(bit):
        if bit in from_input:
            return from_input[bit]
        from_input[bit] = None
        if bit in inputs:
            from_input[bit] = 0
            return 0
        if bit not in driver:
            return None
        name, _ = driver[bit]
        cell = module["cells"][name]
        if cell["type"] in SEQUENTIAL:
            return None
        best = None
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            cost = input_cost(cell["type"], port)
            if cost is None:
                continue
            for source in bits:
                if isinstance(source, str):
                    continue
                depth = input_depth(source)
                if depth is not None and (best is None or depth + cost > best):
                    best = depth + cost
        from_input[bit] = best
        return best

    # LEVELS TO THE OUTPUTS
    # Depth of every net after the nearest flop or RAM, and whether a carry chain or
    # an input lies on the way.
    to_output = {}

    def output_depth(bit):
        if isinstance(bit, str):
            return (0, False, False)
        if bit in to_output:
            return to_output[bit]
        to_output[bit] = (0, False, False)
        if bit in inputs:
            to_output[bit] = (0, False, True)
            return to_output[bit]
        if bit not in driver:
            return to_output[bit]
        name, _ = driver[bit]
        cell = module["cells"][name]
        if cell["type"] in SEQUENTIAL:
            return to_output[bit]
        depth, carry, through = 0, cell["type"] == "CCU2C", False
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            cost = input_cost(cell["type"], port)
            if cost is None:
                continue
            for source in bits:
                source_depth, source_carry, source_through = output_depth(source)
                depth = max(depth, source_depth + cost)
                carry = carry or source_carry
                through = through or source_through
        to_output[bit] = (depth, carry, through)
        return to_output[bit]

    failures = 0

    # INPUT SIDE
    worst_input = 0
    for bit, sinks in loads.items():
        for name, port in sinks:
            cell = module["cells"][name]
            if cell["type"] not in SEQUENTIAL and input_cost(cell["type"], port) is not None:
                continue
            if port in ("CLK", "WCK") or port.startswith("CLK"):
                continue
            depth = input_depth(bit)
            if depth is None:
                continue
            worst_input = max(worst_input, depth)
            if depth > args.input_levels:
                failures += 1
                if failures <= 20:
                    print("input levels %d at %s.%s" % (depth, name, port))

    # OUTPUT SIDE
    worst_output = 0
    for name, index, bit in sorted(outputs):
        depth, carry, through = output_depth(bit)
        worst_output = max(worst_output, depth)
        if depth > args.output_levels or carry or through:
            failures += 1
            if failures <= 40:
                print("output %s[%d] has %d levels%s%s" % (name, index, depth,
                      ", a carry chain" if carry else "", ", an input path" if through else ""))

    print("boundary_levels: worst input %d levels (limit %d), worst output %d (limit %d), %d violations"
          % (worst_input, args.input_levels, worst_output, args.output_levels, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
