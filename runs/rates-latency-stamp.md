# Latency probes of rates_latency stamped on the wrong descriptor

The first full-length run of rates_latency failed two of its three probes by about 500 ns, while smoke_latency passed with the same design:

```
          3613234000 FAIL first payload byte 2324.7 ns after the descriptor trailer beat (limit 2000 ns)
          4619722000 FAIL first payload byte 2397.2 ns after the descriptor trailer beat (limit 2000 ns)
```

The design is not at fault. The latency command took the first descriptor trailer that the host model sent after the probe was posted, and in these two probes that was a load descriptor. Pausing the load only stops new messages. A load sender that is already waiting for payload credit on ports 1 to 3 posts its descriptor later. Before probe 2 a port 2 descriptor was posted 83 ns before the probe and its trailer left 405 ns after it, and before probe 3 a port 1 descriptor was posted 483 ns before the probe and its trailer left 4.8 ns after it. Each went out just ahead of the probe's payload packet and descriptor. Both misses are 496 ns too long, which is exactly the 62 beats of a 256-byte PAYLOAD packet and a DESCRIPTOR with their gap beats. Probed in a scratch copy, the probe's own trailer left the host pins 496.0 and 495.9 ns after the stamped one.

We changed the stamp. The host model records the message id of every descriptor whose trailer beat it sends, and the latency command waits for the trailer of its own message id. The load pause stays, so few load packets are queued on the host link around the probe.

| Probe | Before | After |
|---|---|---|
| 1, target 300 | 1,828.3 ns | 1,828.3 ns |
| 2, target 556 | 2,324.7 ns | 1,828.7 ns |
| 3, target 812 | 2,397.2 ns | 1,901.3 ns |

The same case with the probe limit lowered to 1,850 ns fails probe 3 alone (216 passed, 1 failed), so the check still fails a slow probe. `make tb-smoke` passes (11 passed, 0 failed), and smoke_latency still measures 1,844.9, 1,844.3 and 1,851.8 ns, the same as before the change.

## Where the time goes

Measured at the pins and at the unit boundaries of a scratch copy. Every probe misses the cache and gets its fill at priority.

| Step | Budget | Probe 1 | Probe 3 |
|---|---|---|---|
| Trailer beat to descriptor in the port's queue | 150 | 160.3 | 161.3 |
| Queue to initiator | 60 | 36.0 | 36.0 |
| Initiator to SEND issue | | 48.0 | 60.0 |
| SEND issue to miss park | | 36.0 | 36.0 |
| Miss queue pick and writeback lookup | | 84.0 | 84.0 |
| Fill command crossing | | 49.8 | 53.8 |
| Wait for the burst in progress | | 0 | 48.0 |
| Own burst and fill data crossing | | 166.2 | 174.2 |
| Fill write, re-entry and SEND result | | 180.0 | 180.0 |
| Result to frame request | | 156.0 | 156.0 |
| SEND miss and initiator together | 560 | 720.0 | 792.0 |
| Frame request to TX_EN | 280 | 312.0 | 312.0 |
| Preamble and 74 header bytes, output | 612 | 600.0 | 600.0 |
| Total | 1,662 | 1,828.3 | 1,901.3 |

Probe 2 took the same times as probe 1 within 0.4 ns. Probe 3 found a write burst on the bus and waited 48 ns for it and its turnaround. The longest such wait is 72 ns, so we expect the worst probe near 1,925 ns. The SEND miss is 160 ns over its budget, because the miss queue, the crossings and the re-entry take longer than the 220 ns assumed for them.

## Not checked

- The case has no random seed and was run as it stands, so no probe met the longest burst wait. The 1,925 ns figure is worked from the cycle counts, not measured.
- rates.py judges the latency against 2,000 ns and counts a testbench FAIL of a probe as a latency miss, so a case limit below 2,000 ns shows as met in its table. The lowered-limit run above was read from the testbench log.
