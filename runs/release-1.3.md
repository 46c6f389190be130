# Release run on c8d0f59

`make release` was run on commit c8d0f59, from a fresh clone with build/ empty and an empty HOME, on one machine of 15 cores, starting at 23:41. Its RTL is that of f54229a with the initiator's idle-port rule for fill priority (the same change as 7eb80a8, runs/idle-port-priority.md). Debian's rumur was installed first, because a first start on this machine failed its tools step on the missing rumur and was stopped. Every simulation step finished within about 80 minutes, and the rates step failed on one figure, the third latency probe. Seeds 1 (committed) and 3 finished and pass every check, and so does seed 4. Router1 stalled on seed 2, and after 16,598 s with 19,457 arcs left its nextpnr was stopped by hand, so that the run could go on to the gate, the placement picture and the bitstream. The run then ended `12 passed, 1 failed` (the rates step) after 293.5 minutes, with seed 2 counted as failed by the gate (nextpnr exit 143).

| Step | Result | Time |
|---|---|---|
| tools | pass | 1 s |
| synth | pass | 279 s |
| ci | pass, 23 passed, 0 failed | 389 s |
| tb-top | pass | 0 s (built by CI's smoke run) |
| tb-long | pass, 49 passed, 0 failed | 293 s |
| rates | fail, 5 of 5 cases ran, 1 with a missed figure | 776 s |
| coverage | pass, 96.3 % of the RTL's lines (target 90 %) | 579 s |
| gate-sim | pass, 13 passed, 0 failed | 2,483 s |
| fourstate | pass | 20 s |
| model | pass, five protocol runs and three pipeline runs | 336 s |
| nextpnr, seed 1 | exit 0, routed, timing, hold, crossing and region checks pass | router1 8,982 s |
| nextpnr, seed 3 | exit 0, every check passes | router1 4,495 s |
| nextpnr, seed 4 | exit 0, every check passes | router1 10,223 s |
| nextpnr, seed 2 | stopped by hand, 19,457 arcs left after 16,598 s of router1 | |
| pnr-seeds (release gate on seeds 1 to 4) | pass, `committed seed 1 passes, 2 other seeds pass (3, 4); gate met`, seed 2 failed | 123 s |
| placement | pass | 4 s |
| bit | pass, 1,623,431 bytes from seed 1 | 4 s |

## Figures against their targets

| Figure | Target | Release run | Result |
|---|---|---|---|
| Data frames each way per port, 256-byte messages | ≥ 286.7 k/s | 286.7 k/s (hit and all-miss) | met |
| Payload each way per port, 256-byte messages | ≥ 0.587 Gb/s | 0.587 Gb/s | met |
| Context operations | ≥ 3.44 M/s | 3.441 and 3.440 M/s | met |
| Largest ack round trip | ≤ 42 µs | 11.6 and 14.0 µs | met |
| Host link toward the NIC, toward the controller, case 1 | ≤ 57 %, ≤ 70 % | 57 %, 69 % | met |
| SRAM, all-miss case, command and turnaround cycles | ≤ 49.5 % | 45.4 % | met |
| SRAM, all-miss case, busy at the pins | ≤ 55.0 % | 52.7 % | met |
| SRAM turnarounds, counter against the pins | 0 apart | 0 apart in every case, 8,598 in the all-miss window | met |
| Payload of 16 KB messages, sending and receiving | ≥ 0.933 Gb/s a port | 0.933 and 0.933 Gb/s | met |
| Host link, 16 KB messages | ≤ 80 % toward the NIC, ≤ 92 % toward the controller | 80 %, 91 % | met |
| Frames dropped or lost, retransmits | 0 | 0 | met |
| 2 µs latency, idle port, three ports loaded | ≤ 2,000 ns | 1,828.3, 1,836.7, 2,005.1 ns | missed by the third probe |
| Miss queue, largest occupancy and overflow | ≤ 12, 0 | 4, 0 | met |
| Long cases with their reference checks | 0 failed | 49 passed, 0 failed | met |
| Line coverage | ≥ 90 % | 96.3 % | met |
| Gate-level smoke run | same results as the RTL | 13 passed, 0 failed | met |
| Murphi runs | each under 300 s, no error | five protocol and three pipeline runs passed, the largest 4,729,308 states in 96.86 s (protocol_net_pass2) | met |

The netlist has 32,451 LUT4, 3,430 CCU2C, 36,067 flip-flops and 190 DP16KD (32,450, 3,409, 36,027 and 190 on f54229a). The placed design uses 49,107 of 83,640 logic cells.

The latency probes are those of f54229a to the tenth of a nanosecond, as the unit runs of runs/idle-port-priority.md predicted. The third probe's SEND miss waits behind two fills without priority and their lines in the cache's line buffer, which the idle-port rule does not touch (specification, section Budgets).

## Seeds

| Figure | Target | Seed 1 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_engine | 83.33 MHz | 90.34 | 88.14 | 89.70 |
| clk_core | 125 MHz | 144.13 | 159.67 | 150.13 |
| clk_sram | 125 MHz | 176.96 | 196.97 | 168.92 |
| clk_hrx | 125 MHz | 145.88 | 141.88 | 137.01 |
| clk_htx | 125 MHz | 149.70 | 152.23 | 149.10 |
| clk_rx[0..3] | 125 MHz | 158.76 to 199.92 | 166.36 to 186.99 | 173.88 to 195.92 |
| Hold | 0 violations | 0 on 225,062 endpoints, worst 359 ps | 0, worst 359 ps | 0, worst 317 ps |
| Clock crossings | none over its bound | 2,696 endpoints in 26 pairs, 0 over | 0 over | 0 over |
| Cells outside their regions | 0 besides the SRAM pads | 0, 72 pad cells listed | 0 | 0 |
| Cells moved by the region repair | | 38, at most 17 tiles | 46, at most 21 tiles | 69, at most 17 tiles |
| Router1 | | 8,982 s | 4,495 s | 10,223 s |

    Info: Max frequency for clock        '$glbnet$clk_engine': 90.34 MHz (PASS at 83.33 MHz)
    check_hold: 86747 cells, 225062 checked endpoints, 0 hold violations
    check_crossings: 0 endpoints over their bound, 0 clock pairs without a frequency
    PASS every assigned cell lies in its region (cache 15261, host_receive 2788, host_transmit 2679, ports_left 25708, ports_right 25792, registers 7350, work_queues 2726 cells assigned, 72 user-bound cells outside)

clk_engine keeps 8.4 % of margin on seed 1 and 5.8 % on seed 3, against 2.3 and 1.5 % on seeds 1 and 4 of f54229a. The worst path of seed 1 runs from the cache's offer_target at (51, 32) to port 3's initiator op_valid at (79, 55), with 8.95 ns of routing against 2.12 ns of logic, as on f54229a. That of seed 3 runs inside port 1, from the initiator's stream busy flag at (10, 59) to its job register at (34, 54), with 9.69 ns of routing against 1.66 ns of logic. The placement of seed 1 is runs/release-1.3-placement.png.

clk_engine keeps 7.6 % of margin on seed 4, whose worst path runs from a cache data RAM of way 1 at (78, 22) to the syndrome register at (45, 17), with 6.33 ns of routing against 4.82 ns of logic, the path that limits the cache out of context (runs/ctx-ooc.md).

Router1 took 4,495 to 10,223 s on the three seeds that finished, and seed 2 stalls. It fell from 186,124 arcs to 54,078 in the first 3,927 s and then to 38,139 at 8,446 s, 31,764 at 10,494 s and 19,457 at 16,598 s, with batches of 1,000 arcs that took 1 to 6 s early on now taking 30 to 90 s. The seeds of f54229a stalled the same way, and a router2 heat map of that netlist put the overuse where the regions overlap (runs/router2-heatmap-ab22c28.md). The simulations finished after 80 minutes, so the seeds had the machine nearly to themselves after that, and seed 2 still did not converge. Why this placement does not converge was not found.

## Not checked

- The bitstream was not loaded into a device.
- Seed 2 did not finish, so three of the four seeds are reported with figures. The same netlist with the register region below the cache band routed all four seeds (runs/floorplan-registers.md).
