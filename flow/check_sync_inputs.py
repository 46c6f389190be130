#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flattened JSON netlist written by Yosys after synth_ecp5")
args = parser.parse_args()

FLOP_TYPES = {"TRELLIS_FF"}
CONE_LIMIT = 5000

# NETLIST
try:
    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules")
    top = tops[0]
    cells = top["cells"]
    netnames = top["netnames"]
    ports = top.get("ports", {})

    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    names = defaultdict(list)
    port_inputs = set()
    for name, port in ports.items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                names[bit].append((0, 0, len(label), label))
        if port["direction"] in ("input", "inout"):
            port_inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    marked = {}
    for name, net in netnames.items():
        attributes = net.get("attributes", {})
        hidden = net.get("hide_name", 0)
        value = str(attributes.get("async_reg", "false")).strip().lower()
        synchronizer = value not in ("false", "") and value.strip("0") != ""
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            names[bit].append((hidden, name.count("."), len(label), label))
            if synchronizer:
                marked.setdefault(bit, (name, index, attributes))
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    print(f"FAIL cannot read the netlist {args.netlist}: {error!r}")
    sys.exit(1)


def net_name(bit):
    if not isinstance(bit, int):
        return f"constant {bit}"
    if bit not in names:
        return f"net {bit}"
    return min(names[bit])[3]


def pin_bit(cell, pin):
    bits = cell["connections"].get(pin, [])
    return bits[0] if bits else None


def is_net(bit):
    return isinstance(bit, int)


def flop_clock(cell):
    return pin_bit(cell, "CLK")


# Flops whose Q carries an async_reg net
stage_cells = {}
wrong_drivers = []
dropped = 0
for bit, (name, index, attributes) in sorted(marked.items()):
    if bit not in driver:
        dropped += 1
        continue
    cell_name, pin = driver[bit]
    cell = cells[cell_name]
    if cell["type"] not in FLOP_TYPES or pin != "Q":
        wrong_drivers.append(f"FAIL {name}[{index}] is driven by {cell['type']} {cell_name} ({pin}), not by a flip-flop")
        continue
    stage_cells[cell_name] = (name, index, attributes)


def kind_of(name, attributes):
    source = str(attributes.get("src", ""))
    leaf = name.rsplit(".", 1)[-1]
    if "reset_sync.v" in source:
        return "reset"
    if "request_synchronizer" in name or "acknowledge_synchronizer" in name:
        return "handshake"
    if "gray" in leaf or "frames" in leaf:
        return "pointer"
    return "level"


# Flops and pins behind a net, by clock
def cone(bit):
    seen_cells = set()
    sources = defaultdict(set)
    pending = [bit]
    seen_bits = set()
    while pending and len(seen_cells) < CONE_LIMIT:
        bit = pending.pop()
        if bit in seen_bits or not is_net(bit):
            continue
        seen_bits.add(bit)
        if bit in port_inputs:
            sources["pin"].add(net_name(bit))
        if bit not in driver:
            continue
        cell_name, pin = driver[bit]
        cell = cells[cell_name]
        if cell["type"] in FLOP_TYPES:
            sources[flop_clock(cell)].add(net_name(bit))
            continue
        if cell_name in seen_cells:
            continue
        seen_cells.add(cell_name)
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] != "output":
                pending.extend(bits)
    if pending:
        sources["unfinished"].add(f"more than {CONE_LIMIT} cells")
    return sources


def describe_cone(sources):
    parts = []
    for clock, nets in sorted(sources.items(), key=lambda item: str(item[0])):
        label = clock if isinstance(clock, str) else net_name(clock)
        sample = ", ".join(sorted(nets)[:3])
        more = f" and {len(nets) - 3} more" if len(nets) > 3 else ""
        parts.append(f"{len(nets)} from {label} ({sample}{more})")
    return "; ".join(parts) if parts else "no flop or pin"


# A clock enable or a synchronous set or reset is harmless when every flop
# behind it runs on the synchronizer's own clock.
def foreign_control(bit, clock):
    sources = cone(bit)
    if set(sources) - {clock}:
        return describe_cone(sources)
    return None


def instance_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


