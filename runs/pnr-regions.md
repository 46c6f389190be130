# Region repair and host-link regions

The release netlist of 1.0 (build/synth/rnic.json, SHA-256 2d741658…) was placed and routed with the nextpnr options of the Makefile's place-and-route rule and the new `--pre-route flow/region_repair.py`, four runs side by side on the shared machine. nextpnr was started by hand with the command that `make -n` prints, because the synthesis stamp of the build folder did not match and `make` would have synthesized again.

## Region check on the release seeds

flow/check_regions.py fails all four seeds of release 1.0, which were routed without the repair. The assignment is the one the floorplan writes for this netlist, and the seeds' input stamps equal the stamp of the release netlist, LPF files and floorplan. The release gate, run on the same folders, now fails every seed on the region check alone (routed, timing, hold and crossings pass).

| Release seed | Cells outside | LUTs | Flops | EBRs | Farthest |
|---|---|---|---|---|---|
| 1 | 39 | 31 | 6 | 2 | 22 tiles |
| 2 | 43 | 42 | 0 | 1 | 14 tiles |
| 3 | 50 | 36 | 13 | 1 | 16 tiles |
| 4 | 58 | 44 | 14 | 0 | 17 tiles |

The 72 SRAM pad cells are listed as user-bound on every seed and do not fail the check.

## Repair

The first runs of the repair stopped at the pre-route step on seeds 1 and 2 and on seed 2 of the host-link regions:

    region repair: no free legal DP16KD bel in cache for cache.pipe.writeback_lines_fill.unchecked.mem.0.6

The cache's RAMs had escaped to x = 10 to 15 of the row at y = 22, and every site of that row inside the cache region held a port RAM, which the port regions allow there. The repair now trades places with the nearest occupant that may stand on the vacated bel, and the self-test has a case for it. On these two seeds the placement before the repair equals the release placement (the same 39 and 43 cells, and the same placer estimates), so the repair is the only change.

    region repair: cache.pipe.writeback_lines_fill.unchecked.mem.0.6 (DP16KD) X10/Y22/EBR3 -> X19/Y22/EBR3, 6 tiles outside cache, moved 9, ports[0].initiator.entries.unchecked.mem.0.1 moved to X10/Y22/EBR3
    region repair: 39 cells moved (2 by trading places), largest move 23 tiles, 72 user-bound cells outside their region left in place

## Host link, work queues and registers

In the netlist every flop of host_link.core.rx_train and rx_link is on clk_hrx and every flop of tx_link on clk_htx, while the FIFOs and handshakes between them and the engine (rx_buffer, tx_crossing, the status crossings) hold both clocks. Only the link layers were given regions, and the work queues and registers got regions around their present place in release seed 1 (centroids x = 69, y = 75 and x = 63, y = 39):

| Region | Tiles (x, y) | Cells | Outside it in release seed 1 |
|---|---|---|---|
| host_receive | (2, 30) to (64, 94) | rx_train, rx_link, receive resets | 871 of 2,756 (rx_link) |
| host_transmit | (80, 28) to (124, 94) | tx_link, transmit reset | 124 of 2,740 |
| work_queues | (48, 52) to (104, 94) | work_queues | 61 of 2,827 |
| registers | (40, 4) to (96, 74) | registers | 458 of 7,362 |

Router1's arcs left at about 1,100 s:

| Run | Arcs left | Router1 |
|---|---|---|
| Release seed 1 (no repair, machine loaded) | 82,718 | 8,197 s |
| Committed regions, repair, seed 1 | 67,253 | 5,808 s |
| Host-link regions, repair, seed 1 | 100,041 | 8,844 s |
| Release seed 2 | 89,272 | 8,125 s |
| Committed regions, repair, seed 2 | 72,235 | 5,167 s |
| Host-link regions, repair, seed 2 | 60,416 | 3,804 s |

Seed 1 of the host-link regions routed about half again slower than seed 1 of the committed regions, and seed 2 faster than seed 2. Its placer estimate of clk_engine was 68.88 MHz against 73.65 on the committed regions. It was left running, because a new variant could not have finished in the time available, and it met every clock at 85.27 MHz on clk_engine, 2.3 % above the target.

## Results

| Figure | Release seed 1 | Repair, seed 1 | Release seed 2 | Repair, seed 2 | Host-link regions, seed 1 | Host-link regions, seed 2 |
|---|---|---|---|---|---|---|
| clk_engine (83.33) | 91.89 | 90.17 | 89.35 | 89.49 | 85.27 | 92.34 |
| clk_core (125) | 148.99 | 143.37 | 161.34 | 161.16 | 152.95 | 137.70 |
| clk_sram (125) | 176.96 | 177.71 | 190.51 | 186.74 | 167.48 | 181.62 |
| clk_hrx (125) | 158.81 | 154.77 | 151.65 | 149.75 | 148.77 | 161.79 |
| clk_htx (125) | 157.48 | 150.99 | 156.52 | 157.06 | 156.30 | 167.28 |
| clk_rx[0..3] (125) | 163.88 to 194.21 | 179.69 to 189.72 | 167.39 to 196.23 | 168.75 to 190.33 | 165.65 to 182.98 | 167.81 to 184.64 |
| Hold, 224,206 endpoints | 0 | 0, worst 317 ps | 0 | 0, worst 359 ps | 0 | 0, worst 359 ps |
| Crossings, 2,696 endpoints in 26 pairs | 0 over | 0 over | 0 over | 0 over | 0 over | 0 over |
| Region check | fails, 39 | passes | fails, 43 | passes | passes | passes |
| Cells moved by the repair | | 39, at most 23 tiles | | 43, at most 15 tiles | 42, at most 19 tiles | 67, at most 22 tiles |

