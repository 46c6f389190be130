#!/usr/bin/env python3
"""Routing completeness check of a routed design.

nextpnr-ecp5 can finish without error and leave a net unrouted: a DCCA that
drives logic inputs gets a global only while one of the eight fabric-capable
globals is free, and otherwise its net is skipped by both the global router and
the main router. This fails on any driven net with loads that has no routing,
and on any DCCA output that the log does not show on a global.
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("routed", help="routed JSON written by nextpnr --write")
parser.add_argument("log", help="nextpnr log of the same run")
args = parser.parse_args()

try:
    with open(args.routed) as handle:
        design = json.load(handle)
    with open(args.log) as handle:
        log = handle.read()
except (OSError, ValueError) as error:
    sys.exit(f"FAIL cannot read the routed design or its log: {error}")

top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
module = top[0] if top else next(iter(design["modules"].values()))

# DRIVERS AND LOADS
driver = {}
loads = {}
buffers = []
for name, cell in module["cells"].items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions.get(port) == "output":
                driver[bit] = (name, port)
            else:
                loads.setdefault(bit, []).append((name, port))
    if cell["type"] == "DCCA":
        buffers.append(cell["connections"]["CLKO"][0])

names = {}
unrouted = []
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            names.setdefault(bit, name)
    if len(net["bits"]) != 1:
        continue
    bit = net["bits"][0]
    if not isinstance(bit, int) or bit not in driver or not loads.get(bit):
        continue
    if not net["attributes"].get("ROUTING", "").strip():
        unrouted.append((name, len(loads[bit])))

# GLOBALS
on_global = set(re.findall(r"routing clock net (\S+) using global (\d+)", log))
global_nets = {net for net, _ in on_global}
off_global = []
for bit in buffers:
    name = names.get(bit, str(bit))
    if name not in global_nets and "$glbnet$" + name not in global_nets:
        off_global.append(name)

if not on_global:
    sys.exit("FAIL the log has no global routing lines")

for net, number in sorted(on_global, key=lambda x: int(x[1])):
    print(f"global {int(number):2d}  {net}")
for name, count in unrouted[:20]:
    print(f"FAIL unrouted net {name} with {count} loads")
for name in off_global:
    print(f"FAIL DCCA output {name} is not on a global")
if unrouted or off_global:
    print(f"FAIL {len(unrouted)} unrouted nets, {len(off_global)} buffers off the global network")
    sys.exit(1)
print(f"PASS every driven net with loads is routed, {len(buffers)} buffers on globals")
