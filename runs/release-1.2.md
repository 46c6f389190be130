# Release run on f54229a

`make release` was run on commit f54229a, from a fresh clone with build/ empty and an empty HOME, on one machine of 15 cores, starting at 19:34. It holds the initiator's registered window test, frame turn and turn-limited dispatch, the host link receiver's fresh-gap fix, the seven-region floorplan and CI with its checks side by side. Every step but the place-and-route seeds finished, and the rates step failed on one figure, the third latency probe. Seeds 1 (committed) and 4 finished and pass every check. Seeds 2 and 3 were still routing when this record was written, so `make release` has no final count. The release gate, the placement picture and ecppack were run by hand on seeds 1 and 4, with the commands of the Makefile.

| Step | Result | Time |
|---|---|---|
| tools | pass | 0 s |
| synth | pass | 587 s |
| ci | pass, 23 passed, 0 failed | 778 s |
| tb-top | pass | 0 s (built by CI's smoke run) |
| tb-long | pass, 49 passed, 0 failed | 517 s |
| rates | fail, 5 of 5 cases ran, 1 with a missed figure | 1,597 s |
| coverage | pass, 96.3 % of 4,466 lines (target 90 %) | 1,175 s |
| gate-sim | pass, 13 passed, 0 failed | 5,466 s |
| fourstate | pass, 110 passed, 0 failed | 59 s |
| model | pass, five protocol runs and three pipeline runs | 665 s |
| nextpnr, seeds 1 and 4 | exit 0, routed, timing, hold, crossing and region checks pass | router1 8,890 and 8,472 s |
| nextpnr, seeds 2 and 3 | not finished | router1 past 8,800 s with 15,431 and 19,371 arcs left at 22:30 |
| release gate on seeds 1 and 4, by hand | `committed seed 1 passes, 1 other seeds pass (4); gate met` | |
| bitstream from seed 1, by hand | packs, 1,613,267 bytes | |

## Figures against their targets

| Figure | Target | Release run | Result |
|---|---|---|---|
| Data frames each way per port, 256-byte messages | ≥ 286.7 k/s | 286.7 k/s (hit and all-miss) | met |
| Payload each way per port, 256-byte messages | ≥ 0.587 Gb/s | 0.587 Gb/s | met |
| Context operations | ≥ 3.44 M/s | 3.441 and 3.440 M/s | met |
| Largest ack round trip | ≤ 42 µs | 11.6 and 14.0 µs | met |
| Host link toward the NIC, toward the controller, case 1 | ≤ 57 %, ≤ 70 % | 57 %, 69 % | met |
| SRAM, all-miss case, command and turnaround cycles | ≤ 49.5 % | 45.4 % | met |
| SRAM, all-miss case, busy at the pins | ≤ 55.0 % | 52.6 % | met |
| SRAM turnarounds, counter against the pins | 0 apart | 0 apart in every case, 8,598 in the all-miss window | met |
| Payload of 16 KB messages, sending and receiving | ≥ 0.933 Gb/s a port | 0.933 and 0.933 Gb/s | met |
| Host link, 16 KB messages | ≤ 80 % toward the NIC, ≤ 92 % toward the controller | 80 %, 91 % | met |
| Frames dropped or lost, retransmits | 0 | 0 | met |
| 2 µs latency, idle port, three ports loaded | ≤ 2,000 ns | 1,828.3, 1,836.7, 2,005.1 ns | missed by the third probe |
| Miss queue, largest occupancy and overflow | ≤ 12, 0 | 4, 0 | met |
| Long cases with their reference checks | 0 failed | 49 passed, 0 failed, long_sram_turnaround among them | met |
| Line coverage | ≥ 90 % | 96.3 % | met |
| Gate-level smoke run | same results as the RTL | 13 passed, 0 failed | met |
| Murphi runs | each under 300 s, no error | five protocol and three pipeline runs passed, the largest 4,729,308 states in 170 s (protocol_net_pass2) | met |

The netlist has 32,450 LUT4, 3,409 CCU2C, 36,027 flip-flops and 190 DP16KD (32,280, 3,264, 35,947 and 190 in release 1.1).

The third latency probe takes exactly as long as on 78505e4. Its SEND miss waits 684 ns against 516 ns for the other probes, and the other steps are those of release 1.1 (runs/release-1.2-first.md).

## Seeds

| Figure | Target | Seed 1 (committed) | Seed 4 |
|---|---|---|---|
| clk_engine | 83.33 MHz | 85.27 | 84.62 |
| clk_core | 125 MHz | 157.58 | 164.18 |
| clk_sram | 125 MHz | 173.34 | 179.05 |
| clk_hrx | 125 MHz | 154.92 | 152.56 |
| clk_htx | 125 MHz | 146.07 | 149.52 |
| clk_rx[0..3] | 125 MHz | 158.63 to 198.29 | 164.15 to 180.44 |
| Hold | 0 violations | 0 on 224,822 endpoints, worst 359 ps | 0, worst 317 ps |
| Clock crossings | none over its bound | 2,696 endpoints in 26 pairs, 0 over | 0 over |
| Cells outside their regions | 0 besides the SRAM pads | 0, 72 pad cells listed | 0 |
| Cells moved by the region repair | | 63, at most 24 tiles | 27, one EBR 65 tiles |
| Router1 | | 8,890 s | 8,472 s |

    Info: Max frequency for clock        '$glbnet$clk_engine': 85.27 MHz (PASS at 83.33 MHz)
    check_hold: 86648 cells, 224822 checked endpoints, 0 hold violations
    PASS every assigned cell lies in its region (cache 14844, host_receive 2775, host_transmit 2399, ports_left 25998, ports_right 25760, registers 7377, work_queues 2799 cells assigned, 72 user-bound cells outside)
    release_gate: committed seed 1 passes, 1 other seeds pass (4); gate met

clk_engine has 2.3 % and 1.5 % of margin, against 7.6 to 12.0 % on release 1.1. The worst path of seed 1 runs from the cache's w_client into a record RAM of port 3's target engine, and that of seed 4 from the cache's t_target to port 3's initiator op_valid, both with about 10 ns of routing against 2 ns of logic. Both cross from the cache region at the top to port 3 on the right. The repair moved a replay-buffer RAM of port 2 65 tiles on seed 4, from two tiles outside ports_right to row 82. Router1 took 8,472 to 8,890 s against 4,085 to 7,550 s for the same floorplan on the release 1.1 netlist and 4,050 to 6,946 s for release 1.1 on its own floorplan, and seeds 2 and 3 had not finished after 8,800 s, so this netlist routes slower with the seven regions. Why was not looked into. The placement of seed 1 is runs/release-1.2-placement.png.

## Not checked

- Seeds 2 and 3 did not finish, so only two of the four seeds are reported, and `make release` itself has no count.
- The bitstream was packed by hand and not loaded into a device.
- The hand-off documents were not read again against a routed design.