check_routed passed every finished run. The placement of seed 1 with the repair is runs/pnr-regions-placement.png.

We keep the committed regions with the repair for the release. Both seeds meet every clock and hold and pass the region check, and clk_engine stays within 1.7 MHz of the release. The host-link regions met every clock on both seeds, but seed 1 routed 52 % slower and its clk_engine (85.27 MHz) has the least margin of the four runs, so they need more seeds before they can replace the committed floorplan.

## Not checked

- Seeds 3 and 4 were not run with the repair, and `make pnr` and the release gate were not run end to end on the new rule.
- No bitstream was made from these runs.
- The host-link floorplan is not committed. Its regions are in the table above.

## Host-link regions on the release 1.1 netlist

The same host-link floorplan, with the region repair, was run on seeds 3 and 4 of the netlist of release 1.1 (fa91023), beside the release run, with the command of the Makefile's rule and the floorplan copy in a scratch folder. Seed 3 finished and passed the routed, hold, crossing and region checks:

    Info: Max frequency for clock        '$glbnet$clk_engine': 92.07 MHz (PASS at 83.33 MHz)
    Info: Router1 time 5267.89s
    check_hold: 85960 cells, 224494 checked endpoints, 0 hold violations
    region repair: 36 cells moved (0 by trading places), largest move 15 tiles, 72 user-bound cells outside their region left in place

| Figure | Release 1.1, seed 3 | Host-link regions, seed 3 |
|---|---|---|
| clk_engine (83.33) | 93.31 | 92.07 |
| clk_core (125) | 146.69 | 148.94 |
| clk_sram (125) | 173.70 | 204.71 |
| clk_hrx (125) | 142.82 | 137.91 |
| clk_htx (125) | 142.27 | 158.93 |
| clk_rx[0..3] (125) | 156.49 to 200.96 | 149.43 to 191.09 |
| Hold, worst slack | 0 violations, 317 ps | 0 violations, 359 ps |
| Crossings | 0 over | 0 over |
| Router1 | 4,050 s | 5,268 s |

Seed 4 was still routing when this record was written (11,112 arcs left after 5,105 s) and was not checked. Over the three finished seeds the host-link regions meet every clock and hold, with clk_engine at 85.27, 92.34 and 92.07 MHz, but two of the three routed slower than the committed floorplan on the same seed, and the seeds span two netlists.

## Host-link regions on all four seeds of the release 1.1 netlist

Seeds 1, 2 and 4 of the same netlist were then run with the host-link floorplan and the region repair, side by side on an otherwise lightly loaded machine, with the command of the Makefile's rule and copies of the floorplan and the repair in a scratch folder. Every seed finished and passed the routed, hold, crossing and region checks:

    Info: Max frequency for clock        '$glbnet$clk_engine': 92.35 MHz (PASS at 83.33 MHz)
    Info: Router1 time 7550.21s
    check_hold: 85960 cells, 224494 checked endpoints, 0 hold violations
    check_crossings: 0 endpoints over their bound, 0 clock pairs without a frequency
    PASS every assigned cell lies in its region (cache 15039, host_receive 2794, host_transmit 2745, ports_left 25652, ports_right 25472, registers 7346, work_queues 2722 cells assigned, 72 user-bound cells outside)

| Figure | Seed 1 | Seed 2 | Seed 3 (above) | Seed 4 |
|---|---|---|---|---|
| clk_engine (83.33) | 89.14 | 94.70 | 92.07 | 92.35 |
| clk_core (125) | 143.95 | 154.82 | 148.94 | 131.89 |
| clk_sram (125) | 188.08 | 193.87 | 204.71 | 198.61 |
| clk_hrx (125) | 148.02 | 143.84 | 137.91 | 154.77 |
| clk_htx (125) | 154.92 | 155.79 | 158.93 | 158.50 |
| clk_rx[0..3] (125) | 168.46 to 191.94 | 164.39 to 183.15 | 149.43 to 191.09 | 153.78 to 171.44 |
| Hold, worst slack | 0 violations, 317 ps | 0 violations, 359 ps | 0 violations, 359 ps | 0 violations, 359 ps |
| Cells moved by the repair | 27, at most 23 tiles | 45, at most 22 tiles | 36, at most 15 tiles | 45, at most 15 tiles |
| Router1 | 6,417 s | 4,085 s | 5,268 s | 7,550 s |
| Router1, release 1.1 on the committed floorplan | 5,541 s | 4,881 s | 4,050 s | 6,946 s |

The release 1.1 seeds ran beside CI and the simulations, and these three beside out-of-context and unit runs only, so the router times are not measured alike. With the four seeds met on one netlist, and seeds 1 and 2 of the release 1.0 netlist before them, the host-link regions replace the committed floorplan. The cost is router time, 6 to 30 % more on three of four seeds and 16 % less on seed 2.

Not checked: no bitstream was made from these runs, and `make pnr-seeds` with its gate was not run on them.

