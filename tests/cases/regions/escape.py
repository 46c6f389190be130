# Stands in for a placement that left cells outside their region. The lone
# cells (flops fed through M and LUTs that drive only a pad) are assigned to a
# far corner that the placer was never told about, so the region check fails
# on the placement and passes once the region repair has moved them.
# ESCAPE_CORNER can name a rectangle with no logic bels, on which the repair
# must fail.
import json
import os

REGIONS = {"corner": tuple(int(value) for value in os.environ.get("ESCAPE_CORNER", "100,60,110,70").split(","))}

lone = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and "DI" not in cell.ports:
        lone[name] = "corner"
    if cell.type == "TRELLIS_COMB" and "F" in cell.ports and cell.ports["F"].net is not None:
        users = []
        for user in cell.ports["F"].net.users:
            users.append(user.cell.type)
        if users and all(kind == "TRELLIS_IO" for kind in users):
            lone[name] = "corner"
if not lone:
    raise SystemExit("escape: no lone cell found")

with open(os.environ["REGION_ASSIGNMENT"], "w") as handle:
    json.dump({"regions": REGIONS, "cells": lone}, handle, indent=0, sort_keys=True)
print("escape:", len(lone), "cells assigned to corner")
