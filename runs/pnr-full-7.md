# Whole device after the unit-boundary pipelining

The netlist of `make synth` on commit 6cecc4b was placed and routed with the committed regions (cache and the two port pairs, constraints/floorplan.py of b51db13), the static placer and router1, on seed 1, with nextpnr run by hand into a scratch folder. The tree holds the reset replicas and the synchronous SRAM-side reset copy, the registered outputs and skid buffers of the work queues, the registered host-link receive buffer and control-beat decisions, the registered register-file and record boundaries, the replay buffer's registered inputs, and the held-ack queues of row M7. The MAC control queue came later and is not in this netlist.

    ERROR: Max frequency for clock        '$glbnet$clk_engine': 82.02 MHz (FAIL at 83.33 MHz)
    Info: Max frequency for clock          '$glbnet$clk_core': 149.08 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$host_link.clk_hrx': 141.40 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$host_link.clk_htx': 141.88 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                  'clk_sram': 169.58 MHz (PASS at 125.00 MHz)
    Info:         TRELLIS_COMB:   46547/  83640    55%
    Info:           TRELLIS_FF:   35006/  83640    41%
    Info: Router1 time 2578.21s

| Clock | Target | pnr-full-6, seed 1 | This run, seed 1 |
|---|---|---|---|
| clk_engine | 83.33 | 63.36 | 82.02 |
| clk_core | 125 | 135.85 | 149.08 |
| clk_sram | 125 | 178.48 | 169.58 |
| clk_hrx | 125 | 126.10 | 141.40 |
| clk_htx | 125 | 140.73 | 141.88 |
| clk_rx[0..3] | 125 | 137.84 to 170.77 | 171.44 to 190.15 |

The setup scan of the SDF found 1 of 177,596 clk_engine endpoints failing at 12 ns, against 1,396 of 158,496 before: the reset input of ports[3].initiator.op_prio, 192 ps late. The path starts at the cache's re_target, passes the same-target tests of its issue decision (re_issue, fill_issue, client_issue) to op_ready, and reaches the initiator's priority flop, which op_ready cleared, through 2.22 ns and 1.67 ns of routing. The cache reads op_prio only with op_valid or at acceptance, so the initiator now drops it in the cycle after op_valid falls and op_ready no longer reaches it.

Hold: 0 violations on 214,294 endpoints (worst slack 359 ps). Crossings: 2,624 capturing endpoints in 26 clock pairs, none over its bound. Every pair is in the specification's crossing table, two of them (the engine reset into the receive status handshake and the receive reset while RXC is missing) only after this run. The check itself gave the SRAM pairs a bound of 12 ns, because the SDF names clk_sram by its buffer (clocks.sram_buffer) and the bound fell back to the one clock it knew. It now maps that name and fails a pair with an unknown clock. Without the mapping it reported 2 pairs without a frequency and failed, and with it the SRAM pairs are bounded at 8 ns (worst 3,805 ps).

## Regions for the host link, work queues and registers

We tried regions for the host receive side at the left pins (2, 30) to (34, 94), the transmit side at the right pins (92, 24) to (124, 94), and the work queues and registers in the middle. With all three on the netlist of 0d9e418, router1 still had 44,343 arcs to route after 1,758 s. With the host regions only, on the netlist of 6cecc4b, it had 69,057 left after 1,096 s against 47,886 after 1,071 s for the committed regions, and the placer's estimates of clk_htx and clk_core fell to 84.94 and 93.77 MHz from 100.13 and 121.20. Those runs were stopped. The committed floorplan keeps the cache and port regions only (doc/floorplan.rst).

## Not checked

The run used the scratch netlist and floorplan copies, not `make pnr`, and only seed 1. No bitstream was made from it.
