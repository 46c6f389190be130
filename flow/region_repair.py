# Placer1's refinement can push a single cell out of its region when a neighbour
# swaps onto its bel, so every assigned cell found outside is moved back here,
# before routing, to the nearest free bel inside its region that passes the
# bel validity test. Cells bound with user strength (the SRAM pads) stay.
import json
import os

with open(os.environ["REGION_ASSIGNMENT"]) as handle:
    assignment = json.load(handle)
regions = assignment["regions"]

# nextpnr's log does not take a script's output, and the flow sends standard
# output to /dev/null, so the moves also go to a file beside the assignment.
report = open(os.path.join(os.path.dirname(os.environ["REGION_ASSIGNMENT"]), "region_repair.log"), "w")


def note(line):
    print(line)
    report.write(line + "\n")
    report.flush()


# CLUSTERED CELLS
# Carry chains, distributed RAM, wide LUTs and a LUT with the flop beside it in
# the same slice are placed as groups, and a flop of such a pair takes its data
# through the slice's own path, so moving one member alone leaves an arc that
# cannot be routed. A clustered cell outside its region fails the run.
LINK_PORTS = ("FCI", "FCO", "OFX", "FXA", "FXB", "F1")


def slice_half(bel):
    tile, site = bel.rsplit("/", 1)
    letter, index = site.split(".")
    return tile, letter, index[-1]


def paired(comb, flop):
    return comb.bel is not None and flop.bel is not None and slice_half(comb.bel) == slice_half(flop.bel)


def clustered(cell):
    if cell.type == "TRELLIS_RAMW":
        return True
    if cell.type == "TRELLIS_FF":
        data = cell.ports["DI"].net if "DI" in cell.ports else None
        return data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB" \
            and paired(data.driver.cell, cell)
    if cell.type != "TRELLIS_COMB":
        return False
    for key, value in cell.params:
        if key == "MODE" and value != "LOGIC":
            return True
    for key, port in cell.ports:
        if key in LINK_PORTS and port.net is not None:
            return True
    output = cell.ports["F"].net if "F" in cell.ports else None
    if output is not None:
        for user in output.users:
            if user.cell.type == "TRELLIS_FF" and user.port == "DI" and paired(cell, user.cell):
                return True
    return False


def inside(region, loc):
    x0, y0, x1, y1 = regions[region]
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


def distance(region, loc):
    x0, y0, x1, y1 = regions[region]
    return max(x0 - loc.x, 0, loc.x - x1) + max(y0 - loc.y, 0, loc.y - y1)


# CELLS OUTSIDE
outside = []
user_bound = 0
for name, region in sorted(assignment["cells"].items()):
    cell = ctx.cells[name]
    if cell.bel is None:
        note(f"region repair: {name} has no bel")
        raise RuntimeError(f"region repair: {name} has no bel")
    loc = ctx.getBelLocation(cell.bel)
    if inside(region, loc):
        continue
    if int(cell.belStrength) >= int(STRENGTH_USER):
        user_bound += 1
        continue
    if clustered(cell):
        note(f"region repair: {name} at {cell.bel} is outside {region} and part of a cluster")
        raise RuntimeError(f"region repair: {name} at {cell.bel} is outside {region} and part of a cluster")
    outside.append((name, region))

# CANDIDATE BELS
candidates = {}
for cell_type in sorted({ctx.cells[name].type for name, _ in outside}):
    for region in regions:
        candidates[cell_type, region] = []
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    for cell_type, region in candidates:
        if bel_type == cell_type and inside(region, ctx.getBelLocation(bel)):
            candidates[cell_type, region].append(bel)

# MOVES
# A region can be full of cells that belong to no region or to another one
# (the cache's EBR row also holds port and register RAMs). When no free bel
# is left, the nearest such occupant that may stand on the vacated bel trades
# places with the cell.
def may_take(occupant, bel):
    if occupant is None or int(occupant.belStrength) >= int(STRENGTH_FIXED) or clustered(occupant):
        return False
    home = assignment["cells"].get(occupant.name)
    return home is None or inside(home, ctx.getBelLocation(bel))


def try_free(cell, bel, strength):
    if not ctx.checkBelAvail(bel):
        return False
    ctx.bindBel(bel, cell, strength)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    return False


def try_swap(cell, bel, strength, old_bel):
    occupant = ctx.getBoundBelCell(bel)
    if not may_take(occupant, old_bel):
        return None
    occupant_strength = occupant.belStrength
    ctx.unbindBel(bel)
    ctx.bindBel(bel, cell, strength)
    ctx.bindBel(old_bel, occupant, occupant_strength)
    if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
        return occupant
    ctx.unbindBel(old_bel)
    ctx.unbindBel(bel)
    ctx.bindBel(bel, occupant, occupant_strength)
    return None


largest = 0
swaps = 0
for name, region in outside:
    cell = ctx.cells[name]
    old_bel = cell.bel
    old_loc = ctx.getBelLocation(old_bel)
    strength = cell.belStrength

    def span(bel):
        loc = ctx.getBelLocation(bel)
        return abs(loc.x - old_loc.x) + abs(loc.y - old_loc.y)

    ordered = sorted(candidates[cell.type, region], key=span)
    ctx.unbindBel(old_bel)
    new_bel = None
    traded = None
    for bel in ordered:
        if try_free(cell, bel, strength):
            new_bel = bel
            break
    if new_bel is None:
        for bel in ordered:
            traded = try_swap(cell, bel, strength, old_bel)
            if traded is not None:
                new_bel = bel
                swaps += 1
                break
    if new_bel is None:
        ctx.bindBel(old_bel, cell, strength)
        note(f"region repair: no free legal {cell.type} bel in {region} for {name}, and no occupant can trade")
        raise RuntimeError(f"region repair: no free legal {cell.type} bel in {region} for {name}")
    largest = max(largest, span(new_bel))
    trade = f", {traded.name} moved to {old_bel}" if traded is not None else ""
    note(f"region repair: {name} ({cell.type}) {old_bel} -> {new_bel}, "
         f"{distance(region, old_loc)} tiles outside {region}, moved {span(new_bel)}{trade}")

note(f"region repair: {len(outside)} cells moved ({swaps} by trading places), largest move {largest} tiles, "
     f"{user_bound} user-bound cells outside their region left in place")
