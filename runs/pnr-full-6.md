# Whole device routed

The netlist of `make synth` on commit 2b65094, whose RTL is unchanged since, was placed and routed with the frozen pin file, the regions of constraints/floorplan.py with the flop rule of runs/pnr-full-5.md, the static placer and router1, on seed 1. It is the first run that routes the whole device. `make pnr` now uses router1 and gives the same result.

    Info: Routing complete.
    Info: Max frequency for clock '$glbnet$host_link.clk_htx': 140.73 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$host_link.clk_hrx': 126.10 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock          '$glbnet$clk_core': 135.85 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock        '$glbnet$clk_engine': 63.36 MHz (FAIL at 83.33 MHz)
    Info: Max frequency for clock                  'clk_sram': 178.48 MHz (PASS at 125.00 MHz)

## Utilisation

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 44,126 (52 %) | 83,640 |
| TRELLIS_FF | 32,025 (38 %) | 83,640 |
| TRELLIS_RAMW | 906 | 10,455 |
| DP16KD | 190 (91 %) | 208 |
| IOLOGIC | 70 | 224 |
| SIOLOGIC | 59 | 141 |
| EHXPLLL | 1 | 4 |

## Timing

| Clock | Target | Placer estimate | Routed | Setup | Worst hold slack |
|---|---|---|---|---|---|
| clk_engine | 83.33 MHz | 58.46 MHz | 63.36 MHz | missed | 359 ps |
| clk_core | 125 MHz | 84.75 MHz | 135.85 MHz | met | 317 ps |
| clk_sram | 125 MHz | 138.95 MHz | 178.48 MHz | met | 359 ps |
| clk_hrx | 125 MHz | 102.28 MHz | 126.10 MHz | met, by 0.9 % | 359 ps |
| clk_htx | 125 MHz | 120.21 MHz | 140.73 MHz | met | 359 ps |
| clk_rx[0] to clk_rx[3] | 125 MHz | 142.76 to 177.27 MHz | 137.84 to 170.77 MHz | met | 359 ps each |

Every clock but clk_engine meets its target. Router1's timing-driven passes raised the routed figures above the placer's estimates, by 44 % on clk_core.

`flow/check_hold.py` on the routed SDF found no hold violation on 194,176 endpoints, the worst slack 317 ps (clk_core, at the address of a MAC frame memory). `flow/check_crossings.py` found 2,540 capturing endpoints in 26 clock pairs, none over the bound of one period of the faster clock. The worst is clk_core to clk_engine at 6,533 ps of 8,000 ps, from the clk_core reset synchronizer to a MAC transmit FIFO's reset. `flow/check_routed.py` confirmed that every driven net with loads is routed and the nine clock buffers are on globals. ecppack packed the configuration into a compressed bitstream of 1.5 MB.

## Critical paths

clk_engine, 15.78 ns (6.69 ns logic, 9.09 ns routing):

    clk-to-q  4.26  4.26 Source host_link.core.rx_buffer.block_memory.memory.unchecked.mem.0.0.DOB6
    routing   0.74  5.00 Net hl_rx_data[6] (69,82) -> (69,81)
    ...       ten LUT levels through work_queues.ingress (packet decode, head accept, descriptor word)
    routing   1.83 14.42 Net work_queues.ingress.pend_bad_TRELLIS_FF_Q_DI_LUT4_Z_1_C[1] (66,57) -> (81,73)
    setup     0.27 15.78 Source ports[2].replay.block_table.last_ram.mem.0.0$DPRAM_COMB3.WRE

The path starts at the host link receive buffer's block RAM, read without its output register (4.26 ns clock to output), runs through ten LUT levels of the work queues' packet decode and ends at the write enable of a replay buffer's block table LUT RAM on port 2. It is one path of the work queues' ingress. The cache's per-target loop, which the architecture names as the path that decides closure, is not the worst path of this run.

A setup pass over the routed SDF of seed 1, a longest-path walk written like flow/check_hold.py and run once outside the flow (it gives the same 15.78 ns worst path as nextpnr), counted the clk_engine endpoints that miss:

| Period | 12 ns (83.33 MHz) | 13 ns | 14 ns | 15 ns |
|---|---|---|---|---|
| Endpoints that miss, of 158,496 | 1,396 | 832 | 432 | 170 |

At 12 ns they are in the work queues (reg_master 264, the four descriptor queues 168, ingress 116), the replay buffers' free lists (240) and block tables (192), the registers (MDIO master 130, error log 104, completion collector 28, register file 6), the host link core (128) and the initiators' state (12). None is in the context cache, whose region is constrained, while the host link, work queues and registers are not.

clk_core, 7.36 ns (0.94 ns logic, 6.43 ns routing): the clk_core reset from clocks.core_sync at (105, 39) to port 1's MAC at (9, 75), 5.44 ns of it one net.

clk_hrx, 7.93 ns: the host link's receive header decode into the fresh-start counter's clock enable.

## Place and route time

Packing and placement took 318 s, 184 s of it SA refinement, and router1 1,754 s, 2,072 s in all with other runs on the machine. `make pnr` took 31.7 minutes with its checks. Router1 stood at 46,000 arcs to route after 630 s, 17,600 after 1,140 s and 5,600 after 1,670 s.

runs/pnr-full-6-placement.png is this run: the cache (red) along the top, the initiators (orange) and MACs (cyan) in bands below it, the registers (brown) in the middle, the replay buffers (purple) and work queues (green) toward the bottom, and the host link (blue) on the right and along the bottom edge.

## What failed and why

clk_engine misses its target by 24 %. Its worst path is a logic chain of the work queues' ingress from an unregistered block RAM output, which the work queues' own run could not time, since its ports to the host link and the replay buffers are unconstrained out of context (runs/wq-ooc.md). The next step is a register on the host link receive buffer's output and a split of the ingress decode, then the register master, the MDIO master and the error log, and a region for the host link, work queues and registers. Because setup is not met, nextpnr ends with an error and `make pnr` fails after running every check.

## Other seeds

The same settings route every seed of `make pnr-seeds`. Seed 4 ran with `make build/pnr/seed4/report.json`, and seeds 2 and 3 outside `make` with the same nextpnr command.

| Seed | Router1 time | clk_engine | clk_core | clk_sram | clk_hrx | clk_htx | clk_rx, slowest | Hold violations, worst slack | Crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,754 s | 63.36 | 135.85 | 178.48 | 126.10 | 140.73 | 137.84 | 0, 317 ps | 0 |
| 2 | 3,436 s | 58.67 | 128.82 | 180.34 | 121.08 | 132.87 | 138.81 | 0, 317 ps | 0 |
| 3 | 2,134 s | 63.26 | 114.32 | 171.00 | 130.31 | 135.17 | 140.71 | 0, 317 ps | 0 |
| 4 | 2,447 s | 61.71 | 131.08 | 202.63 | 132.00 | 134.55 | 145.29 | 0, 263 ps | 0 |

Frequencies are in MHz, against 83.33 MHz for clk_engine and 125 MHz for the others. clk_engine misses on every seed, clk_hrx also on seed 2 and clk_core also on seed 3. Every seed routes every net with the nine clock buffers on globals. Seeds 2 to 4 ran alongside seed 1 and other jobs, so their times are not comparable with each other.

## Not checked

Timing is nextpnr's model of the grade-8 part at its one corner. The setup pass over the SDF was run on seed 1 only and is not part of the flow. The bitstream was packed from seed 1 and not loaded on a device.