# FIRST FLOP OF EACH SYNCHRONIZER
results = defaultdict(list)
for cell_name, (name, index, attributes) in sorted(stage_cells.items()):
    cell = cells[cell_name]
    clock = flop_clock(cell)
    data = pin_bit(cell, "DI")
    source = driver.get(data) if is_net(data) else None
    kind = kind_of(name, attributes)
    if source and source[0] in stage_cells and flop_clock(cells[source[0]]) == clock:
        previous = stage_cells[source[0]][0]
        if instance_of(previous) == instance_of(name):
            continue
        kind = "chained"

    parameters = cell.get("parameters", {})
    problems = []
    origin = ""

    enable = pin_bit(cell, "CE")
    if str(parameters.get("CEMUX", "CE")).strip() in ("CE", "INV") and is_net(enable):
        foreign = foreign_control(enable, clock)
        if foreign:
            problems.append(f"clock enable {net_name(enable)} reaches {foreign}")
    reset = pin_bit(cell, "LSR")
    asynchronous = str(parameters.get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC"
    reset_used = str(parameters.get("LSRMUX", "LSR")).strip() in ("LSR", "INV") and is_net(reset)
    if reset_used and not asynchronous:
        foreign = foreign_control(reset, clock)
        if foreign:
            problems.append(f"synchronous set or reset {net_name(reset)} reaches {foreign}")

    if data is None:
        problems.append("D is not connected")
    elif not is_net(data):
        if reset_used and asynchronous:
            kind = "reset"
            origin = f"constant {data}, asynchronous set from {net_name(reset)}"
        else:
            problems.append(f"D is the constant {data} and the flop has no asynchronous set or reset")
    elif source is None:
        if data in port_inputs:
            origin = f"pin {net_name(data)}"
        else:
            problems.append(f"D ({net_name(data)}) has no driver")
    else:
        source_cell = cells[source[0]]
        if source_cell["type"] in FLOP_TYPES and source[1] == "Q":
            source_clock = flop_clock(source_cell)
            same = " (same clock)" if source_clock == clock else ""
            origin = f"flop {net_name(data)} of {net_name(source_clock)}{same}"
            if kind == "chained":
                origin = f"{stage_cells[source[0]][0]} of {net_name(source_clock)}"
        elif source_cell["type"] == "EHXPLLL" and source[1] == "LOCK":
            origin = f"PLL lock {source[0]}"
        elif data in port_inputs:
            origin = f"pin {net_name(data)}"
        else:
            problems.append(f"D ({net_name(data)}) is driven by {source_cell['type']} {source[0]} ({source[1]}); "
                            f"its inputs reach {describe_cone(cone(data))}")

    second = [load for load, pin in loads.get(pin_bit(cell, "Q"), [])
              if pin == "DI" and cells[load]["type"] in FLOP_TYPES and flop_clock(cells[load]) == clock]
    if not second:
        problems.append("Q drives no second flop on the same clock")

    results[name].append((index, kind, net_name(clock), origin, problems))

# REPORT
failures = list(wrong_drivers)
kinds = defaultdict(int)
for name in sorted(results):
    entries = sorted(results[name])
    kind = entries[0][1]
    clock = entries[0][2]
    kinds[kind] += 1
    bad = [entry for entry in entries if entry[4]]
    if not bad:
        origins = sorted({entry[3].split(" of ")[-1] if entry[3].startswith("flop") else entry[3] for entry in entries})
        if kind == "chained":
            origins = sorted({entry[3] for entry in entries})
        print(f"ok   {kind:9s} {len(entries):3d} bits into {clock:12s} {name}  from {', '.join(origins)}")
        continue
    for index, kind, clock, origin, problems in bad:
        failures.append(f"FAIL {kind:9s} {name}[{index}] into {clock}: {'; '.join(problems)}")

found = {instance_of(stage_cells[name][0]) for name in stage_cells}
for instance in sorted({instance_of(name) for name, index, attributes in marked.values()} - found):
    failures.append(f"FAIL {instance or 'top'} has async_reg nets but none of them is driven by a cell")

for line in failures:
    print(line)
total = sum(kinds.values())
summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
print(f"synchronizers: {total} ({summary}), {dropped} async_reg net bits without a cell")
if total == 0:
    print("FAIL no synchronizer found: no async_reg net is driven by a flip-flop")
    sys.exit(1)
if failures:
    print(f"FAIL {len(failures)} synchronizer flops do not take their input straight from a flip-flop, a pin "
          f"or the PLL lock")
    sys.exit(1)
print(f"PASS every one of {total} synchronizers takes its input straight from a flip-flop, a pin or the PLL lock")
