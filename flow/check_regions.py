#!/usr/bin/env python3
import argparse
import json
import re
import sys

# nextpnr writes a bel's strength as a 32-digit binary string
STRENGTH_USER = 6

parser = argparse.ArgumentParser()
parser.add_argument("assignment", help="regions.json written by constraints/floorplan.py")
parser.add_argument("routed", help="routed JSON written by nextpnr --write")
args = parser.parse_args()

# INPUTS
try:
    with open(args.assignment) as handle:
        assignment = json.load(handle)
    regions = {name: tuple(int(value) for value in corners) for name, corners in assignment["regions"].items()}
    assigned = assignment["cells"]
    with open(args.routed) as handle:
        design = json.load(handle)
    top = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    cells = top[0]["cells"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"FAIL cannot read the assignment or the routed design: {error!r}")
    sys.exit(1)
if not regions or any(len(corners) != 4 for corners in regions.values()):
    print(f"FAIL the assignment has no regions or a region without four corners: {assignment['regions']}")
    sys.exit(1)

# PLACEMENT AGAINST THE REGIONS
failures = []
user_bound = []
counts = {region: 0 for region in regions}
for name, region in sorted(assigned.items()):
    if region not in regions:
        failures.append(f"FAIL {name} is assigned to {region}, which the assignment does not define")
        continue
    counts[region] += 1
    if name not in cells:
        failures.append(f"FAIL {name} of region {region} is not in the routed design")
        continue
    cell_type = cells[name]["type"]
    attributes = cells[name].get("attributes", {})
    bel = attributes.get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        failures.append(f"FAIL {name} ({cell_type}) has no bel")
        continue
    x, y = int(match.group(1)), int(match.group(2))
    x0, y0, x1, y1 = regions[region]
    if x0 <= x <= x1 and y0 <= y <= y1:
        continue
    distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
    line = f"{cell_type:14s} {bel:20s} {region:14s} {distance:3d}  {name}"
    try:
        strength = int(str(attributes.get("BEL_STRENGTH", "0")), 2)
    except ValueError:
        failures.append(f"FAIL {name} has an unreadable BEL_STRENGTH {attributes.get('BEL_STRENGTH')!r}")
        continue
    if strength >= STRENGTH_USER:
        user_bound.append(line)
    else:
        failures.append(f"FAIL {line}")

for region, count in counts.items():
    if count == 0:
        failures.append(f"FAIL no cell is assigned to region {region}")

# REPORT
for line in user_bound:
    print(f"USER {line}")
for line in failures:
    print(line)
summary = ", ".join(f"{region} {count}" for region, count in counts.items())
if failures:
    print(f"FAIL {len(failures)} region errors ({summary} cells assigned, {len(user_bound)} user-bound cells outside)")
    sys.exit(1)
print(f"PASS every assigned cell lies in its region ({summary} cells assigned, "
      f"{len(user_bound)} user-bound cells outside)")
