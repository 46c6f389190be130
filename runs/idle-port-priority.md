# Fill priority for idle ports only

The third latency probe of rates_latency missed 2 µs on f54229a (2,005.1 ns, runs/release-1.2.md). Its SEND miss took 684 ns against 516 ns in the other probes. The initiator set op_prio to tx_idle when it issued each SEND, and a loaded port runs dry for a moment between frames, so the loaded ports' own SENDs could carry fill priority as well.

7eb80a8 gives a SEND priority only when its port is idle. The initiator counts cycles with tx_idle true and no SEND offered, from 512 at the engine reset, clears the count in any cycle where tx_idle is false or a SEND is offered, and sets op_prio only when the count stands at 512 (6.1 µs) and tx_idle is true.

## Unit test

Four cases were added to tb/unit/ini. They judge op_prio at the first cycle that each SEND is offered, against the cycles since the port last offered a SEND or had a frame in hand (txi_valid, payload or the MAC model busy). A SEND fewer than 496 idle cycles after that must not ask for priority, and one 528 or more cycles after must. The 16 cycles either side of 512 allow for the initiator seeing its transmit side go busy before the header is offered.

| Case | What it does |
|---|---|
| idle_priority_spacing | A SEND right after reset, one 6 cycles after the first frame, then ten SENDs spaced 300 to 800 cycles after the last activity. At least one must fall just below the limit and one just above. |
| idle_priority_while_sending | A SEND more than 612 cycles after the first, while a 16 KB message still has frames to send |
| idle_priority_send_without_frame | A SEND to a disabled context (no frame), then a SEND 200 cycles later |
| idle_priority_after_engine_reset | A SEND right after an engine reset that followed a SEND |

`make -C tb/unit/ini` on e26b761 gives 39 passed, 0 failed. The change falls between 505 and 515 measured cycles:

      SEND 4: 495 cycles idle, op_prio 0
      SEND 5: 505 cycles idle, op_prio 0
      SEND 6: 515 cycles idle, op_prio 1
    PASS idle_priority_spacing (frames 12, connects 12, replays 0, ignored 0)
    39 passed, 0 failed

The same testbench was built by hand with three copies of the initiator in build/ini, and each fails:

| Initiator | Result | Failing case |
|---|---|---|
| Before the change (`git show 7eb80a8^:rtl/initiator.v`) | 37 passed, 2 failed | idle_priority_spacing (SENDs after 6 to 495 cycles asked for priority), idle_priority_send_without_frame |
| Count not cleared by a SEND | 38 passed, 1 failed | idle_priority_send_without_frame |
| Limit of 256 cycles | 38 passed, 1 failed | idle_priority_spacing (SENDs after 305 to 495 cycles asked for priority) |

    ERROR [4008114000] idle_priority_spacing: SEND 1 asked for fill priority after 6 idle cycles

The two planted faults are now rows idle_count_ignores_send and idle_limit_short of `make -C tb/unit/ini mutants`. Those two rows were run alone and both are caught (one test fails each). The other twelve rows were not run again.

## Out of context

`make -C tb/unit/ini ooc SEED=n` on the initiator of 7eb80a8, seeds 1 to 3 side by side. Synthesis gives 2,088 LUT4, 246 CCU2C, 1,925 flip-flops and 4 DP16KD.

| Seed | ed0dddb (runs/ini-ooc.md) | 7eb80a8 |
|---|---|---|
| 1 | 134.55 | 139.04 |
| 2 | 137.08 | 137.80 |
| 3 | 144.22 | 149.63 |

    Info: Max frequency for clock 'clk_engine': 137.80 MHz (PASS at 111.00 MHz)

Every seed meets 111 MHz. The worst paths end at e_room_ok, rd_block and e_window, and none goes through the idle count. With the replay buffer (`make -C tb/unit/ini ooc-pair SEED=n`) seeds 1 and 2 route at 131.29 and 132.36 MHz, against 136.11 and 131.54 on ed0dddb. Their worst paths run from rd_block into the block table's length register and from e_window into e_room_ok.

## Rates

`python3 flow/rates.py rates_latency rates_bidir_miss rates_bidir_hit --jobs 3` on tb/top built from 7eb80a8. smoke_latency was run with `flow/run_cases.sh` and passed with its reference check.

