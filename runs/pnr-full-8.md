# Whole device on every release seed

`make synth` and `make -j4 pnr-seeds` were run on the tree of commit d7b7b32, whose RTL is that of b94db63 (the initiator drops its operation priority a cycle after the request) and holds the MAC control-frame queue, the held acks, the registered unit boundaries and the reset replicas. The four seeds ran side by side with the committed floorplan (cache and port-pair regions), the static placer and router1, beside other simulation and CI runs on the same machine.

    seed 1: Info: Max frequency for clock        '$glbnet$clk_engine': 92.95 MHz (PASS at 83.33 MHz)
    seed 3: Info: Max frequency for clock        '$glbnet$clk_engine': 95.09 MHz (PASS at 83.33 MHz)
    seed 4: Info: Max frequency for clock        '$glbnet$clk_engine': 89.13 MHz (PASS at 83.33 MHz)
    seed 2: Info: Max frequency for clock        '$glbnet$clk_engine': 94.67 MHz (PASS at 83.33 MHz)
    release_gate: committed seed 1 passes, 3 other seeds pass (2, 3, 4); gate met

The gate was first run while seed 2 was still routing, with seed 3 named as the committed one, and passed on seeds 3, 1 and 4. The line above is from the run on all four seeds with the committed seed 1.

| Clock | Target | Run 7, seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_engine | 83.33 | 82.02 | 92.95 | 94.67 | 95.09 | 89.13 |
| clk_core | 125 | 149.08 | 142.45 | 156.25 | 146.16 | 152.70 |
| clk_sram | 125 | 169.58 | 167.00 | 169.81 | 178.19 | 184.54 |
| clk_hrx | 125 | 141.40 | 141.40 | 131.54 | 141.02 | 142.21 |
| clk_htx | 125 | 141.88 | 138.27 | 151.72 | 147.43 | 147.99 |
| clk_rx[0..3] | 125 | 171.44 to 190.15 | 154.11 to 183.99 | 143.78 to 197.43 | 149.37 to 188.71 | 163.48 to 192.68 |
| Router1 time | | 2,578 s | 5,931 s | 9,482 s | 4,416 s | 5,705 s |

Every seed meets every clock. The device holds 48,383 TRELLIS_COMB (57 %), 35,806 TRELLIS_FF, 1,226 TRELLIS_RAMW and 190 of 208 DP16KD.

Hold: 0 violations on 224,206 endpoints on each seed, worst slack 317 ps (seeds 1 and 3), 332 ps (seed 4) and 359 ps (seed 2). Crossings: 26 clock pairs on each seed, none over its bound. The routed check finds every driven net routed and 9 buffers on globals.

The worst clk_engine path of seeds 1 and 4 runs from the cache's line_target through the same-target issue tests to the reset input of an initiator's op_valid (10.76 and 11.22 ns, about 80 % of it routing), the sibling of the op_prio path that decided run 7. On seed 3 it runs from a MAC's receive header through the initiator's frame service into its job flop (10.52 ns), and on seed 2 from a cache data-way EBR (4.10 ns clock to output) through the syndrome into e_syndrome (10.56 ns).

Router1 took 1.7 to 3.7 times as long as in run 7, with four seeds, the long cases and fresh-clone CI and release runs on the machine at once. `make bit` packs the bitstream of seed 1.

The placement picture of seed 1 is runs/pnr-full-8-placement.png.

## Not checked

The runs were made on the integration tree. The bitstream was packed but not loaded into a device.
