#!/usr/bin/env python3
import json
import sys
from functools import lru_cache

# An out-of-context run does not time paths through ports, so the levels
# between each port and the nearest flop, block RAM or output are counted on
# the netlist. A carry input adds no level, because the chain is dedicated.
MAX_OUT = 1
MAX_IN = 3
IGNORED_INPUTS = ("clk_engine", "rst_engine")

# cell type: {input port: [output ports reached combinationally], cost}
COMBINATIONAL = {
    "LUT4": ({"A": ["Z"], "B": ["Z"], "C": ["Z"], "D": ["Z"]}, 1),
    "PFUMX": ({"ALUT": ["Z"], "BLUT": ["Z"], "C0": ["Z"]}, 1),
    "L6MUX21": ({"D0": ["Z"], "D1": ["Z"], "SD": ["Z"]}, 1),
}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "VLO", "VHI"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_levels.py NETLIST.json TOP")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    top = netlist["modules"].get(sys.argv[2])
    if top is None:
        sys.exit(f"port_levels: no module {sys.argv[2]} in {sys.argv[1]}")

    # NET GRAPH
    drivers = {}        # bit -> (cell, port) or ("<port>", name)
    sinks = {}          # bit -> [(cell, port)]
    cells = top["cells"]
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind not in COMBINATIONAL and kind not in SEQUENTIAL and kind not in ("CCU2C", "TRELLIS_DPR16X4"):
            sys.exit(f"port_levels: cell type {kind} ({name}) is not handled")
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks.setdefault(bit, []).append((name, port))

    outputs = {}
    inputs = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                continue
            label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            if port["direction"] == "output":
                outputs.setdefault(bit, []).append(label)
            else:
                inputs[bit] = (name, label)
                drivers[bit] = ("<port>", name)

    def cell_arcs(name, port):
        cell = cells[name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            arcs, cost = COMBINATIONAL[kind]
            return [(out, cost) for out in arcs.get(port, [])]
        if kind == "CCU2C":
            if port == "CIN":
                return [("S0", 0), ("S1", 0), ("COUT", 0)]
            if port.endswith("0"):
                return [("S0", 1), ("S1", 1), ("COUT", 1)]
            if port.endswith("1"):
                return [("S1", 1), ("COUT", 1)]
            return []
        if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
            return [(f"DO{i}", 1) for i in range(4)]
        return []

    def in_arcs(name, out_port):
        cell = cells[name]
        result = []
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            for target, cost in cell_arcs(name, port):
                if target == out_port:
                    result.extend((bit, cost) for bit in bits if not isinstance(bit, str))
        return result

    # BACKWARD DEPTH
    # The source is an input port when the bit is reached from it without a
    # flop on the way.
    sys.setrecursionlimit(100000)

    @lru_cache(maxsize=None)
    def depth(bit):
        driver = drivers.get(bit)
        if driver is None:
            return (0, None)
        name, port = driver
        if name == "<port>":
            return (0, None if port in IGNORED_INPUTS else port)
        worst = (0, None)
        for source_bit, cost in in_arcs(name, port):
            levels, source = depth(source_bit)
            candidate = (levels + cost, source)
            if candidate[0] > worst[0] or (source and not worst[1]):
                worst = candidate
        return worst

    # FORWARD DEPTH
    @lru_cache(maxsize=None)
    def reach(bit):
        worst = (0, ())
        for name, port in sinks.get(bit, []):
            for out_port, cost in cell_arcs(name, port):
                for out_bit in cells[name]["connections"][out_port]:
                    if not isinstance(out_bit, str):
                        levels, path = reach(out_bit)
                        if cost + levels > worst[0]:
                            worst = (cost + levels, (name,) + path)
        return worst

    failures = 0

    # OUTPUTS
    report = {}
    for bit, labels in outputs.items():
        levels, source = depth(bit)
        for label in labels:
            name = label.split("[")[0]
            bad = levels > MAX_OUT or source is not None
            previous = report.get(name, (0, None, False))
            report[name] = (max(previous[0], levels), source or previous[1], previous[2] or bad)
    for name in sorted(report):
        levels, source, bad = report[name]
        through = f", combinational from input {source}" if source else ""
        print(f"{'FAIL' if bad else 'ok  '} output {name}: {levels} LUT levels{through}")
        failures += bad

    # INPUTS
    report = {}
    for bit, (name, label) in inputs.items():
        if name in IGNORED_INPUTS:
            continue
        levels, path = reach(bit)
        if name not in report or levels > report[name][0]:
            report[name] = (levels, label, path)
    for name in sorted(report):
        levels, label, path = report[name]
        bad = levels > MAX_IN
        print(f"{'FAIL' if bad else 'ok  '} input {name}: {levels} LUT levels")
        if bad:
            print("       " + " -> ".join((label,) + path))
        failures += bad

    print(f"port_levels: {failures} ports over the limit (outputs {MAX_OUT}, inputs {MAX_IN})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
