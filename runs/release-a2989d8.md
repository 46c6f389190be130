# Release run on a2989d8

`make release` was run on a2989d8 from a fresh clone with build/ empty and an empty HOME, starting at 22:50 on one machine of 15 cores. Its RTL and netlist are those of efbcd31 (the synthesis inputs and the netlist have the same content stamps), and the committed seed is 2. Every step passed except rates, which misses on the third latency probe, and the run ended `12 passed, 1 failed` after 73.5 minutes. The release gate passed on the committed seed 2 and seed 3.

| Step | Result | Time |
|---|---|---|
| tools, synth | pass | 1 s, 329 s |
| ci | pass, 25 passed, 0 failed | 405 s |
| tb-long | pass, 49 passed, 0 failed | 304 s |
| rates | fail, 5 of 5 cases ran, latency probe 3 at 2,005.1 ns | 843 s |
| coverage | pass, 96.4 % of the RTL's lines (target 90 %) | 624 s |
| gate-sim | pass, 13 passed, 0 failed | 2,790 s |
| fourstate | pass, 110 passed, 0 failed | 28 s |
| model | pass, five protocol and three pipeline runs, the largest 4,729,308 states in 96.62 s (protocol_net_pass2) | 401 s |
| pnr-seeds | pass, `committed seed 2 passes, 1 other seeds pass (3); gate met` | 146 s |
| placement | pass, runs/release-a2989d8-placement.png | 4 s |
| bit | pass, 1,622,892 bytes from seed 2 | 2 s |

The rates tables are those of the release run of efbcd31 line for line, wall times aside, and every figure but the third latency probe meets its target (runs/release-efbcd31.md, runs/release-1.3.md).

## Seeds

| Figure | Target | Seed 2 (committed) | Seed 3 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 83.33 MHz | 86.76 | 91.24 | 88.56 | 94.48 |
| clk_core | 125 MHz | 145.22 | 147.71 | 148.02 | **122.07** |
| clk_rx[0..3] | 125 MHz | 182.88, 186.08, 185.49, 184.43 | 197.71, 181.00, 181.92, 178.73 | 151.33, 195.39, **119.55**, 169.41 | 202.10, 150.11, 166.81, 177.37 |
| clk_hrx | 125 MHz | 144.84 | 139.35 | 143.74 | 142.55 |
| clk_htx | 125 MHz | 156.57 | 153.12 | 159.80 | 151.13 |
| clk_sram | 125 MHz | 196.73 | 180.80 | 184.88 | 198.45 |
| Hold | 0 violations | 0 on 225,140 endpoints, worst 263 ps | 0, worst 359 ps | 0 | 0 |
| Clock crossings over their bound | 0 | 0 | 0 | 0 | 0 |
| Cells outside their regions | 0 | 0 | 0 | 0 | 0 |
| Router1 | | 3,117 s | 2,664 s | 2,141 s | 2,216 s |

    release_gate: committed seed 2 passes, 1 other seeds pass (3); gate met
    Info: Max frequency for clock        '$glbnet$clk_engine': 86.76 MHz (PASS at 83.33 MHz)
    check_hold: 86851 cells, 225140 checked endpoints, 0 hold violations
    check_crossings: 0 endpoints over their bound, 0 clock pairs without a frequency

Seeds 1, 3 and 4 placed and routed as in the release run of efbcd31, with the same router progress at the lines compared (one line a seed) and the same final figures. Seed 2 did not. Its static placer started from another initial density penalty (0.000141 against 0.000216) on the same netlist and constraints, and it ended with clk_engine at 86.76 MHz against 92.94 MHz in the efbcd31 run. Two placement-only runs of seed 2 with `--threads 1` on this netlist both repeat the placement of this run (initial density penalty 0.000141, HPWL 601,886 after legalisation), so the seed 2 placement of the efbcd31 run is the one that was not reproduced. Its cause was not found, so a seed's result is not guaranteed to repeat.

clk_engine keeps 4.1 % on the committed seed. Its worst path runs from port 0's receive split (rx_thdr at (27, 38)) to the initiator's rxa_ready logic at (26, 45), with 9.69 ns of routing against 1.84 ns of logic. Seeds 1 and 4 miss clk_rx[2] and clk_core on port 2's MAC as in the efbcd31 run. A trial with regions for each MAC's pin-side logic met every clock on seed 4, but most of its placements did not finish legalising (runs/mac-pin-regions.md).

The netlist uses 49,193 of 83,640 logic cells and 190 of 208 EBRs.

## Not checked

- The bitstream was not loaded into a device.
- The rates, simulation and model results are the same RTL's as in the efbcd31 run and were run again here, not carried over.
