# Register region below the cache band

In the release run of c8d0f59 router1 took 8,982 and 10,223 s on seeds 1 and 4 and stalled on seed 2, which still had 19,457 arcs left after 16,598 s (runs/release-1.3.md). A router2 heat map of the same floorplan on the netlist of ab22c28 put 14.8 % of the overuse where the cache region and the register region overlap and 11.1 % where the left port region joins them (runs/router2-heatmap-ab22c28.md). The register region ran from (40, 4) to (96, 74), so the register file, error log, MDIO master and completion collector could spread into the cache's band at the top of the die, where the cache's client buses meet the ports.

We moved the top of the register region from y = 4 to y = 36, just below the cache region's bottom edge at y = 34, and changed nothing else. The netlist is that of `make synth` on c8d0f59 (the RTL of the tree since, which changes only tests and documents), and nextpnr ran with the flags of the Makefile's place-and-route rule, the new constraints/floorplan.py and the region repair, on seeds 1 to 4 side by side, while seed 2 of the release run was still routing. The routed, timing, hold, crossing and region checks and the release gate ran on each finished seed with the Makefile's commands.

## Router1

Remaining arcs after the same number of router1 iterations, so that the load of the machine does not enter:

| Iterations | 300 k | 500 k | 700 k | 800 k |
|---|---|---|---|---|
| Seed 1, register region from y = 4 | 103,654 | 64,423 | 42,248 | 27,602 |
| Seed 1, from y = 36 | 93,993 | 54,197 | 18,885 | 6,463 |
| Seed 2, from y = 4 | 113,961 | 75,239 | 54,078 | 44,816 |
| Seed 2, from y = 36 | 103,395 | 59,687 | 27,249 | 13,520 |
| Seed 3, from y = 4 | 89,243 | 50,805 | 23,562 | 13,514 |
| Seed 3, from y = 36 | 91,869 | 54,029 | 26,506 | 13,536 |
| Seed 4, from y = 4 | 100,483 | 62,141 | 38,165 | 27,473 |
| Seed 4, from y = 36 | 88,513 | 47,763 | 18,169 | 5,809 |

| Seed | Router1, from y = 4 (release run) | Router1, from y = 36 |
|---|---|---|
| 1 | 8,982 s | 3,268 s |
| 2 | not finished, 19,457 arcs left after 16,598 s | 4,279 s |
| 3 | 4,495 s | 5,171 s |
| 4 | 10,223 s | 3,480 s |

The release run shared the machine with the simulations for its first 80 minutes, so its times are longer for that reason too, but the iteration counts above do not depend on the load.

## Timing and checks

| Figure | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 83.33 MHz | 90.96 | 89.92 | 85.16 | 86.45 |
| clk_core | 125 MHz | 143.68 | 157.85 | 132.45 | 143.29 |
| clk_sram | 125 MHz | 185.94 | 200.72 | 194.89 | 177.24 |
| clk_hrx | 125 MHz | 159.69 | 125.06 | 134.59 | 156.18 |
| clk_htx | 125 MHz | 144.34 | 148.70 | 146.74 | 141.94 |
| clk_rx[0..3] | 125 MHz | 165.13 to 189.29 | 165.23 to 193.12 | 164.69 to 184.50 | 164.42 to 193.42 |
| Hold | 0 violations | 0, worst 359 ps | 0, worst 263 ps | 0, worst 317 ps | 0, worst 317 ps |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 |
| Region check | pass | pass | pass | pass | pass |
| Cells moved by the region repair | | 58 | 45 | 66 | 48 |

    check_hold: 86747 cells, 225062 checked endpoints, 0 hold violations
    check_crossings: 0 endpoints over their bound, 0 clock pairs without a frequency
    release_gate: committed seed 1 passes, 3 other seeds pass (2, 3, 4); gate met

The worst clk_engine path of seeds 1 and 4 runs inside port 1, from the initiator's stream busy flag at the left edge (x = 6 to 8) to its job register at x = 30 and 31, with 9.34 and 9.91 ns of routing against 1.66 ns of logic, the path that limited seed 3 of the release run. On seed 3 it runs along the same path (10.09 ns of routing), and on seed 2 inside port 2's initiator, from pick_valid at (122, 38) to the job register at (86, 43), with 9.47 ns of routing. Seed 2 meets clk_hrx at 125.06 MHz, 0.05 % above its target, against 137.01 to 145.88 MHz on the seeds of the release run, so a host link receive path has almost no margin on that seed. Its worst path runs from the receive training's raw_q at (4, 33) to its index_position enable at (39, 84), with 6.52 ns of routing against 1.48 ns of logic. The placement of seed 1 is runs/floorplan-registers-placement.png.

## Not done

- `make release` was not run with this floorplan, so the simulations and the bitstream of this tree rest on the release run of c8d0f59, whose netlist is the same.
- The runs did not write the text configuration, so ecppack was not run on them.
- Seed 3 keeps 2.2 % of margin on clk_engine and seed 2 0.05 % on clk_hrx, so a small change of the netlist can tip a seed over. No seed beyond the first four was run.
- The placer's estimates and the congestion of these placements were not compared with the release run's, so how much of the gain comes from the register region and how much from the chance of the seeds is not separated beyond the iteration counts above.
