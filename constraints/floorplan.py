# Placement regions, run by nextpnr-ecp5 --pre-place before the placer.
# Coordinates are tile columns (x, 0 at the left pins) and rows (y, 0 at the
# top pins) of the LFE5U-85F. The two port regions overlap by six columns so
# that the middle of the die is shared.

REGIONS = {
    "cache": (16, 2, 110, 34),
    "ports_left": (2, 20, 66, 94),
    "ports_right": (60, 20, 124, 94),
}

PREFIXES = [
    ("cache.", "cache"),
    ("ports[0].", "ports_left"),
    ("ports[1].", "ports_left"),
    ("ports[2].", "ports_right"),
    ("ports[3].", "ports_right"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

# An empty region means the hierarchy names changed and the floorplan no longer applies.
for region, count in counts.items():
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {region}")
print("floorplan:", ", ".join(f"{region} {count} cells" for region, count in counts.items()))
