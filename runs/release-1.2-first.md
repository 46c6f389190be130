# First release runs on the seven-region floorplan

Two runs of `make release` from fresh clones with build/ empty and an empty HOME were started on the tree with the registered window test and frame turn of the initiator, the new unit and top-level cases and the seven-region floorplan. Both were stopped, and the faults they found were fixed before the release run on f54229a.

## d3fdf9e

CI failed on regions-selftest after 627 s, with 22 passed and 1 failed:

    floorplan: no cell matched region host_receive

The small design of the region self-test had units only under the cache and port names, and the floorplan fails when a region matches no cell. It now has units under the host link, work-queue and register names as well (78505e4), and the self-test passes with 0 failures. The run was stopped after 33 minutes, so that the release would start again on the fixed tree.

## 78505e4

| Step | Result |
|---|---|
| synth | PASS, 566 s |
| ci | PASS, 23 passed, 0 failed in 685 s |
| tb-long | FAIL, 47 passed, 2 failed (long_resets and its reference check) |
| rates | FAIL, one figure missed (latency probe 3) |
| coverage | PASS, 96.3 % of the RTL's lines |
| gate-sim, fourstate, model, seeds | stopped unfinished |

The four seeds were at 4,194 to 4,425 s of router1 with 27,732 to 51,212 arcs left when the run was stopped at 19:21, about 90 minutes in.

### long_resets

The network monitor and the reference model both failed a resend of port 0 to target 5:

    FAIL network monitor: port 0 ctx 5 sends seq 12800 to 14080, acked to 14080 59186 ns before its first byte
    replay order: frame to target 5 resends acknowledged byte 12800 (first unacknowledged 14080)

The reference model's history put the ack that first replaced 12800 at 67.8 µs before the frame's first byte (the monitor keeps the last eight acks only, so it reported a later one). With the frame turn, an ack that waited for a ready frame also let a descriptor and every expiry found meanwhile go first, and the frame, rewound by one of those TIMEOUT jobs, then went out ahead of the ack that covered it. While an ack waits for a ready frame, the dispatch of ed0dddb lets no descriptor and no expiry out of turn go ahead of it, so the ack waits for at most one TIMEOUT job and one frame job (804 engine cycles). The resend window of the monitor and of the reference model adds those 9.65 µs to the 58.3 µs before, 67.9 µs in all (specification, section Budgets). On ed0dddb long_resets passes with its reference check, and tb/unit/ini ack_waits_for_one_frame_only fails the dispatch of 78505e4 with four TIMEOUT jobs and a descriptor ahead of the held ack (runs/ini-unit-gaps.md).

### Latency probe 3

rates_latency measured 1,828.3, 1,836.7 and 2,005.1 ns against 2,000, where release 1.1 measured 1,828.3, 1,852.7 and 1,957.2. A scratch copy of the testbench that prints the handshakes of port 0's initiator was run on 78505e4 and on fa91023:

| Probe, commit | Descriptor to SEND accepted | SEND accepted to result | Result to frame request |
|---|---|---|---|
| 1, both | 60 ns | 516 ns | 156 ns |
| 2, fa91023 | 60 ns | 528 ns | 156 ns |
| 2, 78505e4 | 60 ns | 516 ns | 156 ns |
| 3, fa91023 | 60 ns | 636 ns | 156 ns |
| 3, 78505e4 | 60 ns | 684 ns | 156 ns |

Only the SEND miss changes. Port 0's initiator does the same steps in the same cycles, so the probe's fill waited longer in the cache and at the SRAM. The initiators of the loaded ports changed with the frame turn, so their SRAM traffic falls differently, and which commands the probe's fill waited behind was not traced. The SEND fills of the other ports' new messages carry the same fill priority, so the probe's fill can wait behind them, and the wait is not bounded by the latency budget (section Budgets allows 356 ns for the miss). The case was not changed, and the miss stands as measured.

## Not checked

- No seed finished, so the seven-region floorplan has no full-device figures on these netlists. It met every clock, hold and region on all four seeds of the release 1.1 netlist (runs/pnr-regions.md).
- The gate-level, four-state and Murphi runs were stopped before their results.
