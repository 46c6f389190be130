# Pipeline model runs

The pipeline model (model/pipeline.m) steps the context pipeline one clk_engine cycle per rule: A, T, H, E, C, U and W, the same-target stall, the U register bypass at C, the recent-write table of three entries at E, busy ways, the fill that waits at A, the redirect of a stale hit to the miss path at E, the miss queue, the write-through writeback queue of three lines, fills served from that queue, and least-recently-used victims. Three clients issue operations on three targets (X, Y, Z) that share one set of two ways, with X and Y cached at the start. An operation adds one to its target's value, and a CONFIG_WRITE from the third client rewrites the context. One double-bit error can be placed in a cached line. The SRAM side takes queued lines and serves fills in any order and at any time.

The checks are:

- ownership: the two ways never hold the same target, and an operation writes only a way that still holds its own line
- data: every operation sees the newest value of its target, and a clean cached line equals SRAM when nothing is queued or in flight
- order: operations on one target take effect in the order in which they were first issued
- quarantine: after a double-bit result no operation acts on the target until a CONFIG_WRITE
- deadlock: no stuck state, and from every state all outstanding operations can complete

## Results

| Configuration | Operations | Double-bit errors | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|
| pipeline_xyx (X, Y, X from three clients) | 3 | 0 | 1,342 | 2,387 | 0.02 s | no error |
| pipeline_all (any targets, CONFIG allowed) | 4 | 1 | 5,130,132 | 14,502,031 | 137 s | no error |

Both ran with `make -C model pipeline` (rumur 2025.02.02, two threads, cc -O2 -mcx16). The model first gave fills priority over re-entering operations, and pipeline_all then explored 6,400,473 states in 149 s with no error. The figures above are with the design's order, re-entry first, then fills, then new operations.

## Counterexamples during development

Each of these stopped an earlier version of the model. The rule that fixed it is now part of the specification.

| Run | Check that fired | Cause | Rule adopted |
|---|---|---|---|
| 1 | writeback queue overflow | A let an operation in when the queue had room for the operations in flight but not for it | A issues only while the queue has room for every operation in T to W and the new one |
| 2 | operation did not see the newest value | two parked operations on Z re-entered on consecutive cycles, and the second missed the first one's update | the same-target stall applies to re-entering operations too |
| 3 | operations take effect out of issue order | a re-entered operation reached E after a newer operation of its target had parked, and parked behind it | a re-entered operation parks only on a miss or redirect, and a new operation issued while its target has parked operations is marked at A and parks at E |
| 4 | deadlock | an operation redirected at E while its line was still cached raised no fill, and after the eviction nothing asked for the line | a redirect always raises a fill request for the target |

The model first had a writeback queue of two lines. With it, the seeded fault that serves every fill from SRAM was never caught: the queue drains oldest first, so the line of an evicted target had always reached SRAM before its next fill. With three lines the fault is caught, so the model uses three. The queue depth in the design is larger, so the fault matters there.

## Seeded faults

`make -C model seeded` runs each of these and fails unless the model stops on it.

| Fault | Configuration | Check that fired | States |
|---|---|---|---|
| No U register bypass | X, Y, X | operation did not see the newest value | 443 |
| Recent-write table of two entries | X, Y, X | operation did not see the newest value | 159 |
| No same-target stall | X, Y, X | operation did not see the newest value | 720 |
| Fill may take a busy way | all | a cached clean line matches SRAM | 825,466 |
| No redirect of a stale hit at E | all | operation writes a way that holds another line | 299,540 |
| New operation not marked behind a parked one | all | operations take effect out of issue order | 1,915,984 |
| Fill read from SRAM with the line still queued | all | a cached clean line matches SRAM | 1,015,682 |
| Double-bit line not written back | all | a quarantined context was acted on | 849,885 |

State counts at the error vary from run to run with two threads, and these are from the last run.

A model constant that let a fill take a line whose parked operations had not re-entered made the model deadlock while fills went ahead of re-entries (6,414,791 states). With re-entries first it passes (5,130,132 states, no error), because a re-entry is then stalled only by the same-target rule and its line comes back on the next fill. The rule stays in the design to avoid repeated evictions, but the model no longer shows it to be needed, so the constant was removed.

The X, Y, X seed without the bypass is the distance-two case of the design review: RECEIVE on X, ACK on Y, ACK on X, where the second X operation read the RAM before the first one wrote it and had nothing ahead of it on X.

## Not checked

- More than one set, more than four operations, and a second double-bit error.
- Single-bit corrections, the SECDED code itself and the context index folded into it.
- Fill priority of a SEND that starts a message (fills are served in any order, which includes it).
- The SRAM command sequence, turnaround cycles and the crossing to clk_sram. An engine reset and the scrub are in the protocol model only.
- An operation is an increment; the compare and update rules of each operation are not modelled here.

## Split after the release run

`make model` on commit 8b28f23, beside two place-and-route seeds, took 278 s for pipeline_all (5,130,132 states), close to the 300 s limit, and the release run of ff4cd5e stopped before it. The run is now split in two: four operations without a double-bit error, and three operations with one.

| Run | Operations | Double-bit errors | States | Time | Result |
|---|---|---|---|---|---|
| pipeline_all | 4 | 0 | 831,756 | 41 to 50 s | no error |
| pipeline_ecc | 3 | 1 | 611,637 | 28 to 41 s | no error |

The figures are from a trial run and from `make model` on commit 1a58bf2. The runs leave out a double-bit error together with four operations. The seeded faults keep their configurations and were not run again.
