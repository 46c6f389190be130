# Release 1.1

`make release` was run on commit fa91023, from a fresh clone with build/ empty and an empty HOME, on one machine of 15 cores. It took 140 minutes 9 seconds, with four place-and-route seeds, CI and the simulation chains side by side, and every step passed.

    release_gate: committed seed 1 passes, 3 other seeds pass (2, 3, 4); gate met
    13 passed, 0 failed

| Step | Result | Time |
|---|---|---|
| tools | pass | 0 s |
| synth | pass | 402 s |
| ci | pass, 23 passed, 0 failed | 1,301 s |
| tb-top | pass | 0 s (built by CI's smoke run) |
| tb-long | pass, 47 passed, 0 failed | 355 s |
| rates | pass, 5 of 5 cases ran, 0 with a missed figure | 1,160 s |
| coverage | pass, 96.4 % of 4,444 lines (target 90 %) | 801 s |
| gate-sim | pass, 13 passed, 0 failed, every smoke case with the same check results on the netlist and the RTL | 4,358 s |
| fourstate | pass, 110 passed, 0 failed | 47 s |
| model | pass, five protocol runs and three pipeline runs | 550 s |
| pnr-seeds (nextpnr exit 0 on seeds 1 to 4; routed, timing, hold, crossing and region checks on each; release gate) | pass | router1 5,541, 4,881, 4,050 and 6,946 s on seeds 1 to 4 |
| placement | pass, 5 s | |
| bit | pass, 5 s | |

## Figures against their targets

| Figure | Target | Release run | Result |
|---|---|---|---|
| clk_engine, seeds 1 (committed), 2, 3, 4 | 83.33 MHz | 92.68, 89.68, 93.31, 92.85 | met |
| clk_core | 125 MHz | 155.23, 140.59, 146.69, 131.65 | met |
| clk_sram | 125 MHz | 184.09, 184.95, 173.70, 188.25 | met |
| clk_hrx | 125 MHz | 142.69, 131.91, 142.82, 147.10 | met |
| clk_htx | 125 MHz | 148.81, 146.95, 142.27, 147.23 | met |
| clk_rx[0..3] | 125 MHz | 165.67 to 191.90, 168.07 to 199.28, 156.49 to 200.96, 152.35 to 178.28 | met |
| Hold | 0 violations | 0 violations on 224,494 endpoints on each seed, worst slack 317 ps | met |
| Clock crossings | every pair listed and under its bound | 2,696 capturing endpoints in 26 clock pairs on each seed, 0 over the bound | met |
| Cells outside their regions | 0 besides the user-bound SRAM pads | 0 on each seed, 72 user-bound SRAM pad cells listed | met |
| Data frames each way per port, 256-byte messages | ≥ 286.7 k/s | 286.7 k/s (hit and all-miss) | met |
| Payload each way per port, 256-byte messages | ≥ 0.587 Gb/s | 0.587 Gb/s | met |
| Context operations | ≥ 3.44 M/s | 3.441 and 3.440 M/s | met |
| Largest ack round trip | ≤ 42 µs | 11.6 and 14.3 µs | met |
| Host link toward the NIC, toward the controller, case 1 | ≤ 57 %, ≤ 70 % | 57 %, 69 % | met |
| SRAM, all-miss case, command and turnaround cycles | ≤ 49.5 % | 45.5 % | met |
| SRAM, all-miss case, busy at the pins | ≤ 55.0 % | 52.5 % | met |
| Payload of 16 KB messages, sending and receiving | ≥ 0.933 Gb/s a port | 0.933 and 0.933 Gb/s | met |
| Host link, 16 KB messages | ≤ 80 % toward the NIC, ≤ 92 % toward the controller | 80 %, 91 % | met |
| Frames dropped or lost, retransmits | 0 | 0 | met |
| 2 µs latency, idle port, three ports loaded | ≤ 2,000 ns | 1,828.3, 1,852.7, 1,957.2 ns | met |
| Miss queue, largest occupancy and overflow | ≤ 12, 0 | 5, 0 | met |
| Murphi runs | each under 300 s, no error | 0.06 to 156.13 s, up to 4,729,308 states (protocol_net_pass2) | met |
| Line coverage | ≥ 90 % | 96.4 % | met |
| Bitstream | packs | 1,609,457 bytes from seed 1 | met |

The netlist has 32,280 LUT4, 3,264 CCU2C and 35,947 flip-flops (32,235, 3,261 and 35,806 in release 1.0), and seed 1 uses 48,440 of 83,640 logic cells and 190 of 208 EBRs. The worst clk_engine path of seed 1 is the initiator's window test, the path that misses out of context (runs/ini-ooc.md), from e_sent through the carry chain of window_room into rows_sendable:

```
Info: Max frequency for clock        '$glbnet$clk_engine': 92.68 MHz (PASS at 83.33 MHz)
Info:   clk-to-q  0.40  0.40 Source ports[2].initiator.e_sent_TRELLIS_FF_Q.Q
Info:                          Sink ports[2].initiator.rows_sendable_TRELLIS_FF_Q.DI
Info: 2.97 ns logic, 7.82 ns routing
```

The region repair moved 29, 22, 48 and 25 cells on seeds 1 to 4 (one on seed 4 by trading places): 117 LUTs, four flops and three EBRs in all, single cells of the kind runs/floorplan-escape.md describes. Two replay-buffer RAMs of port 2, each two tiles left of ports_right, had no free EBR site nearer than row 82 and were moved 40 and 47 tiles (seeds 1 and 2). clk_engine still has 7.6 % margin on the slower of the two. The placement of seed 1 is runs/release-1.1-placement.png.

## Changes since release 1.0

- hl_rx_link drops a copy of the packet it has just taken that arrives in its check cycle, where it sent a NAK (review row R16, 4fc38c9).
- The initiator takes a timer expiry and a waiting ack or reject in turn, and the timer scan holds while an expiry waits, which gives RETX_TIMEOUT a bound under load (R17, 7d98d6c).
- The initiator's target lookup ends in a full in-flight table, where an ack for an unknown target hung it (R18, 9d80889).
- ctx_pipe.v declares a loop variable in each always block, which removes Yosys's conflicting-driver warnings (f8008b1).
- The region repair and the region check are in the flow and the release gate (81fedd5, 575bd8f, runs/pnr-regions.md).
- The rates testbench counts SRAM turnarounds, the specification gives the SRAM figure at the pins, and a missed figure fails the rates step (2ba1800, 9a5e8e6, 0e0a403, runs/rates-3.md).
- New unit cases fail on the earlier RTL or on planted copies: host-link copies after one to six gap beats, an expiry under back-to-back acks, one record write per accepted block in the target engine, and the steady-state snapshot lag of the registers.

All rates figures equal those of release 1.0, the SRAM rows aside, whose command row is new. The RTL changes touch none of the paths the rates depend on.

## Not checked

The initiator's full-table case (64640c9) came after fa91023 and is not in this run. `.ci/run` on 60f6e42, which holds it, ended `23 passed, 0 failed` in 35 minutes beside this run. The hand-off documents were not read again against the routed seeds of this run, only the region check was run on them. The seeded Murphi faults and findings are not part of `make release` (they ran on 1c093c4 and fa70a6d). The bitstream was not loaded into a device, and no board was measured. The gate-level run uses a netlist with SCRUB_CONTEXTS at 256 (runs/gate-smoke.md).
