# Whole device at 52 % of the logic cells, with placement regions

The netlist of commit 9a5168f (the area changes of 60e76dd and 9a5168f) was synthesized with the commands of `make synth` and placed and routed with the frozen pin file. Six runs went side by side: router1 on seeds 1, 2 and 3 with the placement regions of constraints/floorplan.py, router1 on seeds 1 and 3 without them, and router2 with its alternate weights on seed 3 with the regions. A seventh run repeated the last one with `--router2-heatmap`. `make ci` and the long cases ran on the same machine for the first half hour.

| Resource | 9584e71 (runs/pnr-full-3.md) | 9a5168f |
|---|---|---|
| LUT4-equivalents, Yosys, flat | 53,131 | 40,252 |
| TRELLIS_COMB | 58,095 (69 %) | 44,070 (52 %) |
| TRELLIS_FF | 36,120 | 31,959 |
| TRELLIS_RAMW | 1,399 | 903 |
| DP16KD | 177 (85 %) | 190 (91 %) |

The design is now below the requirements' estimate of about 51,000 LUTs, and no run has routed it.

## Placement

The placer's estimates before routing, in MHz:

| Clock | Target | Seed 1 | Seed 3 | Seed 1, regions | Seed 2, regions | Seed 3, regions |
|---|---|---|---|---|---|---|
| clk_engine | 83.33 | 53.60 | 52.78 | 56.46 | 63.36 | 60.64 |
| clk_core | 125 | 88.96 | 82.16 | 85.20 | 62.93 | 78.56 |
| clk_hrx | 125 | 97.93 | 89.76 | 106.39 | 101.64 | 106.33 |
| clk_sram | 125 | 139.06 | 130.09 | 123.05 | 121.29 | 121.76 |
| slowest clk_rx | 125 | 89.12 | 75.37 | 146.65 | 109.73 | 114.40 |

The regions keep each port's receive logic beside its PHY and raise the clk_engine estimate by 3 to 10 MHz. runs/pnr-full-4-placement.png is seed 3 with the regions: the cache in the top band, the initiators (orange) and MACs (cyan) in two wide bands below it, and the replay buffers, work queues and host link toward the bottom.

## Routing

Router2 with the regions, seed 3:

| Iteration | 1 | 5 | 10 | 15 | 20 | 25 | 29 |
|---|---|---|---|---|---|---|---|
| Overused nodes | 45,218 | 27,893 | 23,050 | 21,259 | 20,537 | 19,935 | 19,549 |

Router1's arcs still to route, about 49 minutes (2,930 to 3,030 s) into routing:

| Run | Arcs routed | Remaining |
|---|---|---|
| Seed 1, regions | 373,000 | 57,778 |
| Seed 2, regions | 384,000 | 61,107 |
| Seed 3, regions | 403,000 | 58,596 |
| Seed 1 | 323,000 | 103,218 |
| Seed 3 | 299,000 | 110,617 |

Router1 took 480 s to bring seed 1 with regions from 120,708 to 86,877 remaining arcs and the next 1,900 s to reach 57,778, so it is levelling off as router2 does. The regions helped both routers, as they did on the netlist of 60e76dd, where router2 on seed 3 stood at 20,485 overused nodes at iteration 15 with them and at 29,956 without.

Later figures of the same runs: router1 with the regions stood at 31,190 (seed 3), 31,048 (seed 1) and 40,842 (seed 2) remaining arcs after 6,800 s, against 31,792, 33,425 and 40,990 about 600 s earlier, so it has stopped converging. Router2 on seed 3 with the regions stood at 19,104 overused nodes at iteration 49. A run with the heap placer (`--placer heap --placer-heap-beta 0.6`, the regions, seed 3, router2 with the alternate weights) reached 18,058 overused nodes at iteration 20 and 16,882 at iteration 24, a little lower than the static placer, with a clk_engine estimate of 52.10 MHz. A run with beta 0.7 gave the same figures at iteration 20.

## Where the overuse is

The heat map of iteration 1 puts 9.7 % of the overuse in the top 18 rows, 62 % in rows 18 to 51 and under 7 % below row 75. The two block RAM rows at y = 22 and y = 46, where every one of the 52 sites is in use, have the most overuse per row (1,603 and 1,536 against 1,265 between them and 455 near the third full row at y = 70). By wire type, about half of the overused wires are the tiles' local input wires (17,026 wires bound twice), and most of the rest are the short and medium wires (V02 8,146, H06 6,762, H01 2,899, H00 2,441, V01 2,332). No block RAM, I/O or global wire is overused.

## Cause and what follows

On seed 3 at iteration 15, router2 stood at 22,645 overused nodes on the netlist of 9584e71 without regions, at 29,956 on the netlist of 60e76dd without regions and at 21,259 on this netlist with them. A quarter less logic did not bring the overuse down, so the size of the design is not the main cause. The overuse gathers where the logic that feeds the full block RAM rows and the context cache's wide buses pack the tiles' inputs, in the upper half of the die. The next runs try a lower placement density in that band and block RAM placement that leaves room in rows 22 and 46 (190 of 208 EBRs are used, so the replay buffers can move to the lower rows).

## Not checked

No run routed, so there is no routed timing, hold, crossing or bitstream figure of the whole device. The router1, router2 and heap placer runs were still going when this record was last updated.
