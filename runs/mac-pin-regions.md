# Regions for the MACs' pin-side logic (trial)

Seeds 1 and 4 of the efbcd31 netlist miss clk_rx[2] and clk_core on port 2's MAC, whose pin-side logic the placer stretches across the 65 by 75 tile ports_right region (runs/release-efbcd31.md). The trial gave each MAC two regions beside its pins, one for its receive side and one for its transmit side. A flop of ports[N].mac. clocked by clk_rx[N] went to the receive region, one clocked by clk_core to the transmit region, and a LUT of a port whose loads were all flops of one such region went with them. The trial script was a copy of constraints/floorplan.py outside the repository, and the committed floorplan is unchanged.

| Region | Corners (x0, y0, x1, y1) | Cells |
|---|---|---|
| mac0_rx, mac1_rx | (2, 30, 24, 52), (2, 42, 24, 62) | 832, 830 |
| mac2_rx, mac3_rx | (102, 30, 124, 52), (102, 42, 124, 62) | 833, 833 |
| mac0_tx, mac1_tx | (2, 14, 24, 40), (2, 54, 24, 90) | 517, 516 |
| mac2_tx, mac3_tx | (102, 14, 124, 40), (102, 54, 124, 90) | 517, 516 |

The pins lie at x = 0 and x = 126. Port 0 receives at y = 38 to 44 and sends at y = 20 to 35, port 1 receives at y = 47 to 53 and sends at y = 56 to 86, and ports 2 and 3 mirror them on the right.

Seeds 1 and 4 were run on the netlist of efbcd31 with the nextpnr options of `make pnr`, without the configuration output.

| Figure | Target | Seed 4, committed floorplan | Seed 4, trial |
|---|---|---|---|
| clk_engine | 83.33 MHz | 94.48 | 93.03 |
| clk_core | 125 MHz | 122.07 | 154.56 |
| clk_rx[0..3] | 125 MHz | 202.10, 150.11, 166.81, 177.37 | 192.01, 186.08, 187.76, 205.80 |
| clk_hrx, clk_htx | 125 MHz | 142.55, 151.13 | 144.51, 155.09 |
| clk_sram | 125 MHz | 198.45 | 187.65 |
| Hold, crossings, regions | | pass | pass (0 hold violations on 225,140 endpoints) |
| Router1 | | 2,483 s | 2,298 s |

Seed 1 never left the static placer's strict legalisation (`Strict legalising 54801 cells...`), which it reached about two minutes after its start, and was stopped about 34 minutes later.

Two more variants were run on all four seeds, and every seed stopped in the same place:

| Variant | Change from the first trial | Result |
|---|---|---|
| B | Regions only 14 columns wide (x = 2 to 15 and 111 to 124), clear of the cache region's columns | all four seeds still in strict legalisation after 10 minutes, stopped |
| C | As B, and no carry or RAM cell in a MAC region; a flop fed by a carry cell keeps its old region, and a flop moved to a MAC region takes the LUT that drives its D input with it | all four seeds still in strict legalisation after 12 minutes, stopped |

So regions for the MACs' pin-side logic were not adopted, and the committed floorplan is unchanged. Why the legaliser does not finish with them was not found.