| Figure | Target | f54229a (runs/release-1.2.md) | 7eb80a8 | Result |
|---|---|---|---|---|
| Latency probes 1, 2 and 3 | ≤ 2,000 ns | 1,828.3, 1,836.7, 2,005.1 ns | 1,828.3, 1,836.7, 2,005.1 ns | probe 3 missed |
| smoke_latency probes | ≤ 2,000 ns | not recorded (1,828.3 to 1,851.8 ns on 91d954d, runs/ini-ooc.md) | 1,844.9, 1,828.3, 1,851.8 ns | met |
| Data frames each way per port, hit and all-miss | ≥ 286.7 k/s | 286.7 k/s | 286.7 k/s | met |
| Payload each way per port | ≥ 0.587 Gb/s | 0.587 Gb/s | 0.587 Gb/s | met |
| Context operations, hit and all-miss | ≥ 3.44 M/s | 3.441, 3.440 M/s | 3.441, 3.440 M/s | met |
| Largest ack round trip, hit and all-miss | ≤ 42 µs | 11.6, 14.0 µs | 11.6, 14.0 µs | met |
| SRAM command and turnaround cycles, all-miss | ≤ 49.5 % | 45.4 % | 45.4 % | met |
| SRAM busy at the pins, all-miss | ≤ 55.0 % | 52.6 % | 52.7 % | met |
| Host link toward the NIC and the controller | ≤ 57 %, ≤ 70 % | 57 %, 69 % | 57 %, 69 % | met |
| Miss queue, largest occupancy and overflow | ≤ 12, 0 | 4, 0 | 4, 0 | met |
| Retransmits, counter faults, turnaround counter against the pins | 0 | 0 | 0 | met |

    4618402000 FAIL first payload byte 2005.1 ns after the descriptor trailer beat (limit 2000 ns)
    3 of 3 cases ran, 1 with a missed figure

## Why the third probe is unchanged

A scratch copy of tb_top that prints the SEND handshakes of the four initiators, the miss queue, the line buffer and the SRAM bursts was run on rates_latency. Around probe 3 the loaded ports issued SENDs with tx_idle true and op_prio 0 (port 2 to target 8320 at 4,614.492 µs), so the rule works as intended, but no priority fill of another port was near the probe. The probe's fill waited behind two fills without priority:

    4614564000 port 0 op 1 target 812 prio 1
    4614612000 park slot 2 target 812 prio 1
    4614612000 new_done slot 1 target 8320 prio 0
    4614629750 burst read 1 hi 0 lo 1 index 15808
    4614693750 burst read 1 hi 0 lo 1 index 8320
    4614756000 ret_take slot 0 pair 0
    4614757750 burst read 1 hi 1 lo 0 index 812
    4614900000 ret_take slot 1 pair 0
    4615032000 ret_take slot 2 pair 0
    4615080000 fill_issue target 812
    4615176000 re_issue target 812
    4615248000 port 0 result

Port 2's SEND miss for 8320 sat in the hand-off stage of the miss queue when the probe parked, and was handed on first. The low fill of 15808 started after the write burst in progress, and 8320's burst started before the probe's command was held, so the probe's burst came third. On the return path, fill data enters the single line buffer in order, and each line holds it for 11 or 12 engine cycles (132 to 144 ns). The probe's line (slot 2) entered the buffer 276 ns after the line of 15808 (slot 0), and about 100 ns after its own data had come back, and its SEND result came 684 ns after the SEND was accepted. The same trace on a copy of the tree with the initiator of 7eb80a8^ shows port 2's SEND to 8320 and port 3's to 12864 with op_prio 1. 8320 was already in the hand-off stage and went first as a priority fill, 12864 parked after the probe, and every burst and line of the probe falls in the same cycle as on 7eb80a8, so the probe takes 2,005.1 ns on both trees:

    4614540000 park slot 1 target 8320 prio 1
    4614693750 burst read 1 hi 1 lo 0 index 8320
    4614757750 burst read 1 hi 1 lo 0 index 812

The scratch testbench is not committed. The specification (section Budgets) now works out what a priority fill can wait for and shows that the design does not keep the probe within 2 µs. Priority would have to reach the line buffer and the hand-off stage for the probe to be bounded near its budget.

## Not run or not checked

- Probe 3 still misses by 5.1 ns. Nothing here fixes it.
- Only rates_latency, rates_bidir_miss and rates_bidir_hit were run, not rates_oneway and rates_receive, and the long cases, CI and the whole device were not run on 7eb80a8.
- Hold was not reported out of context.
- The line count of the bound in the specification (about four lines ahead) is read from the RTL, not counted cycle by cycle or measured, and two waits are left unbounded there.
- The trace was taken on probe 3 only. Probes 1 and 2 were not traced again.
