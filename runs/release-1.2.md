# Release run on f54229a

`make release` was run on commit f54229a, from a fresh clone with build/ empty and an empty HOME, on one machine of 15 cores, starting at 19:34. It holds the initiator's registered window test, frame turn and turn-limited dispatch, the host link receiver's fresh-gap fix, the seven-region floorplan and CI with its checks side by side. Every step but the place-and-route seeds finished. The rates step failed on one figure, the third latency probe. The seeds were still routing when this record was written, so the run has no final count, and the whole device has no figures on this netlist.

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
| pnr-seeds, placement, bit | not finished | router1 past 6,760 s on every seed at 21:56 |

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

Placement ended and router1 started about 20:03 on all four seeds. At 21:56 they stood as follows:

| Seed | Router1 time | Arcs left |
|---|---|---|
| 1 (committed) | 6,824 s | 14,383 |
| 2 | 6,760 s | 28,142 |
| 3 | 6,870 s | 28,768 |
| 4 | 6,850 s | 13,164 |

On the release 1.1 netlist the seven-region floorplan finished its four seeds in 4,085 to 7,550 s, and release 1.1 with the cache and port regions in 4,050 to 6,946 s. This netlist routes slower than both, and the cause was not looked into.

## Not checked

- No seed of f54229a finished routing, so the release gate, the crossing, hold and region checks, the placement picture and the bitstream were not run on this netlist. The seven-region floorplan met every clock, hold and region on all four seeds of the release 1.1 netlist (runs/pnr-regions.md).
- The hand-off documents were not read again against a routed design.
