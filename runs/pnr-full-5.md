# Whole device: where the overuse comes from

The netlist of `make synth` on commit 201009e was placed and routed with the settings of `make pnr` (static placer, the regions of constraints/floorplan.py, router2 with its alternate weights, seed 1) and with `--router2-heatmap`, and a series of runs on the same netlist each changed one thing that the heat maps pointed to. The netlist is that of fe7907e, since the commits between changed only testbenches and documents.

| Resource | Yosys | nextpnr |
|---|---|---|
| LUT4 | 30,523 | |
| CCU2C | 3,006 | |
| TRELLIS_DPR16X4 | 903 | 903 TRELLIS_RAMW |
| TRELLIS_COMB | | 43,965 of 83,640 (52 %) |
| TRELLIS_FF | 32,094 | 31,959 of 83,640 (38 %) |
| DP16KD | 190 | 190 of 208 (91 %) |

The netlist of 2b65094 (the cache's restart epoch) packs to 44,126 TRELLIS_COMB, 32,025 TRELLIS_FF and 906 TRELLIS_RAMW. runs/pnr-full-5-placement.png is its placement with the settings of `make pnr`, from a `--no-route` run: the cache (red) along the top, the initiators (orange) and MACs (cyan) in bands below it, the registers (brown) in the middle, and the replay buffers (purple), work queues (green) and host link (blue) toward the bottom. On this netlist the same seed gave placer estimates of 63.26 MHz for clk_engine, 64.18 MHz for clk_core, 109.13 MHz for clk_hrx and 116.05 MHz for clk_rx[1], so the estimates move by more than 10 MHz between two netlists that differ by 135 LUT4s.

## Routing with the committed settings

Placement took about 4 minutes and routing about 45 s an iteration. The placer's estimates were 52.04 MHz for clk_engine (83.33 MHz target) and 91.48 MHz for clk_core (125 MHz), and every other clock was above its target. Router2 levelled off after about 60 iterations and stood at 14,711 at iteration 103:

| Iteration | 1 | 10 | 20 | 30 | 40 | 50 | 60 | 70 | 80 | 90 |
|---|---|---|---|---|---|---|---|---|---|---|
| Overused nodes | 43,383 | 19,651 | 16,441 | 15,713 | 15,549 | 15,351 | 14,732 | 15,001 | 14,902 | 14,555 |

The lowest figure was 14,414 at iteration 83. At iteration 103 the overused wires were the tiles' local wires (3,764), short vertical wires (V02, 2,938), six-tile wires (H06 2,358, V06 1,117), two-tile horizontal wires (H02, 2,025) and the other short wires (2,509), and at iteration 38 they covered one block of the die from x = 20 to 100 and y = 12 to 60 almost evenly. Below y = 64 there is almost none.

By net, a quarter of the overuse at iteration 13 was on nets of the cache's pipeline (9,210 of 37,238 node uses) and another 22 % on the initiators' own logic, then the registers (9 %) and the MACs (8.7 %). An estimate of the routing demand from the placement (each net's bounding box weighted by the square root of its fanout and shared over the box) puts 61.5 % of the die's demand inside that block. Of the demand inside it, 40.5 % is on nets between units, 19.4 % inside the cache, 18.2 % inside the initiators, 8.4 % inside the registers and 6.5 % inside the MACs. The cache's client interface alone is a fifth of it: the result broadcast res_ctx 12.3 %, the client arguments op_args 7.4 %, op_target 1.1 % and res_aux 1.1 %, followed by the register write data (2.8 %) and the received payload toward the target engines (2.1 %).

## Runs that changed one thing

Each line is the same netlist and seed with one change, compared with the committed settings at the same iteration:

| Change | Reason | Result |
|---|---|---|
| Reference clock constrained at 62.5 MHz, every PLL clock halved | Whether timing pressure keeps critical nets from detouring | The same placement and the same overuse at every iteration to 16 (clk_engine estimate 52.04 MHz, passing 41.67) |
| Heap placer with `--no-tmdriv` | The same, for both placement and routing | 22,424 at iteration 8 against 20,596, clk_engine estimate 33.13 MHz |
| `--disable-router-lutperm` | A third of the overuse is on the tiles' local wires, where LUT input permutation adds pseudo-pips | 26,536 at iteration 11 against 19,076 |
| The registers unit in a region at the bottom centre (36, 60)–(90, 94) | The registers sit in the middle of the hot block and the bottom third is quiet | 17,082 at iteration 20 against 16,441, clk_engine estimate 43.38 MHz |
| The same, and the target engines kept below y = 48 | As above | 18,864 at iteration 18 against 16,944, clk_engine estimate 45.61 MHz |
| Yosys without `-nowidelut` (3,124 PFUMX, 279 L6MUX21) | Mux trees inside a slice need no routed arcs | 25,920 at iteration 7 against 21,366, with the committed regions and with the rule below alike |
| The cache's pipeline in the middle of the die, its SRAM side at the top, one quadrant per port (heap placer) | Clients on every side of the hub instead of below it | 39,089 at iteration 4 against 26,512 |

A last run tried the RTL. Each port took the cache's result bus (res_valid, status, flags, aux and res_ctx) through a register of its own in rnic_top, so the broadcast has five sinks instead of nine and the initiator and target engine of a port read a local copy one cycle later. On a copy of 2b65094 with that change, `make tb-smoke` passed (11 passed, 0 failed, first latency probe 1,820.9 ns against 1,804.9). Placed and routed with the committed settings it stood at 18,118 overused nodes at iteration 13, against 18,203 for the unchanged netlist of 2b65094, so the change was not kept.

With the static placer the last layout did not legalise: with the pipeline's region at x = 30 to 96 the 34 cache EBRs did not fit in row 46 (RAM overlap stayed at 14.5 %), and with x = 16 to 110 the logic overlap stayed at 44.5 % after 1,900 iterations.

## Region changes and the legaliser

In earlier runs, shrinking the cache's region (y = 2 to 30 instead of 34) or moving the port regions down to y = 34 left the static placer in "Strict legalising 50749 cells" for over 35 minutes. The packer places a flop in the slice of the LUT that drives it, and a flop's name often comes from another unit's net than its LUT's, so such a pair can be constrained to two regions that barely overlap. A region script that gives each flop the region of the LUT that drives its D input placed the ports-from-row-34 layout in 193 s of SA refinement, while the same layout with the committed rule was still in strict legalisation after 25 minutes and was stopped. The register and target layouts above used the new rule.

The rule also routes better with the committed regions. On the netlist of 2b65094, with the settings of `make pnr` otherwise:

| Seed | Overused nodes at iteration 20, name rule | With the flop rule | Last seen, name rule | Last seen, flop rule |
|---|---|---|---|---|
| 1 | 16,758 | 12,468 | 15,848 at iteration 42 | 11,015 at iteration 65 |
| 2 | 15,659 | 16,699 | 15,176 at iteration 27 | 16,350 at iteration 24 |
| 3 | 20,373 | 14,206 | 20,225 at iteration 21 | 13,337 at iteration 30 |

About 300 flops change region under the rule (counted on the Yosys netlist, flops fed by a LUT4): 204 port flops fed by LUTs named after top-level nets or the clock supervision, which become unconstrained, 40 port flops fed by LUTs named in the cache, 34 fed by LUTs that Yosys shares between a left and a right port, and 28 flops of the cache, the registers and the work queues fed by LUTs named in a port or in the cache. constraints/floorplan.py now applies it. A run of the committed script reproduced the seed 1 run above exactly (the same placer estimates, clk_engine 58.46 MHz and clk_core 84.75 MHz, and the same overuse at each of its first six iterations), so `make pnr` places as the flop-rule runs did.

## Cause and what follows

Neither timing pressure, placement density, LUT permutation, wide LUTs nor moving units changes the picture: the upper middle of the die, where the cache's pipeline and client buses meet the engine logic of the four ports, needs a few per cent more wire than it has, and every layout that spreads the clients further from the cache adds more wire than it frees. The next step is in the RTL: fewer wires in the cache's client interface (the 256-bit result broadcast to nine clients and the per-client argument buses) and in the initiators' own logic.

Router1 on the placement of the flop rule then routed the whole device in 1,754 s (runs/pnr-full-6.md), so router2's level is not the limit of this placement, and `make pnr` now uses router1.

## Not checked

No run routed, so there is no routed timing, hold, crossing or bitstream figure of the whole device. The heat maps and the demand estimate were read for the committed settings only.
