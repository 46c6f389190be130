# Whole device with every clock on a global

The netlist of `make synth` on commit 9584e71 was placed and routed with the frozen pin file and `make -j4 pnr-seeds` (static placer, router2 with its alternate weights, seeds 1 to 4 side by side). It is the first whole-device netlist with clk_engine on the global network, the per-unit engine reset flops and the smaller MAC.

In the runs of runs/pnr-full-1.md and runs/pnr-full-2.md clk_engine was routed in the fabric. nextpnr 0.11.1 hands out the eight fabric-capable globals in the order it routes the clocks, a clock that drives block RAM counts as fabric, and clk_sram took the last of them. clk_sram now has its own DCCA, which nextpnr routes after its own buffers, so it takes global 8, and flow/check_routed.py fails a run in which any DCCA output is not on a global.

| Resource | Yosys | nextpnr |
|---|---|---|
| LUT4 | 41,185 | |
| CCU2C | 3,175 | |
| TRELLIS_DPR16X4 | 1,399 | 1,399 TRELLIS_RAMW |
| LUT4-equivalents (LUT4 + 2 CCU2C + 4 DPR16X4) | 53,131 flat, 54,944 with `-noflatten` | |
| TRELLIS_COMB | | 58,095 of 83,640 (69 %) |
| TRELLIS_FF | 36,255 | 36,120 of 83,640 (43 %) |
| DP16KD | 177 | 177 of 208 (85 %) |

Against the 65,734 TRELLIS_COMB of runs/pnr-full-2.md, the design is 7,600 cells smaller, mostly from the MAC.

## Placement

The placer's estimates of the slowest clocks, before routing:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 83.33 MHz | 48.48 | 51.86 | 47.20 | 47.62 |
| clk_core | 125 MHz | 85.65 | 87.67 | 81.84 | 85.20 |
| clk_hrx | 125 MHz | 76.19 | 88.05 | 78.03 | 92.33 |
| clk_htx | 125 MHz | 159.57 | 118.61 | 127.21 | 128.30 |
| clk_sram | 125 MHz | 115.06 | 113.44 | 128.12 | 130.94 |

The SA refinement after the static placer took 722 to 1,207 s with three to seven other jobs on the machine. runs/pnr-full-3-placement.png is seed 1, drawn by flow/plot_placement.py from a `--no-route` run of the same netlist and seed. Every region of the die holds 5 to 7 logic cells of 8 per tile, so the placer spread the design evenly and left no quiet area.

## Routing

No seed routed. Router2's overused nodes fell for about fifteen iterations and then levelled off, at about 3.5 minutes an iteration:

| Seed | Iteration 1 | Iteration 10 | Iteration 15 | Last seen |
|---|---|---|---|---|
| 1 | 55,003 | 31,512 | 30,621 | stopped at 15 |
| 2 | 54,289 | 29,005 | 27,409 | stopped at 15 |
| 3 | 52,711 | 24,385 | 22,645 | 21,951 at 26 |
| 4 | 53,799 | 28,218 | 25,597 | 25,328 at 20 |

A run of seed 3 with `--router2-heatmap` gave overuse by position and by net at iteration 11 (50,010 overused node counts in all). A third of it sits in the centre ninth of the die (x 42 to 84, y 32 to 64) and another 43 % in the ninths beside it and above it, where the context cache and the engine logic of all four ports meet. The bottom third of the die holds under 10 %. By net, the cache's interface leads: the 256-bit result broadcast res_ctx (3,281), the client arguments op_args (1,996), then received payload toward the target engines (1,197), the cache's two data RAM outputs (2,175 together), the register write data (959) and the cache's argument and line selects.

An estimate of the routing demand of the placed netlist (each net's bounding box weighted by the square root of its fanout) gives the same picture and shares it out by unit: the four initiators 22 %, the context cache 18 %, the MACs 9 %, the host link 6 %, the target engines 6 %, the registers 5 % and the cache's result bus alone 5 %.

## Other settings tried

- Yosys without `-nowidelut` (PFU muxes allowed) gave 56,947 LUT4s after packing against 55,929, so the flow keeps `-nowidelut`.

## Cause and what follows

The die is filled evenly at about 70 % of its logic cells, and the centre, where the cache's wide result and argument buses meet the four ports' initiators and target engines, needs more wire than it has. The design is still above the requirements' estimate of about 51,000 LUTs, and the cache (12,468 LUT4-equivalents with `-noflatten`), the host link (5,523) and the initiators (3,954 each) are the units furthest above their estimates of 4,500, 2,800 and 3,400. Their reduction comes next, and the whole device is placed and routed again after it.

## Not checked

No run routed, so there is no routed timing, hold, crossing or bitstream figure of the whole device.
