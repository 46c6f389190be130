# Whole device on every release seed

`make synth` and `make -j4 pnr-seeds` were run on the tree of commit d7b7b32, whose RTL is that of b94db63 (the initiator drops its operation priority a cycle after the request) and holds the MAC control-frame queue, the held acks, the registered unit boundaries and the reset replicas. The four seeds ran side by side with the committed floorplan (cache and port-pair regions), the static placer and router1, beside other simulation and CI runs on the same machine.

    seed 1: Info: Max frequency for clock        '$glbnet$clk_engine': 92.95 MHz (PASS at 83.33 MHz)
    seed 3: Info: Max frequency for clock        '$glbnet$clk_engine': 95.09 MHz (PASS at 83.33 MHz)
    seed 4: Info: Max frequency for clock        '$glbnet$clk_engine': 89.13 MHz (PASS at 83.33 MHz)
    release_gate: committed seed 3 passes, 2 other seeds pass (1, 4); gate met

The gate line is from a run with seed 3 named as the committed one while seed 2 was still routing. The committed seed stays 1, which passes as well.

| Clock | Target | Run 7, seed 1 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 83.33 | 82.02 | 92.95 | 95.09 | 89.13 |
| clk_core | 125 | 149.08 | 142.45 | 146.16 | 152.70 |
| clk_sram | 125 | 169.58 | 167.00 | 178.19 | 184.54 |
| clk_hrx | 125 | 141.40 | 141.40 | 141.02 | 142.21 |
| clk_htx | 125 | 141.88 | 138.27 | 147.43 | 147.99 |
| clk_rx[0..3] | 125 | 171.44 to 190.15 | 154.11 to 183.99 | 149.37 to 188.71 | 163.48 to 192.68 |
| Router1 time | | 2,578 s | 5,931 s | 4,416 s | 5,705 s |

Every seed that finished meets every clock. The device holds 48,383 TRELLIS_COMB (57 %), 35,806 TRELLIS_FF, 1,226 TRELLIS_RAMW and 190 of 208 DP16KD.

Hold: 0 violations on 224,206 endpoints on each of seeds 1, 3 and 4, worst slack 317 ps (seeds 1 and 3) and 332 ps (seed 4). Crossings: 26 clock pairs on each seed, none over its bound. The routed check finds every driven net routed and 9 buffers on globals.

The worst clk_engine path of seeds 1 and 4 runs from the cache's line_target through the same-target issue tests to the reset input of an initiator's op_valid (10.76 and 11.22 ns, about 80 % of it routing), the sibling of the op_prio path that decided run 7. On seed 3 it runs from a MAC's receive header through the initiator's frame service into its job flop (10.52 ns).

Router1 took 1.7 to 2.3 times as long as in run 7, with four seeds, the long cases and a fresh-clone CI run on the machine at once.

The placement picture of seed 1 is runs/pnr-full-8-placement.png.

## Not checked

Seed 2 was still routing when this record was written. No bitstream was made from these runs; the release run makes it from a fresh clone.
