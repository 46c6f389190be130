#!/usr/bin/env python3
"""Lists every clock crossing of a routed design and bounds its delay.

Reads the SDF that nextpnr writes. A crossing is any path from a register on one
clock net to a register check on another. For each capturing register the largest
routed delay from any register of another clock is compared with one period of the
faster of the two clocks. Frequencies come from nextpnr's JSON report.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)
sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_hold import parse, triple, unescape, edge_port  # noqa: E402


# The SRAM clock's buffer names its net in the SDF, while the report uses the clock's own name.
CLOCK_ALIASES = {"clocks.sram_buffer": "clk_sram"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("report")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    frequency = {}
    for clock, figures in json.load(open(args.report)).get("fmax", {}).items():
        frequency[clock.replace("$glbnet$", "")] = figures["constraint"]

    tree = parse(open(args.sdf).read())
    reverse = defaultdict(list)
    launch = {}
    checks = []
    for entry in tree[0][1:]:
        if not isinstance(entry, list) or entry[0] != "CELL":
            continue
        instance = ""
        clock_ports = set()
        paths = []
        for field in entry[1:]:
            if field[0] == "INSTANCE":
                instance = unescape(field[1]) if len(field) > 1 else ""
            elif field[0] == "DELAY":
                for block in field[1:]:
                    for item in block[1:]:
                        if item[0] == "IOPATH":
                            paths.append((edge_port(item[1]), item[2], triple(item[3], "max")))
                        elif item[0] == "INTERCONNECT":
                            delay = max(triple(item[3], "max"), triple(item[4], "max") if len(item) > 4 else 0)
                            reverse[unescape(item[2])].append((unescape(item[1]), delay))
            elif field[0] == "TIMINGCHECK":
                for item in field[1:]:
                    if item[0] == "SETUPHOLD":
                        clock_ports.add(edge_port(item[2]))
                        checks.append((instance, edge_port(item[1]), edge_port(item[2])))
        for source, sink, delay in paths:
            if source in clock_ports:
                launch[f"{instance}/{sink}"] = (f"{instance}/{source}", delay)
            else:
                reverse[f"{instance}/{sink}"].append((f"{instance}/{source}", delay))

    def clock_net(pin):
        drivers = reverse.get(pin)
        net = drivers[0][0] if drivers else pin
        return re.sub(r"^\$gbuf\$", "", net).rsplit("/", 1)[0]

    memo = {}

    def arrivals(node):
        if node in memo:
            return memo[node]
        memo[node] = {}
        result = {}
        if node in launch:
            clock_pin, delay = launch[node]
            result[clock_net(clock_pin)] = (delay, node)
        for driver, delay in reverse.get(node, ()):
            for domain, (time, start) in arrivals(driver).items():
                if time + delay > result.get(domain, (-1, ""))[0]:
                    result[domain] = (time + delay, start)
        memo[node] = result
        return result

    crossings = []
    for instance, data, clock in checks:
        capture = clock_net(f"{instance}/{clock}")
        for domain, (time, start) in arrivals(f"{instance}/{data}").items():
            if domain == capture:
                continue
            known = [frequency.get(CLOCK_ALIASES.get(name, name).split("$")[0]) for name in (domain, capture)]
            bound = 1e6 / max(known) if all(known) else None
            crossings.append((domain, capture, time, bound, start, f"{instance}/{data}"))

    if not crossings:
        print("check_crossings: no crossing found, nothing was checked")
        return 2
    pairs = defaultdict(list)
    for crossing in crossings:
        pairs[(crossing[0], crossing[1])].append(crossing)
    failures = 0
    unbounded = 0
    print(f"check_crossings: {len(crossings)} capturing endpoints in {len(pairs)} clock pairs")
    for (source, sink), items in sorted(pairs.items()):
        worst = max(items, key=lambda c: c[2])
        bound = worst[3]
        if bound is None:
            unbounded += 1
            verdict = "no frequency"
        else:
            over = [c for c in items if c[2] > bound]
            failures += len(over)
            verdict = f"bound {bound:.0f} ps, {len(over)} over"
        print(f"  {source} -> {sink}: {len(items)} endpoints, worst {worst[2]:.0f} ps ({verdict})")
        print(f"      worst from {worst[4]} to {worst[5]}")
        if args.list:
            for item in sorted(items, key=lambda c: -c[2]):
                print(f"      {item[2]:7.0f} ps  {item[4]} -> {item[5]}")
    print(f"check_crossings: {failures} endpoints over their bound, {unbounded} clock pairs without a frequency")
    return 1 if failures or unbounded else 0


if __name__ == "__main__":
    sys.exit(main())
