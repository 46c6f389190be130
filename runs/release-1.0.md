# Release 1.0

`make release` was run once on commit ff4cd5e, from a fresh clone with build/ empty and an empty HOME, on one machine of 15 cores. It took 182 minutes 38 seconds, with four place-and-route seeds, CI and the simulation chains side by side.

    release_gate: committed seed 1 passes, 3 other seeds pass (2, 3, 4); gate met
    failed steps: model
    12 passed, 1 failed

| Step | Result | Time |
|---|---|---|
| tools | pass | 1 s |
| synth | pass | 603 s |
| ci | pass, 22 passed, 0 failed | 1,825 s |
| tb-top | pass | 0 s (built by CI's smoke run) |
| tb-long | pass, 47 passed, 0 failed | 468 s |
| rates | pass, 5 of 5 cases ran, three figures missed (below) | 1,540 s |
| coverage | pass, 96.4 % of 4,412 lines (target 90 %) | 1,081 s |
| gate-sim | pass, 13 passed, 0 failed, every smoke case with the same check results on the netlist and the RTL | 4,762 s |
| fourstate | pass, 110 passed, 0 failed | 70 s |
| model | **fail**, protocol_reclaim_dup stopped at the 300 s limit | 710 s |
| pnr-seeds (nextpnr exit 0 on seeds 1 to 4, routed, timing, hold and crossing checks on each, release gate) | pass | Router1 5,522, 9,166, 4,462 and 5,339 s on seeds 1 to 4 |
| placement | pass | 6 s |
| bit | pass | 6 s |

## Figures against their targets

| Figure | Target | Release run | Result |
|---|---|---|---|
| clk_engine, seeds 1 (committed), 2, 3, 4 | 83.33 MHz | 92.95, 94.67, 95.09, 89.13 | met |
| clk_core | 125 MHz | 142.45, 156.25, 146.16, 152.70 | met |
| clk_sram | 125 MHz | 167.00, 169.81, 178.19, 184.54 | met |
| clk_hrx | 125 MHz | 141.40, 131.54, 141.02, 142.21 | met |
| clk_htx | 125 MHz | 138.27, 151.72, 147.43, 147.99 | met |
| clk_rx[0..3] | 125 MHz | 154.11 to 183.99, 143.78 to 197.43, 149.37 to 188.71, 163.48 to 192.68 | met |
| Hold | 0 violations | 0 violations on 224,206 endpoints on each seed, worst slack 317 ps | met |
| Clock crossings | every pair listed and under its bound | 2,696 capturing endpoints in 26 clock pairs on each seed, 0 over the bound | met |
| Data frames each way per port, 256-byte messages | ≥ 286.7 k/s | 286.7 k/s (hit and all-miss) | met |
| Payload each way per port, 256-byte messages | ≥ 0.587 Gb/s | 0.587 Gb/s | met |
| Context operations | ≥ 3.44 M/s | 3.441 and 3.440 M/s | met |
| Largest ack round trip | ≤ 42 µs | 11.6 and 14.3 µs | met |
| Host link toward the NIC, toward the controller, case 1 | ≤ 57 %, ≤ 70 % | 57 %, 69 % | met |
| SRAM bus busy, all-miss case | ≤ 49.5 % | 52.5 % | missed |
| Payload of 16 KB messages, sending and receiving | ≥ 0.934 Gb/s a port | 0.929 and 0.928 Gb/s | missed |
| Host link, 16 KB messages | ≤ 80 % toward the NIC, ≤ 92 % toward the controller | 80 %, 90 % | met |
| Frames dropped or lost, retransmits | 0 | 0 | met |
| 2 µs latency, idle port, three ports loaded | ≤ 2,000 ns | 1,828.3, 1,852.7, 1,957.2 ns | met |
| Miss queue, largest occupancy and overflow | ≤ 12, 0 | 5, 0 | met |
| Line coverage | ≥ 90 % | 96.4 % | met |
| Bitstream | packs | 1,607,539 bytes from seed 1 | met |

The rates step passes when every case runs, and marks a missed figure in its table. The causes of the three misses are in runs/rates-1.md: the SRAM figure counts command cycles only while the pins also carry the read data, and a 16 KB message in 1,280-byte frames allows at most 0.933 Gb/s, with the rest lost to frames cut at the sender's window edges. Every figure of this run equals the one of runs/rates-1.md and of runs/pnr-full-8.md, which were made on the same RTL. The netlist has the same SHA-256 as the one of runs/pnr-full-8.md, each seed gave the same frequencies, and the bitstream is byte for byte the one packed there, so the placement picture of seed 1 is runs/pnr-full-8-placement.png.

## What failed

The Murphi step failed. The release ran it beside four place-and-route seeds, line coverage and the gate-level run. protocol_net finished in 283.55 s and protocol_reclaim_dup was stopped at 300 s (status 124), so the runs after it (protocol_reset and both pipeline runs) did not start in this release. The runs were then cut to fit the limit on a loaded machine, and `make model` passes on commit 1a58bf2 with every run under 190 s (runs/model-protocol.md, runs/model-pipeline.md). The release script now starts the models after the other simulations. Neither change was run inside a release.

## Hand-off documents

doc/pin_plan.rst, the clock and reset sections of doc/specification.rst, doc/floorplan.rst, doc/io_timing.rst and doc/interface.rst were read against the RTL, the constraints and the routed seed 1 of this netlist. The corrections are in later commits, which change documents, run records, the Murphi run table and the release script's step order, and leave the RTL, constraints and synthesis script of ff4cd5e as they are. Among them: sram_clk leaves from an ODDRX1F on clk_core, phy_rst_n follows clk_core, SOFT_RESET bits 3 and 4 start a 17-cycle clk_htx pulse, the host link's least packet gap is five beats, the error log fills to 31 of 32 entries, the die grid is 127 by 96 tiles, and the MDIO inputs have a row in the crossing table. Every port lies on its pin, the PLL and both ECLKSYNCB cells are where the pin plan puts them, and the block RAM rows match the floorplan. On seed 1, 50 LUTs and one replay-buffer EBR lie outside their regions, for a reason not found.

Not read against anything: the board facts (PHY MDIO addresses, RGMII-ID straps, the controller's termination), the data-sheet and board figures of doc/io_timing.rst, and in doc/interface.rst the host link's NAK, duplicate and training rules, the cache ordering rows, the 112 ns stamp lag, the RETX_TIMEOUT bound and the RX_SEGMENT and COMPLETION layouts.

## Not checked

The seeded Murphi faults and findings are not part of `make release`. The bitstream was not loaded into a device, and no board was measured. The gate-level run uses a netlist with SCRUB_CONTEXTS at 256 (runs/gate-smoke.md).
