# Rates at full length

`make rates` was run on commit d332339. Each of the five cases warms up for 1 ms and then counts for 5 ms of simulated time, with counters in tb_top at the RGMII pins of every port, the host-link lanes in both directions and the SRAM bus, never with the design's own counters. Four cases ran at a time, each in 6.5 to 7.6 minutes of wall time, and every case ran to its summary line with 0 testbench checks failed (`5 of 5 cases ran`). The full tables are printed by flow/rates.py into build/rates/rates.md.

The host model posts payload ahead of descriptors, keeps up to 64 packets unacknowledged and grants credits on every packet it receives, so the NIC's own credits are the only limit. Case 1 pairs port 0 with 1 and 2 with 3 over 64 targets a port. Its miss variant puts the 256 contexts in four cache sets, so every operation misses (1.00 line reads an operation). Cases 2 and 3 send 16 KB messages in 1,280-byte frames, case 3 from a testbench initiator into every port.

| Case | Figure | Specification | Measured | Result |
|---|---|---|---|---|
| 1, hit and miss | data frames each way, per port | ≥ 286.7 k/s | 286.7 k/s | met |
| 1, hit and miss | payload each way, per port | ≥ 0.587 Gb/s | 0.587 Gb/s | met |
| 1, hit and miss | context operations | ≥ 3.44 M/s | 3.441 and 3.440 M/s | met |
| 1, hit and miss | retransmits | 0 | 0 | met |
| 1, hit and miss | host link toward the NIC, toward the controller | ≤ 57 %, ≤ 70 % | 57 %, 69 % | met |
| 1, hit and miss | largest ack round trip | ≤ 42 µs | 11.6 and 14.3 µs | met |
| 1, hit | SRAM bus busy | ≤ 49.5 % | 26.9 % | met |
| 1, miss | SRAM bus busy | ≤ 49.5 % | 52.5 % | missed |
| 1, hit and miss | miss queue, largest occupancy and overflow | ≤ 12, 0 | 1 and 5, 0 | met |
| 2 | payload sent, four ports | ≥ 3.74 Gb/s (4 × 0.934) | 3.714 Gb/s (0.929 a port) | missed |
| 2 | host link toward the NIC | ≤ 80 % | 80 % | met |
| 3 | payload received, four ports | ≥ 3.74 Gb/s | 3.714 Gb/s (0.928 a port) | missed |
| 3 | frames dropped by the NIC, lost, retransmits | 0 | 0, 0, 0 | met |
| 3 | host link toward the controller | ≤ 92 % | 90 % | met |
| 4 | 2 µs latency, three probes | ≤ 2,000 ns | 1,828.3, 1,852.7, 1,957.2 ns | met |
| 4 | load on ports 1 to 3 | ≥ 286.7 k/s | 286.7 k/s | met |

## Misses

SRAM. The specification's 49.5 % counts the 18 command cycles of a line read, a line write and two turnarounds. The pins also carry the read data two cycles behind each read command, and that tail overlaps the next command only when another read follows at once, so the bus is busy about 19.1 cycles an operation. The specification now gives both figures. Write data trails its command by two cycles as well, and the later arithmetic of runs/rates-3.md takes both tails into account. The customer's "about half" is still met, and the load is far from the 70 % efficiency limit.

Payload of 16 KB messages. 0.934 Gb/s assumes every frame is full. A 16 KB message is twelve frames of 1,280 bytes and one of 1,024, which allows at most 16,384 bytes in 17,554 bytes of wire time, 0.933 Gb/s, so the figure cannot be reached. The specification now says so. The rest of the shortfall comes from frames cut below 1,280 bytes inside a message at the window edges of the sender (70 or 71 a port in case 2), with no retransmit, no drop and no zero-window ack.

## Changes since the first run

The first run on b51db13 had the ack round trip at 46.7 to 53.8 µs, with acks queued behind data in the MAC's transmit FIFO. With the control-frame queue and the acks held until the controller's link layer has their segments, it is 11.6 µs (hit) and 14.3 µs (miss), so holding the acks costs less than the queue saves. The first probe of case 4 read 2,288.4 ns on that run because the probe took the trailer beat of a load descriptor (runs/rates-latency-stamp.md).

## Not checked

The rates cases ran on the integration tree, not a fresh clone. The round-trip bound of 42 µs rests on an assumed 1.4 µs for the controller's link ack. The toward-controller link counter was never fed a wrong signal (its twin toward the NIC was), and the network-loss row was never seen to fail.
