# Placement regions, run by nextpnr-ecp5 --pre-place before the placer.
# Coordinates are tile columns (x, 0 at the left pins) and rows (y, 0 at the
# top pins) of the LFE5U-85F. The two port regions overlap by seven columns so
# that the middle of the die is shared.
import json
import os

REGIONS = {
    "cache": (16, 2, 110, 34),
    "ports_left": (2, 20, 66, 94),
    "ports_right": (60, 20, 124, 94),
    "host_receive": (2, 30, 64, 94),
    "host_transmit": (80, 28, 124, 94),
    "work_queues": (48, 52, 104, 94),
    "registers": (40, 36, 96, 74),
}

PREFIXES = [
    ("cache.", "cache"),
    ("ports[0].", "ports_left"),
    ("ports[1].", "ports_left"),
    ("ports[2].", "ports_right"),
    ("ports[3].", "ports_right"),
    ("host_link.core.rx_train.", "host_receive"),
    ("host_link.core.rx_link.", "host_receive"),
    ("host_link.core.hrx_reset.", "host_receive"),
    ("host_link.core.hrx_phy_reset.", "host_receive"),
    ("host_link.core.tx_link.", "host_transmit"),
    ("host_link.core.htx_reset.", "host_transmit"),
    ("work_queues.", "work_queues"),
    ("registers.", "registers"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


def region_of(cell_name):
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            return region
    return None


# A flop takes the region of the LUT that drives its D input. The packer can put
# the two in one slice, and a flop is often named after another unit's net, so a
# pair split over two regions can only sit where they overlap.
assign = {}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        assign[cell_name] = region_of(cell_name)
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    region = region_of(cell_name)
    data = cell.ports["DI"].net if "DI" in cell.ports else None
    if data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB":
        region = assign.get(data.driver.cell.name, region)
    assign[cell_name] = region

counts = {name: 0 for name in REGIONS}
for cell_name, region in assign.items():
    if region is not None:
        ctx.constrainCellToRegion(cell_name, region)
        counts[region] += 1

# An empty region means the hierarchy names changed and the floorplan no longer applies.
for region, count in counts.items():
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {region}")
# The region repair and the region check read the assignment from here, so that
# the flop rule above is the only copy of it.
with open(os.environ["REGION_ASSIGNMENT"], "w") as handle:
    json.dump({"regions": REGIONS, "cells": {name: region for name, region in assign.items() if region is not None}},
              handle, indent=0, sort_keys=True)

print("floorplan:", ", ".join(f"{region} {count} cells" for region, count in counts.items()))
