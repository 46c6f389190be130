# Release run on efbcd31

`make release` was run on efbcd31, the tree with the mends of runs/fresh-start-window-defects.md, from a fresh clone with build/ empty and an empty HOME, starting at 21:39 on one machine of 15 cores. Every simulation step passed except rates, which misses on the third latency probe as before. All four seeds routed, in 2,483 to 3,071 s of router1, the fastest of any release run. Seeds 2 and 3 meet every clock, hold, crossing and region check. Seed 1, the committed seed, misses clk_rx[2] and seed 4 misses clk_core, so the release gate failed, and the run ended `11 passed, 2 failed` (rates, pnr-seeds) after 78.8 minutes.

| Step | Result | Time |
|---|---|---|
| tools, synth | pass | 0 s, 338 s |
| ci | pass, 25 passed, 0 failed | 458 s |
| tb-long | pass, 49 passed, 0 failed | 307 s |
| rates | fail, 5 of 5 cases ran, latency probe 3 at 2,005.1 ns | 882 s |
| coverage | pass, 96.4 % of the RTL's lines | 635 s |
| gate-sim | pass, 13 passed, 0 failed | 3,014 s |
| fourstate | pass, 110 passed, 0 failed | 30 s |
| model | pass, the largest run 4,729,308 states in 126.21 s (protocol_net_pass2) | 418 s |
| pnr-seeds | fail, `committed seed 1 fails, 2 other seeds pass (2, 3); gate NOT met` | 150 s |
| placement, bit | pass, 1,613,058 bytes from seed 1 | 5 s, 5 s |

Every rates figure other than the third latency probe is that of c8d0f59 (runs/release-1.3.md), to the figure shown.

## Seeds

| Figure | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 83.33 MHz | 88.56 | 92.94 | 91.24 | 94.48 |
| clk_core | 125 MHz | 148.02 | 153.66 | 147.71 | **122.07** |
| clk_rx[0..3] | 125 MHz | 151.33, 195.39, **119.55**, 169.41 | 186.99, 191.53, 171.67, 195.73 | 197.71, 181.00, 181.92, 178.73 | 202.10, 150.11, 166.81, 177.37 |
| clk_hrx | 125 MHz | 143.74 | 142.92 | 139.35 | 142.55 |
| clk_htx | 125 MHz | 159.80 | 162.10 | 153.12 | 151.13 |
| clk_sram | 125 MHz | 184.88 | 167.87 | 180.80 | 198.45 |
| Hold, worst slack | > 0 | 359 ps | 361 ps | 359 ps | 359 ps |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 |
| Cells outside their regions | 0 | 0 | 0 | 0 | 0 |
| Router1 | | 2,539 s | 3,071 s | 2,987 s | 2,483 s |

The netlist has 49,193 of 83,640 logic cells placed and 190 of 208 EBRs.

Both misses are on port 2's MAC, on paths that the placer stretched away from the pins inside the ports_right region. On seed 1 the receive parser's lane registers at (66, 88) are 40 columns from the parser's control flops at (120, 29), and the enable path has 7.25 ns of routing against 1.12 ns of logic:

    Info:    routing  3.88  5.70 Net ports[2].mac.parse.lane_TRELLIS_FF_Q_CE[1] (119,30) -> (78,69)
    Info: 1.12 ns logic, 7.25 ns routing

On seed 4 the transmit FIFO's read side in clk_core goes from (117, 24) to a LUT at (82, 30) and back to the serializer's data register at (105, 20), with 6.72 ns of routing against 1.48 ns of logic. Neither unit changed after c8d0f59, on whose netlist the same floorplan met clk_rx and clk_core on all four seeds (runs/floorplan-registers.md), so the misses come from the placement of a slightly different netlist. No region holds a MAC's pin-side logic near its pins.

After this run the committed seed became 2 (a2989d8), the seed with the most clk_engine margin of the two that pass. The placement of seed 1 is runs/release-efbcd31-placement.png.

## Not checked

- The bitstream was not loaded into a device, and the one this run packed comes from seed 1, which misses clk_rx[2].
