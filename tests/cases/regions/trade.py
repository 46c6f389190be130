# Runs before routing. The first RAM is assigned to a region of one tile that
# holds the second RAM and no free EBR site, and the region repair then runs,
# so it can only bring the first RAM in by trading places with the second.
import json
import os

rams = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.append((name, cell.bel))
if len(rams) != 2:
    raise SystemExit(f"trade: expected two RAMs, found {len(rams)}")
rams.sort()
site = ctx.getBelLocation(rams[1][1])
with open(os.environ["REGION_ASSIGNMENT"], "w") as handle:
    json.dump({"regions": {"site": [site.x, site.y, site.x, site.y]}, "cells": {rams[0][0]: "site"}}, handle)

exec(open(os.environ["REGION_REPAIR"]).read())
